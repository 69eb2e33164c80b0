# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/gap8_units.png" width="240" alt="Routed block with its units coloured, run gap8">

The final database of run `gap8` (137.8 um by 207.4 um), drawn by `make picture`: cells coloured by
unit, the nine macros in two facing columns west of the middle with 8 um gaps between them and the
channel between the columns (dashed), and the clock trunk along the south edge with its branches.
The routed layout of run `c12` with its supply straps is `runs/c12.png`.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
the integration notes are in `doc/integration.rst`, and the findings of the design reviews with
their covering tests are in `doc/design_review.rst`. The protocol model results are in
`model/murphi/findings.rst`.

## Status

The block is **not signed off**. The newest routed run is `c12` (`runs/c12.rst`): `make signoff`
in a clean clone of commit 99da787, from synthesis to GDS, the views, the whole `signoff run` and
the own checks in 4 hours 27 minutes. Its RTL is that of run `gap8`, and its figures are within a
few picoseconds of that run's. The sign-off ended in SIGNOFF FAIL only because the `grid` check
passed under a pending row that had nothing left to hold (the clock trim's pads are now on the
supplies), and that row is gone. `power` and `ir` cannot run, because the command rejects the locked
macro power of 0.0, and slack, clocks and electrical stay open.

Since that run the RTL has changed for setup (commit 2fbea65, the Nsanje-BIE Specification, section
11). Without wires, setup at SS goes from -310.9 ps on 123 endpoints to -26.5 ps on 9 (runs
`synth_zw0` and `synth_zw7`), and `make rtl-equivalence` proves the new RTL equal to that of commit
99da787 at every port and at the macros. Placed with the flow of the present commit (run `r1`),
the repair on global-route wires starts at -205.2 ps and ends at -115.8 ps, against -694.7 ps and
-293.5 ps in `c12` (`runs/r1.rst`).
No routed run of the new RTL exists yet. The timing views now time each output again at the loads
of its tables (commit cfb5b51), which no `make signoff` has run yet.

The figures below come from run `c12` unless another run is named. Bench, coverage and mutant
figures are that sign-off's, on the bench of commit 99da787.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -392.5 ps (sign-off, extracted), 4,156 endpoints, TNS -571 ns; -210.5 ps at TT, -128.4 ps at FF | `c12` |
| Hold at FF | slack at least 0 | -42.9 ps, 61 endpoints (scan shift into the memory-write address); -4.3 ps at SS | `c12` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 431.2 ps and 142.2 ps at SS, 289.6 ps and 102.0 ps at FF (own check, extracted) | `c12` |
| Clock-pin slew at TT, port registers | at most 60 ps, within 50 ps of the mean | 160.7 ps (311 pins over), 13 port registers up to 53.4 ps from the mean at SS | `c12` |
| Global-route overflow | none | 0 | `c12` |
| Detailed route | no violation, no open or short | 0 router violations after 17 iterations, no open or short, LVS clean | `c12` |
| DRC | no class beyond a stock block's | none beyond a stock block's (59 windows) | `c12` |
| Netlist against the RTL | proved equal | passes | `c12` |
| Supply grid | every supply pin on its net | passes | `c12` |
| Slew and capacitance | within the library limits | 1,590 pins over the slew limit at SS (worst 1.728 ns), 4 over capacitance | `c12` |
| Static IR drop | at most 3% at 1.25 times virus power | not run by sign-off (locked macro power rejected); grid only 1.94% on VDD, 1.64% on VSS against 2.4% | `grid_drop3` |
| Virus to workload standard-cell power | at least 1.3 | 1.23 (47.175 mW over 38.310 mW at TT, extracted) | `c12` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 71,782 (sign-off's count); 71,401 with the RTL of commit 2fbea65 (`synth_zw7`) | `c12` |
| Outline | 28,000 to 28,600 um2, height over width 1.45 to 1.55 | 28,576 um2 (137.8 um by 207.4 um), 1.505, frozen with the RTL | `c12` |
| Utilization | 52% at floorplan, at most 60% after placement | 61.8% on the final database (14,510 um2 of cells) | `c12` |
| SLVT share | at most 25% of cells | 14.9% (own check) | `c12` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `c12` |
| Scan | full scan, 16 chains within one flop | 16 chains of 983 and 984 flops (15,743), one lock-up latch; shift passes through all 16 | `c12` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `c12` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `c12` |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist, the memory BIST among them | `c12` |
| No control output unknown after reset | passes (Icarus, four-state) | passes (0 unknown samples) | `c12` |

Open items are listed in `signoff/pending` and below.

- Setup misses by 392.5 ps at SS in `c12`. The units do not keep to the plan's regions: the tags
  lie east of the columns instead of west, the memory-write queue is split between the sides, and
  the P-vector rows spread over the west side, the channel and the east side (`runs/gap8.rst`).
  Wire makes up about half of the worst paths. The RTL of commit 2fbea65 takes the paths that
  failed without wires out of the block's logic (`runs/synth_zw.rst`), and its nine macro read
  enables still miss by 26.5 ps without wires. Fence regions for the registers alone stopped global
  placement (GPL-0301). One `make eco` round on `gap8` reached -292.5 ps on its own extraction
  (run `gap8e2`); no round has run on `c12`.
- The clock tree meets its caps on placement parasitics (341.8 ps and 68.4 ps at SS in `gap8`) but
  not on the extracted layout (431.2 ps and 142.2 ps), with the spread P-vector rows at both ends.
  Clock-pin slew at TT reaches 160.7 ps.
- Hold misses by 42.9 ps at FF after routing, on 61 scan shift paths. Every port register needs 30
  to 60 ps of hold delay at FF, and a delay cell put ahead of an input's buffer for one late
  register also delays its early neighbours, which then miss setup (`runs/gap8.rst`).
- 1,590 pins miss the slew limit at SS, most of them on scan and data nets that the detailed route
  left long.
- Sign-off's `power` and `ir` checks stop on the locked limit `macro_mw.fakeregfile_64x64 = 0.0`
  ("must be a macro of the layout, with a power above zero", in `gap8` and again in `c12`). The
  limit holds the macros at their Liberty power of 5.5 mW, which the requirements' 4 mW estimate
  does not exceed, but the command does not accept it. The grid-only drop run stands in (1.94% and
  1.64% against 2.4%), and no IR map of sign-off exists.
- The virus-to-workload ratio of standard-cell power is 1.23 against at least 1.3. The response slot
  bank gates are open in every cycle of both power windows (finding T1 of the Nsanje-BIE Design
  Review). Gating them on a write needs the write a cycle ahead, which only the input ports give, so
  the fix waits on the port exception of finding T2.
- Utilization is 61.8% on the final database, against at most 60%.
- `make check-liberty-ports` fails on the views of `c12`: the models' clock-to-output is up to
  25.1 ps (SS) and 30.2 ps (FF) shorter than the block's own timing on 45 and 55 outputs. The views
  of the present commit time each output again at the loads of its tables. Trial views of `c12`'s
  final database with that code agree within 0.3 ps at SS and 0.2 ps at FF, but they take about
  20 minutes more and up to 7.8 GB a corner, and the timing model still carries only the latest
  arrival of each output, so hold at the top is optimistic (Nsanje-BIE Integration Notes, sections
  1.2 and 13).
- The equivalence proof of `make rtl-equivalence` steps both clocks together, models the clock
  gates as register enables and the macros as free read data, leaves out the RTL's assertions, and
  assumes the relations between the changed registers in its first state (the Nsanje-BIE
  Specification, section 10.5). CI proves the built size of 32 entries, and
  `make rtl-equivalence EQUIVALENCE_ENTRIES=64` proves the largest legal size in 10.5 minutes
  (finding E2 of the fifth review, now held).
- At the worst alignment of the bump grid (8 bumps of a rail over the block) the grid-only drop is
  1.94% on VDD (`grid_drop3`) and 1.64% on VSS (`grid_drop4`), under 2.4%, but over the own bar of
  1.6% at the macro pins (finding G1 of the fourth review).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- The bench's stage-arm sweep and held-FILLPEND rounds steer through the present issue order and
  pair sharing, which the specification leaves free, and the intake-guard phase breaks the LLC rule
  of interface section 8.1 on purpose, since no legal sequence reaches the guard.
- Run `c12` took 38 minutes for its global route and repair and 84 minutes for its detailed route
  (12 threads, 40.2 GB peak); its sign-off took 63 minutes, the views 20 and the own checks 18. CI
  (12 steps, the equivalence proof among them) took 24 minutes in a clean clone of commit 937fd2c
  with an empty HOME, while a global route ran beside it, against an aim of 20.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Python 3 with pytest, and rumur for the protocol models (`apt-get install rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, bench, coverage and mutants through sign-off, the reference model tests, the RTL equivalence with the frozen RTL and on a bad input, the floorplan, view and congestion checks on bad inputs, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/nsanje_bie.toml --only design,bench` |
| `make model` | The Murphi message and pipeline models (about 5 minutes, outside CI) |
| `make rtl-equivalence` | Unbounded proof that `rtl/` behaves as the RTL of commit 99da787 at every port and at the macros (about 3 minutes); `make rtl-equivalence-bad` must see it fail on a changed RTL, in CI |
| `make synth-timing` | Setup at SS without wires on the netlist of `make synth` (`FLOW_VARIANT`), with its worst paths |
| `make synth`, `make floorplan`, `make place` | The flow stages, with databases under `build/flow` |
| `make cts`, `make grt`, `make route`, `make finish` | The later stages, to GDS; `make congestion` maps the global route over the columns, and `make route-violations` the detailed route's violations by place and cause |
| `make column-crossings` | Nets crossing each macro column by height, on the placed pins of a stage (`FLOW_STAGE`) |
| `make picture` | The placed view of a stage (`PICTURE_STAGE`, default `4_cts`) at 240 and 480 px, with units coloured, macros, channel and clock trunk |
| `make views` | The hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) under `build/views`, from the final database, with their check |
| `make check-liberty-ports` | Compares the SS and FF timing models' port arcs with the block's own timing at the ports, within 5 ps |
| `make layout` | Synthesis to GDS: the stages up to global route on four threads, detailed route and finish on twelve |
| `make signoff` | `make layout`, the views and their port check, the whole `signoff run` with `--record` and the project's own checks (run `c12` took 4 hours 27 minutes in all: 2 hours 45 minutes to GDS, 20 minutes of views, 63 of sign-off and 18 of own checks) |
| `make eco` | One repair round on the routed database of variant `ECO_BASE` (default `base`), timed with the parasitics that sign-off extracted in its last whole run (`ECO_SPEF`, default `build/signoff/nsanje_bie/parasitics`). The round stops if a corner's file is missing or older than the database. Slew, setup and hold are repaired with the flow's margins and cells that kept their master stay where they are. The detailed route then runs in a session of its own from the repaired database's guides, over every signal net (`ECO_REROUTE = all`, the default) or only over the nets whose pins changed or moved (`touched`). The result is the database of its own variant `ECO_VARIANT` (default `eco`), taken through the final report and GDS. Its logs (`6_eco.log`, `6_eco_route.log`) give the cells added and resized, the nets rerouted, the detailed-route violations and the slack before repair, after repair and on the new wires |

`build/` holds every generated file. Nothing generated by the flow is committed.
