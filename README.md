# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/gds1.png" width="240" alt="Routed layout, run gds1">

Routed layout of run `gds1` (137.8 um by 207.4 um, nine macros in two facing columns west of the middle), the first GDS.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**. The first GDS and the first whole `signoff run` come from run
`gds1` (`runs/gds1.rst`): the RTL of commit abad12d, placed and routed globally in run
`route_sefix`, with two detailed-route passes and the flow settings of commit f81d0fc. A
`make signoff` in a clean clone of f81d0fc (run `full2`) rebuilt its databases bit for bit through
global route and was stopped there for memory, so no `make signoff` has yet reached GDS by itself.
The sign-off run of `gds1` ended in SIGNOFF FAIL, with the misses in the table below and in
`signoff/pending`. Its four constraint audits (sdc, exceptions, constrained and clocks) ran past
their time-out and did not give a result.

Since `gds1` the RTL carries the setup changes of the specification's section 11 (commit e2d8257),
the bench has the intake-guard and stage-arm phases (4e42295), and the flow has the fixes that the
sign-off run called for (commits 21fead5, b21b062, 30e2cf2 and f21cadf, listed in `runs/gds1.rst`).
None of these has been through a detailed route. Run `full3`, `make signoff` in a clean clone of
commit b21b062 (the new RTL, pin plan and route margins, without the later flow fixes), reached
global route with no overflow and was stopped there (`runs/full3.rst`): setup came to -17.6 ps
after placement and -58.5 ps after the tree, but to -483.1 ps with global-route parasitics, where
the held-back M2 and M3 cost 20 congestion rounds and 6% more wire and the tree below the new intake
slot gates reached 620.2 ps (skew 332.7 ps at SS).

Figures below come from run `gds1` (commit f81d0fc, RTL abad12d) unless another run is named. Bench,
coverage and mutant figures come from the bench of commit 4e42295 on the RTL of e2d8257. Runs are
recorded in `runs/`, with the table in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -440.2 ps (sign-off, extracted); -76.0 ps after placement | `gds1`, `cts_sefix` |
| Setup, present RTL and pin plan | slack at least 0 | -17.6 ps after placement, -58.5 ps after the tree, -483.1 ps at global route | `full3` |
| Hold at FF | slack at least 0 | -110.0 ps, 8,066 endpoints (macro write data behind a late macro clock) | `gds1` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 534.9 ps and 148.3 ps at SS, 343.5 ps and 110.0 ps at FF (extracted); the designed tree, an option of the flow, reached 403.0 ps and 110.5 ps at SS at global route | `gds1`, `clocktree_d` |
| Detailed route | no violation | 16,132 after two passes; 860 shorts in LVS | `gds1` |
| Global-route overflow | none | 0; 0 with M2 and M3 held back to 0.45 and 0.35 on the new pin plan | `gds1`, `rty_pins` |
| DRC | no class beyond a stock block's | 12 rule classes fail | `gds1` |
| Slew | within the library limits | 522 pins over at SS (worst 688.5 ps) | `gds1` |
| Static IR drop | at most 3% at 1.25 times virus power | not measured: sign-off's drop check could not count the clock buffers, whose supply pins were on no net | `gds1` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 70,124 (62,564 without buffers and ties); 71,363 with the RTL of e2d8257 | `full1`, `rtlfix2` |
| Outline | 1.5 times taller than wide | 1.505 (137.8 um by 207.4 um), frozen with the RTL | `full1` |
| Utilization | 52% | 51.7% at floorplan, 60% after routing | `full1`, `gds1` |
| SLVT share | at most 25% of cells | 17.7% (own check) | `gds1` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `gds1` |
| Scan | full scan, 16 chains within one flop | 16 chains of 973 and 974 flops, one lock-up latch | `gds1` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff --only mutants` |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist (`gatesim`) | `gds1` |
| Virus to workload standard-cell power | at least 1.3 | 1.40 (38.94 mW over 27.89 mW at TT, extracted, zero-delay activity) | `gds1` |
| Scan shift through every chain | passes | passes, 16 chains | `gds1` |
| No control output unknown after reset | passes (Icarus, four-state) | passes | `gds1` |

Open items are listed in `signoff/pending` and below.

- No `make signoff` has reached GDS on its own; run `full2` matched `gds1` through global route and
  was stopped there.
- Setup misses by 440.2 ps on the routed RTL of abad12d, on the arm lookup into the P-vector rows.
  The RTL of e2d8257 with the new pin plan meets the placement target (-17.6 ps) but loses 425 ps
  to wire at global route (run `full3`). The flow repairs timing against the placement wire estimate
  only, and the held-back M2 and M3 lengthen the route; which of the two costs more is not known.
- Hold misses by 110.0 ps at FF, and the flow's hold repair stops at its cap of 5% new buffers. No
  ECO stage exists yet.
- The detailed route does not converge on the placement of `gds1`: the snoop issuer and collector
  spread over the core height, and M3 was full over a third of the core. The pin plan of b21b062
  answers it at global route (run `rty_pins`), but no detailed route has run on it.
- The clock tree misses its caps at SS and the skew cap at FF. The designed tree (trunk, gate
  classes, branch balance) meets them with placement wires only.
- In scan shift, paths from the register port's flops into the core's miss hold by up to 334.7 ps, and
  one scan output misses its output hold; the shift constraints need the two clocks' relation.
- Sign-off's check of the netlist against the RTL fails, because synthesis packed register arrays
  into memories under new names; `--no-implicit-memories` passed it on an unplaced netlist, but with
  the present RTL and pin plan its global placement filled the west side to 65.8% against 55.5%
  (variant `nim`), outside the floorplan check's 10 points, so it is not in the flow yet.
- The drop has not been measured on the present grid or a routed block.
- The new input path from `vic_addr` through the compare with the live tags (RTL of e2d8257) has not
  been through a design review.
- The protocol models arm a HIT in the resolve cycle and free an entry in the cycle of its last
  accepted write, one cycle earlier than the RTL in both cases, so those two timings are not
  model-checked (`doc/spec.rst`, section 10.3).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- The bench's stage-arm sweep steers the stages through the present issue order, which the
  specification leaves free, and the intake-guard phase breaks the LLC rule of interface section 8.1
  on purpose, since no legal sequence reaches the guard.
- The specification's insertion window of 250 ps to 350 ps at every corner cannot hold at FF as
  written (FF delays are about 0.6 of SS), so it should apply at the slow corner. It is printed and
  not judged.
- CI takes about 38 minutes (37.5 in a clean clone of commit 4e42295), mostly synthesis and global
  placement, against an aim of 20 minutes.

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
| `make signoff` | `make layout`, the views, the whole `signoff run` and the project's own checks (hours; run `full2` reproduced `gds1` through global route) |

`build/` holds every generated file. Nothing generated by the flow is committed.
