# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/m2_units.png" width="240" alt="Routed block with its units coloured, run m2">

The final database of run `m2` (137.8 um by 207.4 um), drawn by `make picture`: cells coloured by
unit, the nine macros in two facing columns west of the middle with 8 um gaps between them and the
channel between the columns (dashed), and the clock trunk along the south edge with its branches.
The routed layout with its supply straps is `runs/m2.png`.

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
the integration notes are in `doc/integration.rst`, and the findings of the design reviews with
their covering tests are in `doc/design_review.rst`. The protocol model results are in
`model/murphi/findings.rst`.

## Status

The block is **not signed off**. Run `m2` (`runs/m2.rst`) is the first routed layout of the
present RTL and its `make signoff` (flow of commit 0cfc228, in a clone of the repository); its
sign-off verdict is FAIL. Sign-off's comparison of the final netlist with the RTL (`rtl`) fails
on `m2` because the netlist named the flip-flops of unpacked register arrays after the bits of one
flattened vector, so that 594 of the RTL's registers found no partner; since commit a21324a
the flow gives them their element names, but no layout of that flow has been signed off yet. Setup, hold, slew and the clock tree miss their targets; power, drop and DRC pass.

Commit 6d160be mends three faults of the RTL. A one-cycle core reset left the snoop issuer's
`nonempty` vector holding the entries allocated before the reset, so stale pairs were snooped
against new victims. A stray DIRTY response took a turn of the write port from the other channel.
A counter read or a BIST result taken across a short core reset could be captured while the core
side loaded it again. The bench tests each case (runs `core_reset` and `review`), and each test
fails on the RTL of commit c94f0ce and passes now. `make rtl-equivalence` proves the present RTL
against the RTL of commit 99da787 with the same mends applied to it, at 32 and at 64 entries.

The first layout of the mended RTL, run `m1` (`runs/m1.rst`), overflowed at global route (2,580
overflows). Its netlist mapped the set terms of the 2,048 P bits to 1,897 AO222x2 with more OR2
and inverters (29 AO222x2 before the mends). Since commit 0cfc228 the flow leaves AO222x2 out of
mapping: the netlist has 72,610 cells and `m2` routed with no overflow and no router violation.

The sign-off feed points are the requirements' 50 um bump array, shared by VDD and VSS as a
checkerboard with a VSS bump at the core centre. On it sign-off's drop check gives 2.16% on VDD
and 2.06% on VSS at the power of the virus run (93.98 mW at TT), under the 2.4% bar (`m2`); the
grid-only run gave 2.24% and 2.14% (`runs/grid_drop5.rst`).

`make signoff` runs one `make eco` round on the routed layout and signs off its result (variant
`eco`), with the views and the own checks beside the sign-off run; `SIGNOFF_ECO=0` signs off the
routed layout without the round, as in run `m2`. The round on `m2` (run `m2e`, `runs/m2e.rst`)
repaired setup at SS to -177.2 ps and met hold on sign-off's parasitics, but its 5,717 delay cells
at the macros' write-data pins left the route congested, and the route was stopped at 99,400
violations after three iterations. So `m2` is still the layout of record, and `make signoff` of
the present commit does not yet end in a routed round.

Run `m3c` (`runs/m3.rst`) is `make layout` of commit a21324a, with the flip-flops renamed after
placement, the leaf buffers moved and the macro clock lead; its placement equals `m2`'s. It routed
with no overflow and no router violation, and sign-off's `rtl` and `equiv` checks, run alone on its
final database, passed every item. Before any repair round the flow's own report on its final
database gives setup at SS of -329.9 ps and hold at FF of -57.3 ps. Its `make signoff`, with the
repair round, has not run, so none of its figures below are sign-off's, and `m2` stays the layout
of record.

The figures below come from run `m2` unless another run is named. Bench, coverage and mutant
figures are those of the present RTL and bench, from the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 | -269.6 ps (sign-off, extracted), 3,597 endpoints, TNS -256 ns; -36.0 ps at TT on 39 endpoints; met at FF; output setup -26.6 ps on one `snp1_addr` output | `m2` |
| Hold at FF | slack at least 0 | -38.9 ps, 736 endpoints (memory-write slot words into the macro write data); -31.0 ps at TT, -28.1 ps at SS (scan inputs) | `m2` |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | 455.3 ps and 161.4 ps at SS, 318.4 ps and 126.5 ps at FF (own check, extracted) | `m2` |
| Clock-pin slew at TT, port registers | at most 60 ps, within 50 ps of the mean | 342.3 ps (133 pins over); 28 port registers up to 71.8 ps from the mean at SS | `m2` |
| Global-route overflow | none | 0 (1,608,792 um of wire); 2,580 in `m1` before AO222x2 was left out | `m2` |
| Detailed route | no violation, no open or short | 0 router violations, no open or short, LVS clean | `m2` |
| DRC | no class beyond a stock block's | passes (0 markers beyond a stock block's, in 59 windows) | `m2` |
| Netlist against the RTL | proved equal | fails: 4 registers and 6 outputs differ, 7,516 registers unmatched (594 RTL registers of unpacked arrays without a partner, named after a flattened vector in the netlist); the same check passed on `m2`'s final database once its 905 array flip-flops took their element names, as the flow gives them since commit a21324a (`runs/rtl_names.rst`); on the final database of `m3c`, a layout of that flow not yet through `make signoff`, the check alone passed every item (`runs/m3.rst`) | `m2`; `m3c` |
| RTL against the RTL of 99da787 | proved equal | passes at 32 and at 64 entries (`make rtl-equivalence`), the reference with the same mends | commit 1387bd3 |
| Supply grid | every supply pin on its net | passes | `m2` |
| Slew and capacitance | within the library limits | 1,062 pins over the slew limit at SS (worst 665.8 ps), 155 at TT, 147 at FF, none over capacitance | `m2` |
| Static IR drop | at most 3% at 1.25 times virus power, bumps on a 50 um pitch | 2.16% on VDD (macro 1), 2.06% on VSS (macro 4) at the virus power, against 2.4% (sign-off, shared 50 um array) | `m2` |
| Virus to workload standard-cell power | at least 1.3 | 1.23 (47.652 mW over 38.652 mW at TT, extracted) | `m2` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 72,610 (73,502 in `m1`, 71,410 in `n1`) | `m2` |
| Outline | 28,000 to 28,600 um2, height over width 1.45 to 1.55 | 28,576 um2 (137.8 um by 207.4 um), 1.505, frozen with the RTL | `m2` |
| Utilization | 52% at floorplan, at most 60% after placement | 62.0% on the final database | `m2` |
| SLVT share | at most 25% of cells | 14.0% (own check) | `m2` |
| Signal layers | M1 to M7 | M2 to M7 for signals, M8 and M9 supplies only | `m2` |
| Scan | full scan, 16 chains within one flop | 16 chains of 986 and 987 flops (15,778); shift passes through all 16 | `m2` |
| Coverage | 90% of lines and branches | 100% of lines and branches | CI, commit 0cfc228; `m2` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | CI, commit 0cfc228; `m2` |
| Bench on the netlist | passes | 24 of 24 runs on the final netlist | `m2` |
| No control output unknown after reset | passes (Icarus, four-state) | passes (0 unknown samples) | `m2` |
| Timing views against the block | within 5 ps at SS and FF | every figure within 5 ps (`make check-liberty-ports`) | `m2` |

Open items are listed in `signoff/pending` and below.

- Sign-off's comparison of the final netlist with the RTL fails on `m2`. The flow reads the RTL
  with `--no-implicit-memories`, so each unpacked register array became one vector and its
  flip-flops took that vector's bit names (`u_collect.count[100]`), while sign-off reads the arrays
  as memories, whose flip-flops are element bits (`u_collect.count[17][2]`); 594 of the RTL's
  registers then had no partner, and what they feed was left unproved or compared from unequal
  states. The netlist is not at fault: with the 905 flip-flops of the 25 arrays renamed on `m2`'s
  final database, the check passed all its items (`runs/rtl_names.rst`). Since commit a21324a
  synthesis lists the element names and writes the named netlist that sign-off reads as the
  synthesized one (`1_2_yosys_named.v`), and the tree stage renames the flip-flops in the database
  after placement, since the placer's result depends on instance names (`runs/m3.rst`). The check
  passes only once a layout of that flow is signed off.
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

- Setup misses by 269.6 ps at SS in `m2` (-216.2 ps in `n1`), the worst path from the collector's
  fill arm row register to an entry's `added` count. The units do not keep to the plan's regions:
  the P-vector rows of the snoop issuer spread over the west side, the channel and the east side
  (`runs/m2_units.png`). Fence regions for the registers alone stopped global placement (GPL-0301).
  No `make eco` round has run on `m2`; on `n1` the round of `n1e` repaired setup to -115.2 ps on
  `n1`'s wires, but the route from the guides gave it back (-219.7 ps).
- The clock tree meets its caps on placement parasitics but not on the extracted layout (455.3 ps
  and 161.4 ps at SS in `m2`). The departure is already in the global route (run `clk1`, on `c12`);
  a double-width rule on the trunk and root nets and the trim after the repair (run `clk2`) went
  only from 435.3/172.1 ps to 416.0/160.2 ps, so neither change is in the flow.
- Hold misses by 38.9 ps at FF on 736 endpoints in `m2`. Every port register needs 30 to 60 ps of
  hold delay at FF, and a delay cell put ahead of an input's buffer for one late register also
  delays its early neighbours, which then miss setup (`runs/gap8.rst`). The tree stage adds about
  4,700 delay cells (4,850 in `m2`, 4,662 for the RTL before the mends; the 594 quoted for `n1` was
  RSZ's summary line, which counts only part of them, `runs/m2e.rst`).
- 1,062 pins miss the slew limit at SS in `m2`.
- The `make eco` round cannot route its hold repair on `m2` (run `m2e`): the macros' write-data,
  address and enable pins all lie on their west edges, and about 5,700 delay cells in front of
  them congest the route. In `m2` the balance padded the macro branches so that the macros were
  the latest sinks after the route (455.3 ps at SS), 140 ps after the write-data registers. Since
  commit 2119bbb the macro branches are balanced 35 ps ahead of the registers' target
  (`BIE_MACRO_EARLY`), at the cost of as much setup on the write data; no repair round has yet run
  on a layout with that lead.
- The worst clock-pin slew of `m2` (342.3 ps at TT) is on leaf nets whose buffer the tree builder
  left up to 93 um from its registers (56 nets, 557 registers over 30 um). Since commit d1612aa the
  tree stage moves such buffers to their registers (`BIE_LEAF_DISTANCE`); on `m2`'s placement that
  cut the clock pins over 60 ps at the tree stage from 66 to 18, for 3.2 ps of setup and 9 ns of
  TNS there (run `m2_ct1`). No sign-off has yet measured it on a routed layout.
- The virus-to-workload ratio of standard-cell power is 1.23 in `m2` against at least 1.3. The
  response slot bank gates are open in every cycle of both power windows (finding T1 of the
  Nsanje-BIE Design Review). `make power-breakdown` puts gating them and the intake slots on
  transfers from the ports at about 1.30, but that needs input ports on the gate enables, which
  finding T2 and section 8.5 of the specification forbid; the best change found within the rule
  gives about 1.24 (`runs/c12_power.rst`). The fix waits on a decision on that port exception.
- Utilization is 62.0% on the final database of `m2`, against at most 60%.
- The V1.S.2 marker of `n1` is gone in `m2`, whose layout is new; `make eco`'s move of a cell under
  such a marker (commit f8afa3b) has never been judged by a routed round.
- The timing model carries only the latest arrival of each output, so hold at the top is optimistic
  (Nsanje-BIE Integration Notes, sections 1.2 and 11).
- The equivalence proof of `make rtl-equivalence` steps both clocks together, models the clock
  gates as register enables and the macros as free read data, leaves out the RTL's assertions, and
  assumes the relations between the changed registers in its first state (the Nsanje-BIE
  Specification, section 10.5). CI proves the built size of 32 entries, and
  `make rtl-equivalence EQUIVALENCE_ENTRIES=64` proves the largest legal size in 10.5 minutes
  (finding E2 of the fifth review, now held).
- The grid-only drop run on the shared 50 um array (`grid_drop5`: 2.24% on VDD, 2.14% on VSS)
  is over the own bar of 1.6% at the macro pins (finding G1 of the fourth review), and VDD over the
  own 2.2% for the whole grid, so `make grid-drop` fails, although sign-off's drop on the routed
  layout meets 2.4% (`m2`). With every M9 node held at the supply the worst macro pin still drops
  1.38%, so no change of the M8 and M9 straps alone meets the 1.6% bar.
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count before anything reads it. No test can catch it.
- The bench's stage-arm sweep and held-FILLPEND rounds steer through the present issue order and
  pair sharing, which the specification leaves free, and the intake-guard phase breaks the LLC rule
  of interface section 8.1 on purpose, since no legal sequence reaches the guard.
- Run `m2` took 3 hours 9 minutes from synthesis to the final database (detailed route 69 minutes
  on 12 threads), with placement trials and CI beside it for part of that, and its sign-off 59
  minutes. CI (12 steps) passed in 28 minutes in a clean clone of commit a21324a with an empty
  HOME, against an aim of 20. The later commits change records, the README and the pending rows
  only. Run `m3c` took 27 minutes for the tree stage, 32 for global route and 102 for detailed
  route on 12 threads, with other runs and CI beside it.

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
| `make signoff` | `make layout`, then the whole `signoff run` of the routed layout with `--record`, with the views and their port check, the floorplan check and the project's own checks running beside it. Unless `SIGNOFF_ECO=0`, sign-off's extraction and DRC of the layout (`signoff run --only parasitics,drc`, in `build/signoff_base`) and one `make eco` round on them come first, with the failed DRC rules given by `scripts/drc_rules.py`, and variant `eco` is signed off; the round is skipped when its inputs (the routed database, the ECO scripts and the flow settings) are unchanged since the last one. Run `n1` took 3 hours 52 minutes to GDS, 36 minutes of views and more than 100 of sign-off, with other work on the machine |
| `make eco` | One repair round on the routed database of variant `ECO_BASE` (default `base`), timed with the parasitics that sign-off extracted from it (`ECO_SPEF`, default `build/signoff/nsanje_bie/parasitics`). The round stops if a corner's file is missing or older than the database. Slew, setup and hold are repaired with the flow's margins and cells that kept their master stay where they are. The nets at sign-off's DRC markers of the rules in `ECO_DRC_RULES` (from the file `ECO_DRC`) are routed again too; a listed rule without a marker, or a marker without a net, stops the round. The detailed route then runs in a session of its own, over every signal net from the guides (`ECO_REROUTE = all`, the default) or only over the nets whose pins changed or moved (`touched`, which stopped at 9,258 violations in run `n1e`); after a third stop on a pin without access (DRT-1231) it falls back to every net. The result is the database of its own variant `ECO_VARIANT` (default `eco`), taken through the final report and GDS. Its logs (`6_eco.log`, `6_eco_route.log`) give the cells added and resized, the nets rerouted, the detailed-route violations and the slack before repair, after repair and on the new wires |

`build/` holds every generated file. Nothing generated by the flow is committed.
