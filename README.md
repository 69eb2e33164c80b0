# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/n1_units.png" width="240" alt="Routed block with its units coloured, run n1">

The final database of run `n1` (137.8 um by 207.4 um), drawn by `make picture`: cells coloured by
unit, the nine macros in two facing columns west of the middle with 8 um gaps between them and the
channel between the columns (dashed), and the clock trunk along the south edge with its branches.
The routed layout with its supply straps is `runs/n1.png`.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
the integration notes are in `doc/integration.rst`, and the findings of the design reviews with
their covering tests are in `doc/design_review.rst`. The protocol model results are in
`model/murphi/findings.rst`.

## Status

The block is **not signed off**, and the present RTL has no routed layout.

Commit 6d160be mends three faults of the RTL. A one-cycle core reset left the snoop issuer's
`nonempty` vector holding the entries allocated before the reset, so stale pairs were snooped
against new victims. A stray DIRTY response took a turn of the write port from the other channel.
A counter read or a BIST result taken across a short core reset could be captured while the core
side loaded it again. The bench tests each case (runs `core_reset` and `review`), and each test
fails on the RTL of commit c94f0ce and passes now. `make rtl-equivalence` proves the present RTL
against the RTL of commit 99da787 with the same mends applied to it, at 32 and at 64 entries.

The sign-off feed points are now the requirements' 50 um bump array, shared by VDD and VSS as a
checkerboard with a VSS bump at the core centre. On it the grid-only drop run gives 2.24% on VDD
and 2.14% on VSS at the virus power (`runs/grid_drop5.rst`), under the 2.4% bar. The locked limits
no longer set a macro power, so sign-off's `power` and `ir` checks can run, but they need a routed
layout of the present RTL.

Run `m1` (`runs/m1.rst`), the first layout of the mended RTL (`make layout` in a clean clone of
commit b9fadec), was stopped at global route: synthesis gave 2,092 more cells than before the
mends (synthesis noise, not one mend), and the route ended with 2,580 overflows and 20% more wire
than `n1`. A control run of the RTL before the mends on the same machine repeated `n1`'s stages
exactly (0 overflows and the same 1,563,722 um of wire), and a placement density of 0.55 or one
site of padding in global placement did not help. Without timing-driven global placement the mended
netlist routed with no overflow, but its setup after the tree fell to -486.7 ps, so the congestion
comes from the timing-driven placement of the new netlist.

The newest routed run is still `n1` (`runs/n1.rst`, `make signoff` in a clean clone of commit
13a773c, the RTL of commit 2fbea65 before the mends), with its `make eco` round `n1e`
(`runs/n1e.rst`). Their figures below describe that RTL, not the present one. `n1`'s sign-off
failed on one DRC marker (V1.S.2) and left power, ir, slack and electrical open, and was stopped
before the clock, constraint and fault checks reported. The round of `n1e` took hold at FF from
-70.2 ps on 901 endpoints to -18.8 ps on 15 and slew pins at SS from 1,242 to 119, but setup at SS
stayed at -219.7 ps, because its gain (-115.2 ps on `n1`'s wires) was lost when every net was
routed again. Run `rel1` (`runs/rel1.rst`), `make signoff` of commit 1c01e93 with the round,
reproduced `n1`'s layout exactly and was stopped in its round when the machine ended its runs, so it has no
results beyond that. `make signoff` now signs off the routed layout without the round unless
`SIGNOFF_ECO=1`, and runs the views and the own checks beside the sign-off run.

The figures below come from run `n1` unless another run is named. Bench, coverage and mutant
figures are those of the present RTL and bench, from the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -219.7 ps (sign-off, extracted), 3,286 endpoints, TNS -212 ns; -2.5 ps at TT on one endpoint; output setup met (-216.2 ps and -111.2 ps on 7 `mw_data` outputs in `n1`) | `n1e` |
| Hold at FF | slack at least 0 | -18.8 ps, 15 endpoints (memory-write slot words into the output stage), -8.4 ps on 2 in shift; met at TT and SS (-70.2 ps on 901 in `n1`) | `n1e` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 436.8 ps and 164.2 ps at SS, 311.5 ps and 138.4 ps at FF (own check, extracted) | `n1` |
| Clock-pin slew at TT, port registers | at most 60 ps, within 50 ps of the mean | 160.7 ps (311 pins over), 13 port registers up to 53.4 ps from the mean at SS; not yet reported for `n1` | `c12` |
| Global-route overflow | none | 0 in `n1`; 2,580 for the present RTL, whose layout was stopped there | `n1`, `m1` |
| Detailed route | no violation, no open or short | 0 router violations after 20 iterations, no open or short, LVS clean | `n1` |
| DRC | no class beyond a stock block's | one marker beyond a stock block's: V1.S.2 (via corner spacing) at (127.01, 84.95) um, in 59 windows, in `n1` and again after the round | `n1e` |
| Netlist against the RTL | proved equal | passes | `n1` |
| RTL against the RTL of 99da787 | proved equal | passes at 32 and at 64 entries (`make rtl-equivalence`), the reference with the same mends | commit 1387bd3 |
| Supply grid | every supply pin on its net | passes | `n1` |
| Slew and capacitance | within the library limits | 119 pins over the slew limit at SS (worst 364.4 ps), 26 at TT, 32 at FF, none over capacitance (1,242 and 3 in `n1`) | `n1e` |
| Static IR drop | at most 3% at 1.25 times virus power, bumps on a 50 um pitch | not yet run by sign-off (no routed layout of the present RTL); grid only 2.24% on VDD, 2.14% on VSS against 2.4%, on the shared 50 um array | `grid_drop5` |
| Virus to workload standard-cell power | at least 1.3 | 1.24 (45.675 mW over 36.765 mW at TT, extracted) | `n1` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 73,502 for the present RTL (71,410 in `n1`) | `m1` |
| Outline | 28,000 to 28,600 um2, height over width 1.45 to 1.55 | 28,576 um2 (137.8 um by 207.4 um), 1.505, frozen with the RTL | `n1` |
| Utilization | 52% at floorplan, at most 60% after placement | 62.8% on the final database after the round (61.6% in `n1`) | `n1e` |
| SLVT share | at most 25% of cells | 13.4% (own check) | `n1` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `n1` |
| Scan | full scan, 16 chains within one flop | 16 chains of 986 and 987 flops (15,778), one lock-up latch; shift passes through all 16 | `n1` |
| Coverage | 90% of lines and branches | 100% of 884 lines and 325 branches (one exclusion of 2 points, with its reason) | CI, commit c414355 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | CI, commit c414355 |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist, the memory BIST among them | `n1` |
| No control output unknown after reset | passes (Icarus, four-state) | passes (0 unknown samples) | `n1` |
| Timing views against the block | within 5 ps at SS and FF | within 0.3 ps at SS and 0.2 ps at FF (`make check-liberty-ports`) | `n1` |

Open items are listed in `signoff/pending` and below.

- The present RTL has no routed layout. Run `m1` stopped at global route with 2,580 overflows
  (`runs/m1.rst`), so its views, sign-off, power, drop and timing figures do not exist, and every
  layout figure in the table is of the RTL before the mends. The mended netlist maps the wide
  selects differently (2,092 more cells, less than 1% more area), its placement needs 20% more
  global-route wire, and two placement settings did not bring the overflow down; the routability of
  that netlist is open.
- Found by the bench and not mended: after a core reset too short to show in STATUS.CORE_UP during a
  BIST run, with the request still up, `vic_ready` is high for the one cycle R+1 before the
  controller closes intake again, although the Nsanje-BIE Interface, section 4.1, wants no BIST
  request seen. The reset clears `intake_hold` in `bie_mbist`. No victim was offered in that cycle,
  so its handling is not tested.
- The crossing tests of `core_reset` fail only through the RTL's assertions on the counter and BIST
  acknowledges, so the gate-level runs, which have no assertions, cannot catch that fault. The BIST
  runs of that sweep never see a FAIL bit, so a mixed capture of FAIL could not show.
- The end-of-march withdrawals of `regs_bist` all abort (its report gives no first DONE), so the
  case of a request falling just after the march is not reached there.

- Setup misses by 216.2 ps at SS. The worst path runs from the HIT entry register to the write data
  of macro 3, launched from an east register leaf at 427.6 ps while the macro's clock arrives at
  327.7 ps, so 100 ps of clock skew stand against it, with 1,043 ps of data path through a 57-load
  buffer. The units do not keep to the plan's regions: the P-vector rows of the snoop issuer spread
  over the west side, the channel and the east side (`runs/n1_units.png`). Fence regions for the
  registers alone stopped global placement (GPL-0301). The `make eco` round of `n1e` repaired setup
  to -115.2 ps on `n1`'s wires, but the route from the guides gave it back (-219.7 ps), as in `gap8e2`;
  a route that keeps the untouched wires stopped at 9,258 violations. Further RTL for the
  groups of run `r1` takes setup without wires to +31.3 ps, but ended the tree's repair at about the
  same figure as `r1` on its one placement, so it is not in the RTL.
- The clock tree meets its caps on placement parasitics but not on the extracted layout (436.8 ps
  and 164.2 ps at SS). The departure is already in the global route: the east trunk, 38 bent gate
  nets and long channel leaves on M2 and M3 (run `clk1`). A double-width rule on the trunk and root
  nets took `r1`'s tree at global route from 385.3/105.3 ps to 360.0/99.7 ps on its own, but the
  whole global-route stage with that rule and the trim after the repair (run `clk2`) went only from
  435.3/172.1 ps to 416.0/160.2 ps, with setup at SS 23.5 ps worse and one overflowed gcell, so
  neither change is in the flow.
- Hold missed by 70.2 ps at FF after routing in `n1`, on 901 endpoints. Every port register needs 30 to 60
  ps of hold delay at FF, and a delay cell put ahead of an input's buffer for one late register
  also delays its early neighbours, which then miss setup (`runs/gap8.rst`). After the round of
  `n1e`, 15 endpoints at FF still miss by up to 18.8 ps, where a delay cell would break setup at SS.
- 119 pins miss the slew limit at SS after the round of `n1e` (1,242 in `n1`), most of them scan and
  data inputs on nets that the route from the guides laid long again.
- The V1.S.2 marker at (127.01, 84.95) um came back after every net was routed again in `n1e`, and
  again in `rel1`, on the clock pin of a bank clock gate one site off the same pin of the gate in
  the next row. `make eco` moves the cell under such a marker two to six sites along its row before
  its route (commit f8afa3b, last run in `rel1`'s round at commit f872069, which did not finish); no
  routed round has judged that, and `make signoff` runs the round only with `SIGNOFF_ECO=1`.
- Sign-off's `power` and `ir` checks have not run on any layout: on the RTL before the mends they
  stopped on the old locked limit `macro_mw.fakeregfile_64x64 = 0.0`, which the limits no longer
  set, and the present RTL has no routed layout. No IR map of sign-off exists.
- The virus-to-workload ratio of standard-cell power is 1.24 against at least 1.3. The response slot
  bank gates are open in every cycle of both power windows (finding T1 of the Nsanje-BIE Design
  Review). `make power-breakdown` puts gating them and the intake slots on transfers from the ports
  at about 1.30, but that needs input ports on the gate enables, which finding T2 and section 8.5 of
  the specification forbid; the best change found within the rule gives about 1.24
  (`runs/c12_power.rst`). The fix waits on a decision on that port exception.
- Utilization is 62.8% on the final database of `n1e` (61.6% before the round), against at most 60%.
- The timing model carries only the latest arrival of each output, so hold at the top is optimistic
  (Nsanje-BIE Integration Notes, sections 1.2 and 11).
- The equivalence proof of `make rtl-equivalence` steps both clocks together, models the clock
  gates as register enables and the macros as free read data, leaves out the RTL's assertions, and
  assumes the relations between the changed registers in its first state (the Nsanje-BIE
  Specification, section 10.5). CI proves the built size of 32 entries, and
  `make rtl-equivalence EQUIVALENCE_ENTRIES=64` proves the largest legal size in 10.5 minutes
  (finding E2 of the fifth review, now held).
- On the shared 50 um bump array the grid-only drop is 2.24% on VDD and 2.14% on VSS
  (`grid_drop5`), under 2.4%, but over the own bar of 1.6% at the macro pins (finding G1 of the
  fourth review), and VDD over the own 2.2% for the whole grid, so `make grid-drop` fails. With
  every M9 node held at the supply the worst macro pin still drops 1.38%, so no change of the M8
  and M9 straps alone meets the 1.6% bar.
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- The bench's stage-arm sweep and held-FILLPEND rounds steer through the present issue order and
  pair sharing, which the specification leaves free, and the intake-guard phase breaks the LLC rule
  of interface section 8.1 on purpose, since no legal sequence reaches the guard.
- Run `n1` took 3 hours 52 minutes to GDS with other work on the machine (tree 38 minutes, global
  route and repair 56, detailed route 107 at 39.7 GB on 12 threads), 36 minutes for the views and
  more than 100 for its sign-off, which did not end. CI (12 steps) passed in 28.3 minutes in a
  clean clone of commit c414355 with an empty HOME, with placement trials beside it, against an aim
  of 20. The later commits change records, the README and the pending rows only.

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
| `make rtl-equivalence` | Unbounded proof that `rtl/` behaves as the RTL of commit 99da787, with the later mends of `tests/cases/equivalence_reference_mends.patch`, at every port and at the macros, at `EQUIVALENCE_ENTRIES` entries (32, about 3 minutes; 64 takes about 11); `make rtl-equivalence-bad` must see it fail on a changed RTL, in CI at 32 |
| `make grid-drop` | Static drop of the floorplan's grid from the bumps (`GRID_DROP_ARRANGEMENT`: `alternating`, the shared 50 um array, by default, or `split`), with each macro at its Liberty power and the cells' virus power spread over the rows, against the own bars of 1.6% at the macro pins and 2.2% over the grid |
| `make synth-timing` | Setup at SS without wires on the netlist of `make synth` (`FLOW_VARIANT`), with its worst paths |
| `make synth`, `make floorplan`, `make place` | The flow stages, with databases under `build/flow` |
| `make cts`, `make grt`, `make route`, `make finish` | The later stages, to GDS; `make congestion` maps the global route over the columns, and `make route-violations` the detailed route's violations by place and cause |
| `make column-crossings` | Nets crossing each macro column by height, on the placed pins of a stage (`FLOW_STAGE`) |
| `make picture` | The placed view of a stage (`PICTURE_STAGE`, default `4_cts`) at 240 and 480 px, with units coloured, macros, channel and clock trunk |
| `make views` | The hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) under `build/views`, from the final database, with their check |
| `make power-breakdown` | Standard-cell power of both power windows by unit and clock gate, from the final database and the activity that `make check-power-ratio` left (`CHECKS_OUT`) |
| `make check-liberty-ports` | Compares the SS and FF timing models' port arcs with the block's own timing at the ports, within 5 ps |
| `make layout` | Synthesis to GDS: the stages up to global route on four threads, detailed route and finish on twelve |
| `make signoff` | `make layout`, then the whole `signoff run` of the routed layout with `--record`, with the views and their port check, the floorplan check and the project's own checks running beside it. With `SIGNOFF_ECO=1` sign-off's extraction and DRC of the layout (`signoff run --only parasitics,drc`, in `build/signoff_base`) and one `make eco` round on them come first, with the failed DRC rules given by `scripts/drc_rules.py`, and variant `eco` is signed off; the round is skipped when its inputs (the routed database, the ECO scripts and the flow settings) are unchanged since the last one. Run `n1` took 3 hours 52 minutes to GDS, 36 minutes of views and more than 100 of sign-off, with other work on the machine |
| `make eco` | One repair round on the routed database of variant `ECO_BASE` (default `base`), timed with the parasitics that sign-off extracted from it (`ECO_SPEF`, default `build/signoff/nsanje_bie/parasitics`). The round stops if a corner's file is missing or older than the database. Slew, setup and hold are repaired with the flow's margins and cells that kept their master stay where they are. The nets at sign-off's DRC markers of the rules in `ECO_DRC_RULES` (from the file `ECO_DRC`) are routed again too; a listed rule without a marker, or a marker without a net, stops the round. The detailed route then runs in a session of its own, over every signal net from the guides (`ECO_REROUTE = all`, the default) or only over the nets whose pins changed or moved (`touched`, which stopped at 9,258 violations in run `n1e`); after a third stop on a pin without access (DRT-1231) it falls back to every net. The result is the database of its own variant `ECO_VARIANT` (default `eco`), taken through the final report and GDS. Its logs (`6_eco.log`, `6_eco_route.log`) give the cells added and resized, the nets rerouted, the detailed-route violations and the slack before repair, after repair and on the new wires |

`build/` holds every generated file. Nothing generated by the flow is committed.
