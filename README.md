# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/full4.png" width="240" alt="Routed layout, run full4">

Routed layout of run `full4` (137.8 um by 207.4 um, nine macros in two facing columns west of the middle), the first `make signoff` to reach GDS.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**. Run `full4` (`runs/full4.rst`) is `make signoff` in a clean clone
of commit 6e9e1bb: synthesis, floorplan, placement with the scan chains, the stock clock tree,
global and detailed routing, fill and GDS in 3 hours 10 minutes, then the hand-off views, the whole
`signoff run` in every mode and corner, and the project's own checks. Sign-off ended in
SIGNOFF FAIL, with the misses in the table below and in `signoff/pending`.

The RTL is frozen as the specification's section 11 describes: at commit abad12d, with the die of
137.808 um by 207.360 um that the first routed run used, and with the setup changes of commit
e2d8257, made after the freeze for the report lines listed there. `full4` used that RTL.

The flow commits after `full4` have not been through a detailed route: the shift-mode constraints
(9fde07f), the timing report's constraints read after the parasitics (5140093), the clock gates
split at the macro columns (03937af) and the repair on global-route wires (d35a94e). Together the
last two took setup at SS at global route from -309.8 ps to -131.5 ps on the placement of `full4`
(run `n5`, `runs/n5.rst`).

Figures below come from run `full4` (commit 6e9e1bb) unless another run is named. Bench,
coverage and mutant figures come from the same run's sign-off, on the bench of commit 4e42295.
Runs are recorded in `runs/`, with the table in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -404.2 ps (sign-off, extracted), 4,003 endpoints; -41.9 ps after placement, -309.8 ps at global route | `full4` |
| Setup at global route, present flow | slack at least 0 | -131.5 ps at SS | `n5` |
| Hold at FF | slack at least 0 | -134.7 ps, 7,601 endpoints (scan inputs behind late row clocks) | `full4` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 514.4 ps and 189.5 ps at SS, 351.3 ps and 155.0 ps at FF (extracted); 440.4 ps and 140.5 ps at SS at global route with the split gates (`n5`) | `full4` |
| Detailed route | no violation | 9,612 after two passes; 494 shorts in LVS | `full4` |
| Global-route overflow | none | 0 after 15 of 30 rounds | `full4` |
| DRC | no class beyond a stock block's | 12 rule classes fail | `full4` |
| Slew | within the library limits | 733 pins over at SS (worst 877.2 ps) | `full4` |
| Static IR drop | at most 3% at 1.25 times virus power | 3.15% on VDD, 2.52% on VSS against sign-off's 2.4% | `full4` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 71,363 (sign-off's count) | `full4` |
| Outline | 1.5 times taller than wide | 1.505 (137.8 um by 207.4 um), frozen with the RTL | `full1` |
| Utilization | 52% | 51.7% at floorplan, 60% after routing | `full1`, `full4` |
| SLVT share | at most 25% of cells | 14.7% (own check) | `full4` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `full4` |
| Scan | full scan, 16 chains within one flop | 16 chains of 979 and 980 flops (15,679), one lock-up latch | `full4` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `full4` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `full4` |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist (`gatesim`) | `full4` |
| Virus to workload standard-cell power | at least 1.3 | 1.26 (42.33 mW over 33.63 mW at TT, extracted, zero-delay activity); 1.40 before the RTL of e2d8257 (`gds1`) | `full4` |
| Scan shift through every chain | passes | passes, 16 chains (285 s) | `full4` |
| No control output unknown after reset | passes (Icarus, four-state) | passes (0 unknown samples) | `full4` |

Open items are listed in `signoff/pending` and below.

- Setup misses by 404.2 ps at SS (4,003 endpoints). The worst path, from the collector's head select
  into the P-vector rows of entry 20, loses 433 ps on one net that the router bent round congested
  gcells, and 733 pins are over the slew limit for the same cause. The flow repairs on the
  global-route wires since commit d35a94e (run `n5`: -131.5 ps at global route), but no detailed
  route has run with it.
- Hold misses by 134.7 ps at FF (7,601 endpoints), mostly scan inputs of registers whose leaf nets
  arrive late. The flow's hold repair stops at its cap of 5% new buffers (4,447), and no ECO stage
  exists yet.
- The clock tree misses its caps: 514.4 ps and 189.5 ps at SS, 351.3 ps and 155.0 ps at FF on the
  extracted layout, the clock pins' slew reaches 245.5 ps at TT against 60 ps, and seven port
  registers sit more than 50 ps from the mean arrival. The split clock gates of commit 03937af took
  the intake slot registers off the late end (run `n5`: 440.4 ps and 140.5 ps at SS at global route).
  The designed tree, an option of the flow, has not met the caps at global route either (runs
  `clocktree_d`, `ck4`).
- The detailed route stops after two passes with 9,612 violations, which leave 494 shorts in LVS and
  12 DRC rule classes. The global route had no overflow after 15 of 30 rounds, with M3 at 85.7% in
  the channel between the columns. The margins of 0.35 and 0.25 on M2 and M3 shorten the route (run
  `wr4b`) but have not been through a detailed route.
- The static drop is 3.15% on VDD and 2.52% on VSS at the macros of the west column, against
  sign-off's 2.4%. VDD has 216 feed points against 333 for VSS.
- In scan shift, register-port flops miss hold into a synchronizer's first stage by 269.9 ps and
  scan_out[4] misses its output hold in `full4`. The shift constraints of commit 9fde07f leave the
  D pins of scan flops out of hold in shift, with a structural proof (`check-shift-exceptions`),
  and time the scan output of the register-port chain from reg_clk. On the layout of `full4` they
  leave shift hold at -140.7 ps at SS (1,493 endpoints, the scan-input misses that func shares) and
  pass every output hold (`signoff run --only slack`). The constraint audits have not been run on
  them.
- Sign-off's check of the netlist against the RTL fails, because synthesis packed register arrays
  into memories under new names; `--no-implicit-memories` passed it on an unplaced netlist, but with
  the present RTL and pin plan its global placement filled the west side to 65.8% against 55.5%
  (variant `nim`), outside the floorplan check's 10 points, so it is not in the flow yet.
- The virus-to-workload ratio of standard-cell power fell to 1.26, against at least 1.3. It was
  1.40 in `gds1`, before the RTL of e2d8257. The likely cause is that commit's response slot bank
  gates, which open whenever the next slot is empty and so clock more registers under the workload;
  this has not been measured.
- `runs/signoff.csv` still holds the figures of `gds1`, so sign-off's record check fails; recording
  `full4` needs another run of the constraint audits, which took 85 minutes.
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
- `make signoff` takes about five and a half hours (run `full4`: 3 hours 10 minutes to GDS, 15
  minutes of views, 86 minutes of sign-off and 29 minutes of own checks), and CI about 38 minutes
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
| `make signoff` | `make layout`, the views, the whole `signoff run` and the project's own checks (about five and a half hours in run `full4`) |

`build/` holds every generated file. Nothing generated by the flow is committed.
