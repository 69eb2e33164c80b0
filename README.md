# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/full7_cts.png" width="240" alt="Placed layout with the clock tree, run full7">

Run `full7` after the clock tree (137.8 um by 207.4 um), drawn by `make picture`: cells coloured by
unit, the nine macros in two facing columns west of the middle with the channel between them
(dashed), and the clock trunk along the south edge with its branches. The routed layout of run
`full5` is `runs/full5.png`.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**, and the flow of the present commit has not yet been routed. The
newest routed run is `full5` (`runs/full5.rst`), `make signoff` in a clean clone of commit 83456be,
moved to commit ac7ecd1 (shift constraints only) before its sign-off step. It ended in SIGNOFF OPEN
after 3 hours 9 minutes, and its figures fill the first table below. They describe that commit's
flow and RTL.

Since `full5` the flow synthesizes without memory inference, so that sign-off can match the
netlist's registers to the RTL, builds the designed clock tree with a tree of its own for
`reg_clk` (commit e3e7469), restitches the scan chains in clock-leaf order once the tree is built
(commit edf18c1), repairs hold without a cap on new buffers, and lets the detailed route run to
convergence. `make eco` is a scripted repair round on the routed database with sign-off's
parasitics; it has been run on a small stand-in design only. The RTL changed after the freeze at
commits 3ef29f3 and d388a9a for the setup paths of the collector's fill-arm logic and the snoop
issuer's held test (specification section 11).

Run `full7` (`runs/full7.rst`), `make signoff` in a clean clone of commit 67ad3b9 (the flow
without the later changes below, and the RTL before those two commits), stopped in its global
route. Its hold repair met hold with 10,614 buffers, most of them on the input paths at the west
and east edges, since every port register needs 30 to 60 ps of hold delay at FF against input
budgets that count from the mean arrival (`runs/porttree.rst`). The route was left with 737
overflows after 30 rounds (650 on M6 over the east column), and the stage stopped without a
database. Run `full7p` showed that two free sites beside gates of four or more inputs raise that
overflow by half, and the padding was taken out. Run `full8` (`runs/full8.rst`, commit 8632022,
the new RTL) missed setup by 56.3 ps after the tree and met both clock caps on placement
parasitics, but its route left more overflow (860), because the new arm wires cross from the
collector to the snoop issuer over the east column. Run `hb1` took its placement through the tree
with the HB delay cells freed for the hold repair (commit 8e2a8d0): 4,314 hold cells against
10,135, and 600 overflows after 30 rounds (478 on M6). Run `hb2` repeated that route with no M6
capacity held back (commit 8fa652c, the present flow) and left 415 (348 on M6), most of it over
the east column. No run of the present flow has a routed database.

The RTL is frozen as the specification's section 11 describes, at commit abad12d with the die of
137.808 um by 207.360 um (28,576 um2, height over width 1.505), with the changes listed there for
their report lines.

Runs are recorded in `runs/`, with the table in `runs/index.rst`. Figures in the first table come
from run `full5` unless another run is named, and bench, coverage and mutant figures from that
run's sign-off on the bench of commit 4e42295.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -193.2 ps (sign-off, extracted), 3,826 endpoints; -131.5 ps at global route; met at TT and FF | `full5` |
| Hold at FF | slack at least 0 | -109.6 ps, 6,626 endpoints (scan shift paths behind late row clocks); -111.6 ps at SS | `full5` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 477.6 ps and 147.3 ps at SS, 317.4 ps and 120.0 ps at FF (extracted) | `full5` |
| Detailed route | no violation | 9,265 after two passes; 486 shorts in LVS | `full5` |
| Global-route overflow | none | 0 after 11 of 30 rounds | `full5` |
| DRC | no class beyond a stock block's | 10 rule classes fail (401 markers) | `full5` |
| Slew | within the library limits | 262 pins over at SS (worst 427.5 ps) | `full5` |
| Static IR drop | at most 3% at 1.25 times virus power | 3.16% on VDD, 2.53% on VSS against sign-off's 2.4%, with 9.5 mW a macro | `full5` |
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

The present flow and RTL have these figures before routing. They use placement parasitics with
the clock tree built, or ideal clocks after placement, and are not sign-off's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS after placement | slack at least 0 | -29.2 ps (890 endpoints) with the RTL of d388a9a, against -106.4 ps before it | `full8`, `full7` |
| Setup at SS after the tree | slack at least 0 | -56.3 ps (2,821 endpoints), worst at a macro's write data | `full8` |
| Hold at FF after the tree | slack at least 0 | met (+10.0 ps with the 10 ps margin), 4,314 HB delay cells (4.8% of the cells) | `hb1` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 336.4 ps and 64.2 ps at SS, 229.7 ps and 54.3 ps at FF, macro pins 296.3 to 324.6 ps at SS | `full8` |
| Global-route overflow | none | 415 after 30 rounds (M6 348), most of it over the east column | `hb2` |
| Static IR drop, grid only | at most 2.4% in sign-off | 1.94% on VDD, 1.64% on VSS at 5.5 mW a macro | `grid_drop3` |

Open items are listed in `signoff/pending` and below.

- Setup misses by 193.2 ps at SS in `full5` (3,826 endpoints) and is met at TT and FF. Its worst
  path, from the collector's head select into the P-vector rows, is what the RTL change of commits
  3ef29f3 and d388a9a answers: with it the miss after the tree is 56.3 ps on placement wires,
  against 155.0 ps before it (runs `full8` and `full7`), and the worst endpoint is a macro's write
  data. No route has used the new RTL yet.
- Hold misses by 109.6 ps at FF in `full5`, whose repair stopped at a cap of 5% new buffers. The
  cap is gone. Every port register needs 30 to 60 ps of hold delay at FF, because the input budgets
  count from the mean arrival, and clocking those registers ahead of the mean cannot supply it
  within the skew cap (runs `pt_a` and `pt_b`). With the HB delay cells freed for the repair, it
  meets hold on placement wires with 4,314 cells, against 10,614 buffers before (runs `hb1` and
  `full7`).
- The clock tree misses its caps in `full5` (477.6 ps and 147.3 ps at SS, 317.4 ps and 120.0 ps at
  FF, extracted), with clock-pin slew up to 135.6 ps at TT against 60 ps and 30 port registers more
  than 50 ps from the mean arrival. The designed tree with its `reg_clk` tree is now the flow's
  tree. On the tree database of `full8` it reaches 336.4 ps and 64.2 ps at SS and 229.7 ps and 54.3
  ps at FF on placement parasitics, within the caps, and has not been routed or extracted.
- The detailed route of `full5` stopped after two passes with 9,265 violations, which left 486
  shorts in LVS and 10 DRC rule classes. The flow now routes to convergence, but no run has reached
  the detailed route since. `runs/drt_map.rst` traces the violations to the snoop issuer's wiring
  demand, gates of four or more inputs and the via stacks under the M5 straps. Padding those gates
  cost global-route capacity (`full7p`) and was taken out. The global route of the present flow
  does not clear its overflow: 415 after 30 rounds in run `hb2`, 348 of them on M6 over the east
  column, where M6 is the only horizontal layer and the buses cross (review finding R9). With
  overflow left, the route stage stops after its antenna check (EST-0005) and writes no database.
- Sign-off loads each macro with its Liberty's 5.5 mW, and the limits add none. The grid alone drops
  1.94% on VDD and 1.64% on VSS at that load (run `grid_drop3`), against 2.4%; the project's own bar
  of 1.6% at the macro pins is missed on VDD. `full5`'s 3.16% was measured at 9.5 mW a macro, and no
  sign-off drop run has used the present load.
- Sign-off's check of the netlist against the RTL failed in `full5`, because synthesis packed
  register arrays into memories. Synthesis without memory inference passed it on a global placement
  (run `nim2`) and is now in the flow, but no routed netlist of it has been checked.
- The virus-to-workload ratio of standard-cell power is 1.25 in `full5`, against at least 1.3 (1.40
  in `gds1`, before commit e2d8257). The response slot bank gates are open in every cycle of both
  power windows and the intake slot gates in 97% of the workload's (finding T1 of the Nsanje-BIE
  Design Review). Gating them on a write needs the write a cycle ahead, which only the input ports
  give, so the fix waits on the port exception of finding T2.
- The hand-off views' timing models agree with the block's own port timing on setup and hold, but
  on trial views after the clock tree the clock-to-output of 125 outputs at SS and 151 at FF (east
  edge, 8 fF) was up to 15.4 ps and 20.8 ps shorter in the model, so `make check-liberty-ports`
  fails (Nsanje-BIE Integration Notes, section 1.5). The model's output tables appear to leave out
  the wire from each output buffer to its pin, which is long on those outputs (87.7 ps on
  `mw_data[59]` at SS).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- With the RTL of commit d388a9a the mutant draw gave 28 of 30. The survivor reads channel 0's
  next-row bits in place of channel 1's in the held test of the channel 0 FILLPEND arm, for one core
  (45). The held-FILLPEND rounds of run `test=fill_race` (specification, section 10.1) answer a HIT's
  pending pair with a FILLPEND while no snoop credit is left, once for every core, and the draw now
  gives 29 of 30 and 20 of 20 (`signoff run --only design,bench,mutants`). The same rounds with two
  cores only (9 and 7) left the mutant alive. The rounds steer the pair into a stage through the
  present sharing of pairs between the snoop channels, which the specification leaves free.
- An RTL variant without channel 1's yield to channel 0 at N = 1 in the FILLPEND arms of the P-vector
  rows passed all twelve runs. Run `test=review` now sends a FILLPEND stray of another core on
  channel 1 beside the last answer on channel 0 (CLEAN, DIRTY and FILLPEND), and the variant fails
  all three cases on a snoop of that core.
- The bench's stage-arm sweep steers the stages through the present issue order, which the
  specification leaves free, and the intake-guard phase breaks the LLC rule of interface section 8.1
  on purpose, since no legal sequence reaches the guard.
- `make signoff` took 3 hours 9 minutes in run `full5`. The present flow took 1 hour 30 minutes to
  the end of its global route in `full7`, and its detailed route has not run. CI took 24 minutes in
  a clean clone of commit 1276d35, against an aim of 20.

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
| `make cts`, `make grt`, `make route`, `make finish` | The later stages, to GDS; `make congestion` maps the global route over the columns, and `make route-violations` the detailed route's violations by place and cause |
| `make picture` | The placed view of a stage (`PICTURE_STAGE`, default `4_cts`) at 240 and 480 px, with units coloured, macros, channel and clock trunk |
| `make views` | The hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) under `build/views`, from the final database, with their check |
| `make check-liberty-ports` | Compares the SS and FF timing models' port arcs with the block's own timing at the ports, within 5 ps |
| `make layout` | Synthesis to GDS: the stages up to global route on four threads, detailed route and finish on twelve |
| `make signoff` | `make layout`, the views and their port check, the whole `signoff run` with `--record` and the project's own checks (3 hours 9 minutes in run `full5`) |
| `make eco` | One repair round on the routed database of variant `ECO_BASE` (default `base`), timed with the parasitics that sign-off extracted in its last whole run (`ECO_SPEF`, default `build/signoff/nsanje_bie/parasitics`). The round stops if a corner's file is missing or older than the database. Slew, setup and hold are repaired with the flow's margins, cells that kept their master stay where they are, and only the nets whose pins changed or moved are routed again. The result is the database of its own variant `ECO_VARIANT` (default `eco`), taken through the final report and GDS. Its log (`6_eco.log`) gives the cells added and resized, the nets rerouted, the detailed-route violations and the slack before repair, after repair and on the new wires |

`build/` holds every generated file. Nothing generated by the flow is committed.
