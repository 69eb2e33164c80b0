# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/place_scan.png" width="240" alt="Placed layout, run place_scan">

Placed layout of run `place_scan` (137.8 um by 207.4 um, nine macros in two facing columns west of the middle).

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**. The RTL, the testbench and the protocol models are complete at full
size. The flow reaches placement with the scan chains stitched, a first global route and a first
clock tree. Detailed routing, GDS and the whole sign-off run have not been reached, and `make
signoff` exists but has not completed. RTL freeze is not declared, because the clock tree run calls
for RTL changes (below).

The figures come from commit d7f02f5 (RTL and placement) and the runs named, which are recorded in
`runs/`. Bench, coverage and mutant figures come from the bench of commit 0f05818. The own checks
(`make check-own`) ran on the tree database of run `cts_tree`, not on a routed one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 signed off; at least -50 ps at placement | -16.3 ps at placement; -199.2 ps after the clock tree | `place_scan`, `cts_tree` |
| Hold at FF | slack at least 0 | -10.3 ps at placement; -89.3 ps after partial hold repair on the tree | `place_scan`, `cts_r1` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 447.8 ps and 168.7 ps at SS, 282.9 ps and 110.0 ps at FF (placement wires) | `cts_tree` |
| Routing over the macro columns | no overflow | 555 overflows at the first global route, 384 on M6; M6 over the east column at 92.9% | `congestion_grt1` |
| Static IR drop | at most 2.4% at the virus power | 3.21% (22.5 mV) from the macros alone at 36 mW on the bare grid | `grid_drop` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 71,969 at `ENTRIES` 32, the size nearest 50,000 | `place_scan` |
| Outline | 1.5 times taller than wide | 1.505 (137.8 um by 207.4 um) | `place_scan` |
| Utilization | 52% | 51.8% at floorplan, 55.0% after placement | `place_scan` |
| Cell fill west and east of the columns | within 10 points | 57.4% and 54.9% at global placement | `place_scan` |
| SLVT share | at most 25% of cells | 21.3% after placement | `place_scan` |
| Signal layers | M1 to M7 | M2 to M7 set for signals, M8 and M9 supplies only | `place_scan` |
| Scan | full scan, 16 chains within one flop | 16 chains of 973 and 974 flops, one lock-up latch | `place_scan` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff --only mutants` |
| Virus to workload standard-cell power | at least 1.3 | 1.39 (33.83 mW over 24.31 mW at TT, placement wires) | `cts_tree` |
| Scan shift through every chain | passes | passes on the tree netlist, 16 chains | `cts_tree` |
| No control output unknown after reset | passes (Icarus, four-state) | passes on the tree netlist | `cts_tree` |
| Memory BIST on the final netlist | passes | passes on RTL only (`+test=regs_bist`) | bench |

Open items are listed in `signoff/pending`, under the project's own keys while no whole sign-off run
exists, and below.

- After the clock tree, setup misses by 199 ps. The worst paths end at clock-gate enables, which
  take their clock ahead of the flops that launch into them by the delay of the gated branch. The
  P-vector row gates can take an enable from registered state, and the memory-write output, tag
  and bank gates need the same (`runs/cts_r1.rst`).
- The macros' write data pins miss both setup and hold, because the write arbiter's select reaches
  them through the write mux in the cycle of the write. A write register in the channel is the fix.
- Hold repair on the tree did not converge (21,025 endpoints to start, 35 ns of TNS left after
  about 20,000 moves), so no routed database exists yet.
- The clock tree misses its caps: the macro clock pins hung on register leaves arrive about 70 ps
  late, the registers spread over 140 ps, and the root buffer came out SLVT.
- M6 over the east column overflowed at the first global route, which confirms review finding R9.
  The route after the tree, with a tenth of M5 to M7 in reserve instead of a quarter, still had
  overflow after three rounds of congestion iterations and was stopped (`runs/grt_tree.rst`). The
  2,355 clock nets all carry the double-spacing rule.
- The grid misses its drop budget before placement. Denser M8 and M9 straps with M7 straps over
  the macros met every bar on a copy of the floorplan (`runs/grid_drop.rst`) and are the next grid.
- The protocol models arm a HIT in the resolve cycle and free an entry in the cycle of its last
  accepted write, one cycle earlier than the RTL in both cases, so those two timings are not
  model-checked (`doc/spec.rst`, section 10.3).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count. No test can catch it.
- The specification's insertion window of 250 ps to 350 ps at every corner cannot hold at FF as
  written (FF delays are about 0.6 of SS, and the tree's mean was 205.8 ps at FF against 329.6 ps
  at SS), so it should apply at the slow corner. It is printed and not judged.
- CI takes about 45 minutes (44 in a clean clone of commit d33fe67), mostly synthesis and global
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
| `make signoff` | Synthesis to GDS, the views, the whole `signoff run` and the project's own checks (hours; not yet completed) |

`build/` holds every generated file. Nothing generated by the flow is committed.
