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
The routed layout with its supply straps is `runs/gap8.png`.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
the integration notes are in `doc/integration.rst`, and the findings of the design reviews with
their covering tests are in `doc/design_review.rst`. The protocol model results are in
`model/murphi/findings.rst`.

## Status

The block is **not signed off**. The newest routed run is `gap8` (`runs/gap8.rst`): the flow of
commit 08d5cd9 from floorplan to GDS, run in a copy of the checkout with the synthesized netlist of
run `hb2` (the same RTL and settings) and the macro gap and row halo of that commit given on make's
command line. Its sign-off, the views and the project's own checks ran in a clean clone of commit
45a1330, whose flow is that of 08d5cd9, with the run's build folder moved in. `make signoff` from a clean clone of commit 4227ad5 (run `c11`)
reproduced the global route of `gap8` and then stopped in the clock trim on EST-0104 with the
openroad of the present machine, so no `make signoff` of the present commit has reached GDS
(`runs/c11.rst`). The sign-off ended in SIGNOFF FAIL: four checks
failed only because their pending rows had nothing left to hold (routing, DRC, LVS shorts and the
netlist against the RTL all pass now), and those rows are gone; `grid` failed on the supply pins of
the clock trim's pads (fixed in the flow since); `power` and `ir` cannot run, because the command
rejects the locked macro power of 0.0; slack, clocks and electrical stay open.

The figures below come from run `gap8` unless another run is named. Bench, coverage and mutant
figures are that sign-off's, on the bench of commit 45a1330.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -392.6 ps (sign-off, extracted), 4,174 endpoints, TNS -571.6 ns; -210.6 ps at TT, -128.6 ps at FF | `gap8` |
| Hold at FF | slack at least 0 | -41.5 ps, 62 endpoints (scan shift into the memory-write address); -4.4 ps at SS | `gap8` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 429.9 ps and 140.9 ps at SS, 288.6 ps and 101.0 ps at FF (own check, extracted) | `gap8` |
| Clock-pin slew at TT, port registers | at most 60 ps, within 50 ps of the mean | 160.7 ps (311 pins over), 12 port registers up to 51.9 ps from the mean | `gap8` |
| Global-route overflow | none | 0, cleared by round 20 | `gap8` |
| Detailed route | no violation, no open or short | 0 router violations after 16 iterations, no open or short, LVS clean | `gap8` |
| DRC | no class beyond a stock block's | none beyond a stock block's (59 windows) | `gap8` |
| Netlist against the RTL | proved equal | passes (30 of 49,971 points on 20,000 random cycles) | `gap8` |
| Slew and capacitance | within the library limits | 1,590 pins over the slew limit at SS (worst 1.728 ns), 4 over capacitance | `gap8` |
| Static IR drop | at most 3% at 1.25 times virus power | not run by sign-off (locked macro power rejected); grid only 1.94% on VDD, 1.64% on VSS against 2.4% | `grid_drop3` |
| Virus to workload standard-cell power | at least 1.3 | 1.23 (47.175 mW over 38.310 mW at TT, extracted) | `gap8` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 71,782 (sign-off's count) | `gap8` |
| Outline | 28,000 to 28,600 um2, height over width 1.45 to 1.55 | 28,576 um2 (137.8 um by 207.4 um), 1.505, frozen with the RTL | `gap8` |
| Utilization | 52% at floorplan, at most 60% after placement | 61.8% on the final database (14,510 um2 of cells) | `gap8` |
| SLVT share | at most 25% of cells | 14.9% (own check) | `gap8` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `gap8` |
| Scan | full scan, 16 chains within one flop | 16 chains of 983 and 984 flops (15,743), one lock-up latch; shift passes through all 16 | `gap8` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `gap8` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `gap8` |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist, the memory BIST among them | `gap8` |
| No control output unknown after reset | passes (Icarus, four-state) | passes (0 unknown samples) | `gap8` |

Open items are listed in `signoff/pending` and below.

- Setup misses by 392.6 ps at SS. The units do not keep to the plan's regions: the tags lie east of
  the columns instead of west, the memory-write queue is split between the sides, and the P-vector
  rows spread over the west side, the channel and the east side (`runs/gap8.rst`). Wire makes up
  about half of the worst paths. Fence regions for the registers alone stopped global placement
  (GPL-0301), because the other cells had no room; every cell needs its region, or the regions must
  guide global placement alone. One `make eco` round on the sign-off parasitics of `gap8` took setup
  to -187.1 ps and met hold before its reroute (run `gap8e`). Routed again from the guides in a
  session of its own (run `gap8e2`, flow of commit 4227ad5), it converged to 0 router violations in
  62 minutes, and its own extraction gives -292.5 ps at SS and +5.7 ps of hold at FF. Its sign-off
  was not collected (`runs/gap8e2.rst`).
- The clock tree meets its caps on placement parasitics (341.8 ps and 68.4 ps at SS) but not on the
  extracted layout (429.9 ps and 140.9 ps), with the spread P-vector rows at both ends. Clock-pin
  slew at TT reaches 160.7 ps.
- Hold misses by 41.5 ps at FF after routing, on 62 scan shift paths. Every port register needs 30
  to 60 ps of hold delay at FF, and a delay cell put ahead of an input's buffer for one late
  register also delays its early neighbours, which then miss setup (`runs/gap8.rst`).
- 1,590 pins miss the slew limit at SS, most of them on scan and data nets that the detailed route
  left long.
- Sign-off's `power` and `ir` checks stop on the locked limit `macro_mw.fakeregfile_64x64 = 0.0`
  ("must be a macro of the layout, with a power above zero"). The limit holds the macros at their
  Liberty power of 5.5 mW, which the requirements' 4 mW estimate does not exceed, but the command
  does not accept it. The grid-only drop run stands in (1.94% and 1.64% against 2.4%), and no IR map
  of sign-off exists.
- The virus-to-workload ratio of standard-cell power is 1.23 against at least 1.3. The response slot
  bank gates are open in every cycle of both power windows (finding T1 of the Nsanje-BIE Design
  Review). Gating them on a write needs the write a cycle ahead, which only the input ports give, so
  the fix waits on the port exception of finding T2.
- Utilization is 61.8% on the final database, against at most 60%.
- The timing models' clock-to-output is up to 25.6 ps (SS) and 30.7 ps (FF) shorter than the
  block's own timing on 45 and 55 outputs, so `make check-liberty-ports` fails (Nsanje-BIE
  Integration Notes, section 1.5).
- At the worst alignment of the bump grid (8 bumps of a rail over the block) the grid-only drop is
  1.94% on VDD (`grid_drop3`) and 1.64% on VSS (`grid_drop4`), under 2.4%, but over the own bar of
  1.6% at the macro pins (finding G1 of the fourth review).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- The bench's stage-arm sweep and held-FILLPEND rounds steer through the present issue order and
  pair sharing, which the specification leaves free, and the intake-guard phase breaks the LLC rule
  of interface section 8.1 on purpose, since no legal sequence reaches the guard.
- Run `gap8` took 38.6 minutes for its global route and 74 minutes for its detailed route (12
  threads, 40.3 GB peak); its sign-off took 47 minutes, the views 20 and the own checks about 18.
  CI took 25 minutes in a clean clone of commit 45a1330 while a detailed route ran, against an aim
  of 20.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Python 3 with pytest, and rumur for the protocol models (`apt-get install rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, bench, coverage and mutants through sign-off, the reference model tests, the RTL equivalence on a bad input, the floorplan, view and congestion checks on bad inputs, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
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
| `make signoff` | `make layout`, the views and their port check, the whole `signoff run` with `--record` and the project's own checks (not yet timed at the present commit; run `gap8` took 2 hours 24 minutes from floorplan to GDS, 47 minutes of sign-off, 20 of views and about 18 of own checks) |
| `make eco` | One repair round on the routed database of variant `ECO_BASE` (default `base`), timed with the parasitics that sign-off extracted in its last whole run (`ECO_SPEF`, default `build/signoff/nsanje_bie/parasitics`). The round stops if a corner's file is missing or older than the database. Slew, setup and hold are repaired with the flow's margins and cells that kept their master stay where they are. The detailed route then runs in a session of its own from the repaired database's guides, over every signal net (`ECO_REROUTE = all`, the default) or only over the nets whose pins changed or moved (`touched`). The result is the database of its own variant `ECO_VARIANT` (default `eco`), taken through the final report and GDS. Its logs (`6_eco.log`, `6_eco_route.log`) give the cells added and resized, the nets rerouted, the detailed-route violations and the slack before repair, after repair and on the new wires |

`build/` holds every generated file. Nothing generated by the flow is committed.
