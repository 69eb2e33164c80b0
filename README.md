# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/full5.png" width="240" alt="Routed layout, run full5">

Routed layout of run `full5` (137.8 um by 207.4 um, nine macros in two facing columns west of the middle).

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**. Run `full5` (`runs/full5.rst`) is `make signoff` in a clean clone
of commit 83456be, moved to commit ac7ecd1 (shift constraints only) before its sign-off step:
synthesis, floorplan, placement with the scan chains, the stock clock tree with the clock gates
split at the macro columns, global route with repair on its wires, detailed route, fill and GDS in
2 hours 2 minutes, then the hand-off views, the whole `signoff run` in every mode and corner (40
minutes) and the project's own checks, 3 hours 9 minutes in all. Sign-off ended in SIGNOFF OPEN:
every check that failed is on the pending list, and the misses are in the table below and in
`signoff/pending`.

The RTL is frozen as the specification's section 11 describes: at commit abad12d, with the die of
137.808 um by 207.360 um that the first routed run used, and with the setup changes of commit
e2d8257, made after the freeze for the report lines listed there. `full5` used that RTL.

The flow of the present commit is that of `full5`: the commits after it change the records, the
figures in `runs/signoff.csv` and the grid-only drop target, and the designed-tree default of
commit 7ff1bae was taken back.

Figures below come from run `full5` unless another run is named. Bench, coverage and mutant
figures come from the same run's sign-off, on the bench of commit 4e42295. Runs are recorded in
`runs/`, with the table in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -193.2 ps (sign-off, extracted), 3,826 endpoints; -131.5 ps at global route; met at TT and FF | `full5` |
| Hold at FF | slack at least 0 | -109.6 ps, 6,626 endpoints (scan shift paths behind late row clocks); -111.6 ps at SS | `full5` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 477.6 ps and 147.3 ps at SS, 317.4 ps and 120.0 ps at FF (extracted) | `full5` |
| Detailed route | no violation | 9,265 after two passes; 486 shorts in LVS | `full5` |
| Global-route overflow | none | 0 after 11 of 30 rounds | `full5` |
| DRC | no class beyond a stock block's | 10 rule classes fail (401 markers) | `full5` |
| Slew | within the library limits | 262 pins over at SS (worst 427.5 ps) | `full5` |
| Static IR drop | at most 3% at 1.25 times virus power | 3.16% on VDD, 2.53% on VSS against sign-off's 2.4% | `full5` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 71,363 (sign-off's count) | `full5` |
| Outline | 1.5 times taller than wide | 1.505 (137.8 um by 207.4 um), frozen with the RTL | `full1` |
| Utilization | 52% | 51.7% at floorplan, 60% after routing (16,183 um2 of cells) | `full1`, `full5` |
| SLVT share | at most 25% of cells | 15.6% (own check) | `full5` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `full5` |
| Scan | full scan, 16 chains within one flop | 16 chains of 979 and 980 flops (15,679), one lock-up latch | `full5` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `full5` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `full5` |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist (`gatesim`) | `full5` |
| Virus to workload standard-cell power | at least 1.3 | 1.25 (41.97 mW over 33.68 mW at TT, extracted, zero-delay activity); 1.40 before the RTL of e2d8257 (`gds1`) | `full5` |
| Scan shift through every chain | passes | passes, 16 chains (230 s) | `full5` |
| No control output unknown after reset | passes (Icarus, four-state) | passes (0 unknown samples) | `full5` |

Open items are listed in `signoff/pending` and below.

- Setup misses by 193.2 ps at SS (3,826 endpoints) and is met at TT and FF. The worst path, from
  the collector's head select into the P-vector rows, is launched 65 ps after its capture, because
  the tree puts three delay buffers at the root of the ungated register branch, and it loses about
  300 ps on loaded buffers ahead of wide gates. The repair on global-route wires of commit d35a94e
  took the miss from -404.2 ps (`full4`) to this figure, and 262 pins stay over the slew limit.
- Hold misses by 109.6 ps at FF and 111.6 ps at SS (6,626 endpoints at FF), mostly scan shift paths
  into registers whose leaf nets arrive late. The flow's hold repair stops at its cap of 5% new
  buffers (4,447), and no ECO stage exists yet.
- The clock tree misses its caps: 477.6 ps and 147.3 ps at SS, 317.4 ps and 120.0 ps at FF on the
  extracted layout. The macro clock pins arrive last (382.6 ps to 477.6 ps at SS), the clock pins'
  slew reaches 135.6 ps at TT against 60 ps, and 30 port registers sit more than 50 ps from the
  mean arrival. The designed tree with a trim on global-route wires (commit 7ff1bae, run `ck6`)
  reached 368.3 ps and 103.9 ps at SS and halved hold (-61.3 ps at FF) once routed, but it left
  `reg_clk` without a tree, so the flow went back to the stock tree (commit 6f74f1b).
- The detailed route stops after two passes with 9,265 violations, which leave 486 shorts in LVS and
  10 DRC rule classes. The global route had no overflow after 11 of 30 rounds, with M3 at 86.1% in
  the channel between the columns. The margins of 0.35 and 0.25 on M2 and M3 shorten the route (run
  `wr4b`) but have not been through a detailed route.
- The static drop is 3.16% on VDD and 2.53% on VSS at the macros of the west column, against
  sign-off's 2.4%. Sign-off loads each macro with the 5.5 mW of its Liberty plus the 4 mW that the
  limits add, 9.5 mW, where the requirements count 4 mW a macro, so the limit as the check applies
  it misstates the requirement. At 4 mW a macro the grid-only run drops 9.2 mV (run `grid_drop2`).
  A stronger trial grid meets 2.4% on the grid alone at the sign-off load, but took ten more
  congestion rounds at global route (run `ir3`) and is not in the flow.
- Sign-off's check of the netlist against the RTL fails, because synthesis packed register arrays
  into memories under new names. Synthesis with `--no-implicit-memories` and a column split that
  counts the cells placed in the channel passes the check on a global placement (run `nim2`), but
  that netlist placed at -128.7 ps against -49.4 ps for the packed one (run `nim3`, the collector's
  fill-arm logic), so neither change is in the flow.
- The virus-to-workload ratio of standard-cell power is 1.25, against at least 1.3. It was
  1.40 in `gds1`, before the RTL of e2d8257. The likely cause is that commit's response slot bank
  gates, which open whenever the next slot is empty. They were open in every cycle of both runs'
  power windows, and the intake slot gates in 97% of the workload's (finding T1 of the Nsanje-BIE
  Design Review). Their share of the power has not been measured.
- The changes of e2d8257, the `vic_addr` compare with the live tags among them, went through a
  third design review. Its findings T1 (gates clocked without a write) and T2 (a port on the gate
  enables, if T1 is fixed by gating on the write) are open.
- The hand-off views' timing models agree with the block's own port timing on setup and hold, but
  on trial views after the clock tree the clock-to-output of 125 outputs at SS and 151 at FF (east
  edge, 8 fF) was up to 15.4 ps and 20.8 ps shorter in the model, so `make check-liberty-ports`
  fails (Nsanje-BIE Integration Notes, section 1.5). The model's output tables appear to leave out
  the wire from each output buffer to its pin, which is long on those outputs (87.7 ps on
  `mw_data[59]` at SS).
- The protocol models arm a HIT in the resolve cycle and free an entry in the cycle of its last
  accepted write, one cycle earlier than the RTL in both cases, so those two timings are not
  model-checked (`doc/spec.rst`, section 10.3).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- With the RTL of commit d388a9a the mutant draw gives 28 of 30. The new survivor reads channel 0's
  next-row bits in place of channel 1's in the held test of the channel 0 FILLPEND arm. No bench run
  reaches a state in which that swap matters, such as a FILLPEND response on channel 0 whose pair
  waits in channel 1's next-row stage, so a bench case is needed.
- The bench's stage-arm sweep steers the stages through the present issue order, which the
  specification leaves free, and the intake-guard phase breaks the LLC rule of interface section 8.1
  on purpose, since no legal sequence reaches the guard.
- The specification's insertion window of 250 ps to 350 ps at every corner cannot hold at FF as
  written (FF delays are about 0.6 of SS), so it should apply at the slow corner. It is printed and
  not judged.
- `make signoff` takes 3 hours 9 minutes on this machine (run `full5`: 2 hours 2 minutes to GDS, 8
  minutes of views, 40 minutes of sign-off and 18 minutes of own checks), and CI about 40 minutes
  against an aim of 20.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Python 3 with pytest, and rumur for the protocol models (`apt-get install rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, bench, coverage and mutants through sign-off, the reference model tests, the floorplan, view and congestion checks on bad inputs, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/nsanje_bie.toml --only design,bench` |
| `make model` | The Murphi message and pipeline models (about 5 minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow stages, with databases under `build/flow` |
| `make cts`, `make grt`, `make route`, `make finish` | The later stages, to GDS; `make congestion` maps the global route over the columns |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) under `build/views`, from the final database |
| `make layout` | Synthesis to GDS: the stages up to global route on four threads, detailed route and finish on twelve |
| `make signoff` | `make layout`, the views, the whole `signoff run` with `--record` and the project's own checks (3 hours 9 minutes in run `full5`) |
| `make eco` | One repair round on the routed database of variant `ECO_BASE` (default `base`), timed with the parasitics that sign-off extracted in its last whole run (`ECO_SPEF`, default `build/signoff/nsanje_bie/parasitics`). The round stops if a corner's file is missing or older than the database. Slew, setup and hold are repaired with the flow's margins, cells that kept their master stay where they are, and only the nets whose pins changed or moved are routed again. The result is the database of its own variant `ECO_VARIANT` (default `eco`), taken through the final report and GDS. Its log (`6_eco.log`) gives the cells added and resized, the nets rerouted, the detailed-route violations and the slack before repair, after repair and on the new wires |

`build/` holds every generated file. Nothing generated by the flow is committed.
