# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/route_sefix.png" width="240" alt="Layout at global route, run route_sefix">

Layout of run `route_sefix` at global route (137.8 um by 207.4 um, nine macros in two facing columns west of the middle); no detailed wires exist yet.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**. The RTL is frozen at commit abad12d (specification, section 11),
with the outline of the first run that reached routing: die 137.808 um by 207.360 um, core
133.488 um by 203.040 um.

`make signoff` ran once from a clean clone of commit abad12d (run `full1`, `runs/full1.rst`). It did
not reach GDS: its placement scattered the units, the global route went on with 16,695 overflows,
and the route stage then stopped at an incremental route that did not allow overflow. The same
netlist, placed again with `scan_en` false for setup in the flow (commit 564208e), routed globally
with no overflow (runs `cts_sefix` and `route_sefix`). Its detailed route ended its first pass with
51,718 violations after 48 minutes and was stopped in its second pass, so no GDS and no whole
`signoff run` exist yet (`runs/route_sefix.rst`).

The figures below come from run `route_sefix` unless another run is named. Bench, coverage and
mutant figures come from the bench of commit 0906dce. Runs are recorded in `runs/`, with the table
in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 signed off; at least -50 ps at placement | -76.0 ps at placement, -150.7 ps after the clock tree (placement wires), -369.1 ps at global route; -188.6 ps and -240.0 ps in `full1` | `cts_sefix`, `route_sefix`, `full1` |
| Hold at FF | slack at least 0 | -42.2 ps after hold repair stopped at its cap of 4,407 buffers; -110.0 ps at global route | `cts_sefix`, `route_sefix` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 491.5 ps and 149.6 ps at SS, 333.7 ps and 127.0 ps at FF at global route; 410.9 ps and 97.3 ps at SS with placement wires | `route_sefix`, `cts_sefix` |
| Routing over the macro columns | no overflow | no overflow on any layer; M6 over the east column at 81.4%; 16,695 overflows in `full1` | `route_sefix`, `full1` |
| Static IR drop | at most 2.4% at the virus power | not measured on the present grid; 3.21% from the macros alone on the grid before it | `grid_drop` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 70,124 (62,564 without buffers and ties) at `ENTRIES` 32 | `full1` |
| Outline | 1.5 times taller than wide | 1.505 (137.8 um by 207.4 um), frozen with the RTL | `full1` |
| Utilization | 52% | 51.7% at floorplan | `full1` |
| SLVT share | at most 25% of cells | 17.7% at global route (own check) | `route_sefix` |
| Signal layers | M1 to M7 | M2 to M7 for signals, clock branches on M5 to M7, M8 and M9 supplies only | `route_sefix` |
| Scan | full scan, 16 chains within one flop | 16 chains of 973 and 974 flops, one lock-up latch | `full1` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff --only mutants` |
| Bench on the netlist | passes | 24 of 24 runs on the tree netlist (`signoff --only gatesim`) | `full1` |
| Virus to workload standard-cell power | at least 1.3 | 1.39 (38.31 mW over 27.55 mW at TT, global-route wires, zero-delay activity) | `route_sefix` |
| Scan shift through every chain | passes | passes on the global-route netlist, 16 chains | `route_sefix` |
| No control output unknown after reset | passes (Icarus, four-state) | passes on the global-route netlist | `route_sefix` |

Open items are listed in `signoff/pending` and below.

- `make signoff` from a clean clone has not reached GDS. Run `full1` stopped in its global-route
  stage (`runs/full1.rst`). The flow fixes that followed it, `scan_en` false for setup, the incremental
  routes allowing overflow and the frozen outline, are in commits 564208e to 4c3ae12 and have not yet
  run together from a clean clone.
- No routed database, GDS or whole `signoff run` exists. The detailed route of run `route_sefix`
  ended its first pass with 51,718 violations; with global-route wires that layout misses setup by
  369.1 ps at SS and hold by 110.0 ps at FF, and its clock tree reaches 491.5 ps of insertion and
  149.6 ps of skew at SS.
- Setup misses by 150.7 ps after the tree (run `cts_sefix`). The worst paths enter the P-vector rows
  through the allocation compare and the arm lookup, and run from a response port into the
  collector's bank-gate enables. The RTL changes they call for are listed in the specification's
  section 11 and are not made.
- Hold repair stops at its cap of 5% new buffers with -42.2 ps left at FF, mostly at scan inputs and
  ports, so hold is not closed. No ECO stage exists yet.
- The clock tree misses its caps at SS with either wire estimate (410.9 ps and 97.3 ps from the
  placement in run `cts_sefix`, 491.5 ps and 149.6 ps from the global route). The macro clock pins
  now arrive with the registers. The tree is the builder's own below the root, not the placed trunk
  and H-tree of the plan.
- Placements of one netlist differ widely between runs (-76.0 ps to -185.8 ps after detailed
  placement), and the units do not keep to the plan's regions (`runs/full1.rst`).
- The check of the final netlist against the RTL failed on the tree database of run `full1`, because
  synthesis packed register arrays into memories under new names. Keeping them as flip-flops
  (`--no-implicit-memories`) passed that check on an unplaced netlist of the same RTL, but on the
  frozen outline its placement filled the west side to 64.2% against 52.6% on the east, outside the
  floorplan check's 10 points, so the option was taken out again (commits 0c0a936 and ffe89a9) until
  the channel split is set again from its area.
- The grid of the grid-only drop run's proposal is in the flow, but the drop has not been measured on
  it, neither on the bare grid nor on a routed block.
- The protocol models arm a HIT in the resolve cycle and free an entry in the cycle of its last
  accepted write, one cycle earlier than the RTL in both cases, so those two timings are not
  model-checked (`doc/spec.rst`, section 10.3).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- The specification's insertion window of 250 ps to 350 ps at every corner cannot hold at FF as
  written (FF delays are about 0.6 of SS, and the tree's mean was 222.1 ps at FF against 365.1 ps at
  SS in run `cts_sefix`), so it should apply at the slow corner. It is printed and not judged.
- CI takes about 35 to 45 minutes (42 in a clean clone of commit 564208e), mostly synthesis and
  global placement, against an aim of 20 minutes.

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
| `make signoff` | Synthesis to GDS, the views, the whole `signoff run` and the project's own checks (hours; run `full1` stopped in the route stage) |

`build/` holds every generated file. Nothing generated by the flow is committed.
