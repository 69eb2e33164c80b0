.. ============================================================================
.. gap8.rst    Runs full9 and gap8, wider macro gaps for the crossing wires
.. ============================================================================

=====================================================
Runs full9 and gap8: crossing tracks over the columns
=====================================================

The global route of run ``hb2`` left 415 overflows after 30 rounds, 348 of them on M6 over the
east column. ``make column-crossings`` on its tree database counts the nets that have pins on both
sides of a column and places each at the height where its closest pair of pins meets. 2,950 nets
cross the east column and 1,823 the west one, with up to 436 in a band of 20 um. Over a macro only
M6 runs across (M1 to M4 are blocked by the macro, and M5 and M7 run north to south), and the 4 um
gaps left no room for cells or for more than about 125 tracks of M2 and M4 each. The column then
offers about 2,700 crossing tracks against about 2,950 nets.

The fix widens the gaps and keeps them free of cells, so that M2 and M4 cross the column there as
well. Two runs tried it from the synthesis of ``hb2`` (the same RTL and settings), each on four
threads.

- ``full9`` is ``make signoff`` in a clean clone of commit 2fe398c: gaps of 10 um with a keep-out,
  rows 5.2 um from the macro ends, and the east edge's middle level split by pin count. The first
  start, at commit b9253ad, stopped in detailed placement (DPL-0033), because the tapcell step put
  taps on the rows left in the gaps, inside their keep-outs. Rows that end more than half a gap from
  a macro's end (commit 69ed81c) cured that.
- ``gap8`` took gaps of 8 um and rows 4.2 um from the macro ends, with the east pins as before, in
  a copy of the checkout at commit b9253ad with the settings of commit 69ed81c and the gap and row
  halo given on make's command line. Commit 08d5cd9 makes those values the flow's own, so the flow
  of ``gap8`` is that of 08d5cd9.

.. image:: gap8_units_480.png
   :width: 300

Results
=======

The table sets both runs against ``hb2``. Timing is at SS with placement parasitics after
placement and the tree, clock figures come from ``scripts/check_clock_tree.py`` on the tree
database, and overflow from the router's reports.

======================================  ==================  ==================  ==================
Figure                                  ``hb2``             ``full9``           ``gap8``
======================================  ==================  ==================  ==================
Gap between macros, keep-out            4 um, halo only     10 um, whole gap    8 um, whole gap
Nets across the east and west columns   2,950 and 1,823     3,224 and 2,514     2,987 and 1,872
Setup WNS, endpoints after placement    -29.2 ps, 890       -30.9 ps, 1,159     -49.6 ps, 1,243
Setup WNS, endpoints after the tree     -56.3 ps, 2,821     -151.7 ps, 2,377    -75.4 ps, 3,291
Insertion max, mean, skew at SS         336.4, 300.9, 64.2  344.3, 308.1, 71.8  341.8, 305.6, 68.4
Insertion max, mean, skew at FF         229.7, 195.2, 54.3  242.6, 202.3, 68.0  240.2, 199.5, 62.9
Hold cells, share of instances          4,314, 4.8%         4,445, 4.8%         4,236, 4.7%
Overflow after 5 and 10 rounds          586, 186            1,016, 310          266, 42
Overflow after 15 and 20 rounds         61, 130             88, 131             10, 0
Overflow at the end of the route        415 after 30        stopped             0
Wirelength of the global route          1,610,167 um        ..                  1,611,816 um
======================================  ==================  ==================  ==================

The figures of ``hb2`` before its route are those of ``full8`` and ``hb1``, whose placement and
tree it took.

Cause and fix
=============

``gap8`` cleared every overflow by round 20, and its route took 38.6 minutes, with M6 at 50.2% and
M3 at 75.2% of their capacity. ``full9`` had more overflow than ``hb2`` after each of its first 20
rounds, both over the east column (x 60 to 70 um, y 100 to 160 um) and, new in that run, on the
vertical layers near the east edge at y 80 to 100 um, south of the control pins of the middle level.
It crossed more nets over both columns than ``hb2``, and its east pins of the middle level sat in
narrower groups. The two changes were not separated, because ``gap8`` had converged by then, and
``full9`` was stopped after 20 rounds to free the machine for the detailed route of ``gap8``. The
flow keeps the 8 um gaps and the earlier pin order (commit 08d5cd9).

The worst setup path after the tree of ``full9`` (-151.7 ps) runs from ``rsp0_data[418]`` through
three ``HB4xp67`` hold cells (459 ps at SS) into a response bank register whose clock arrives
64 ps before the mean. The hold repair had put two of the cells ahead of the port's input buffer,
for a bank register of another slot with a late clock, so the early register takes the same delay.

Timing on the global-route wires
================================

After the trim of the tree on the global-route wires and the bounded repair, ``gap8`` misses setup
by 294.9 ps at SS (TNS -305.0 ns, 3,311 of the 3,399 paths reported fail) and hold by 5.0 ps at SS
and 41.1 ps at FF. Wire delay makes up a large part of the worst paths: 487 ps on the worst, from
the intake's allocated entry to a P-vector row's clock gate. The clock sinks spread from 304.8 ps
to 453.3 ps before the trim, which took out 259 delay buffers and padded 177 early branches::

    [INFO FLW-0951] Clock sinks from 304.8 to 453.3 ps before the trim, 439.7 ps at the share
    [INFO FLW-0952] Clock trim: 259 delay buffers taken out of late branches
    [INFO FLW-0953] Clock trim: 177 early branches padded with 177 BUFx4_ASAP7_75t_L up to 399.5 ps

The worst path groups at global route are listed below (``timing_paths.py``)::

     slack    data lvl buf paths  start group -> end group
    -294.9  1048.5   3   5     1  u_intake.alloc_entry[*] -> u_snoop.g_row[*].u_row_gate.u_icg_channel
    -217.3  1078.1  13  13     8  u_match.hit_arm_row[*] -> u_vbuf.g_macro[*].u_sram.u_macro
    -211.0  1134.5  12  10    49  u_collect.fill_arm_row[*] -> u_collect.g_entry[*].added[*]
    -207.2  1129.8  13  10    16  u_match.hit_arm_row[*] -> u_collect.write_needed[*]
    -201.5  1077.9  18   3    52  u_snoop.next_valid[*] -> u_snoop.next_bits[*]
    -200.6  1107.0  12   7   605  u_snoop.next_bits[*] -> u_snoop.g_row[*].row[*]

The units do not keep to the plan's regions. On the placement of ``full9``, the tags (1,312
flip-flops) lie east of the columns, not west; the memory-write queue lies 1,290 flip-flops west
and 780 east; and the P-vector rows are spread over the west side (354), the channel (574) and the
east side (984). Paths between those units cross a column both ways, and the wire that they add
is the next cause to remove, by regions for the units.

Detailed route and sign-off
===========================

The detailed route of ``gap8`` ran without a pass limit on twelve threads and converged to no
violation in 16 iterations and 74 minutes, with a peak of 40.3 GB::

    violations after each iteration: 62318 19457 19256 1500 395 135 79 17 12 11 11 1 1 1 1 0
    Total wire length = 1425254 um.
    Total number of vias = 1472595.

Sign-off, the views and the own checks ran in a clean clone of commit 45a1330 (the flow of
08d5cd9) with the build folder of ``gap8`` moved in, by the commands of ``scripts/signoff.sh``
after its layout step. The sign-off took 47 minutes and ended in SIGNOFF FAIL::

    SIGNOFF FAIL nsanje_bie (not signed off): 18 passed; failed: rtl, grid, routing, power, drc,
    lvs; open: ir, slack, clocks, electrical

Routing, DRC, LVS and the netlist against the RTL failed only because their pending rows had nothing
left to hold, which is the first time that all four pass. The other results are listed below.

===============================  ==========================================================
Check                            Result of ``gap8``
===============================  ==========================================================
Setup, SS, TT, FF                -392.6 ps (4,174 endpoints), -210.6 ps (203), -128.6 ps (2)
Hold, SS, TT, FF                 -4.4 ps (3), -19.2 ps (11), -41.5 ps (62)
Output setup                     -241.3 ps on 8 ``mw_data`` outputs
Clock                            mean arrival 345.9 ps at SS, skew 118.5 ps, port registers
                                 up to 51.9 ps from the mean (12 over 50 ps), clock-pin slew
                                 160.7 ps at TT (311 pins over 60 ps)
Slew and capacitance             1,590 pins over at SS (worst 1.728 ns), 4 over capacitance
Grid                             354 supply pins of the 177 clock-trim pads on no net
Power and drop                   not run: the command rejects the locked macro power of 0.0
Gate-level bench                 24 of 24 runs, ``+test=regs_bist`` among them
Coverage, mutants                100% and 100%, 29 of 30 and 20 of 20
Planted BIST fault               caught
Cells, area, utilization         91,114 placed, 14,510 um2, 61.8%
===============================  ==========================================================

The own checks gave an SLVT share of 14.9%, a passing shift through all 16 chains (983 and 984
flops) and a four-state check with no unknown control output. The clock check on the extracted
layout gave 429.9 ps of insertion and 140.9 ps of skew at SS, 288.6 ps and 101.0 ps at FF, with
P-vector row registers at both ends, and the power ratio 1.23 (47.175 mW over 38.310 mW). The
floorplan check failed on utilization (61.8% against at most 60%) and, before commit 30735c8, on
the scan chains, whose tracer did not follow the HB delay cells of the hold repair. The views were
built and checked in 20 minutes; the port check of the models failed, with clock-to-output up to
25.6 ps (SS) and 30.7 ps (FF) short on 45 and 55 outputs.

The memory BIST ran on the final netlist in four draws (three random starts and all ones) of
``+test=regs_bist``, each of which requires ``BIST_RESULT`` to read 0001_0000 (DONE and no FAIL
bit) after an idle run and after a run under traffic::

    REPORT BIST idle: DONE seen 538 cycles after the START write (register polling resolution)
    REPORT BIST under traffic: DONE seen 540 cycles after the START write (register polling resolution)
    BENCH PASS

The grid miss comes from ``global_connect``, which skips instances marked do-not-touch
(ODB-0383). The repair after global route now connects the pads before holding them (commit
350a181).

ECO round
=========

``make eco`` ran once on the final database of ``gap8`` with sign-off's SS and FF parasitics, the
first round on the block itself (run ``gap8e``). Its repair, timed on those parasitics before any
reroute, gave::

    [INFO FLW-0965] signoff   slow  setup WNS   -392.6 ps  TNS  -572322.7 ps   hold WNS     -4.4 ps
    [INFO FLW-0965] signoff   fast  setup WNS   -128.6 ps  TNS     -179.1 ps   hold WNS    -41.5 ps
    [INFO FLW-0965] repaired  slow  setup WNS   -187.1 ps  TNS  -348567.4 ps   hold WNS     18.9 ps
    [INFO FLW-0965] repaired  fast  setup WNS    112.0 ps  TNS        0.0 ps   hold WNS     10.0 ps
    [INFO FLW-0966] Cells added 1217, resized 1630, moved 0, reconnected 1554, removed 0.
    [INFO FLW-0967] Nets rerouted: 5608

The cells added are 653 buffers of the slew and capacitance repair, 51 of the setup repair and 509
hold buffers. The first try stopped in its detailed route on DRT-1231 (no access point on the D pin
of ``u_match.g_tag[20].address[19]``), whose message names a pin and no net, so the round destroyed
every signal wire and began to route the whole block again. It was stopped, and commit c747d19 frees
the nets of that pin's instance instead. The second try destroyed 5 nets after the same message and
went on routing. The router took up every net of the block again rather than the 5,608 touched
ones: its first pass left 87,000 violations and its second 33,321, against 62,318 and 19,457 in the
route of ``gap8`` itself, at about 15 minutes and 41 GB a pass on eight threads. The round was
stopped after those two passes, before it converged, so it has no database, no GDS and no slack on
its new wires. A round that keeps the untouched wires (the held-net method of 'signoff help
closing', or a pass limit with an ECO of its own) is still to be written.

Not checked
===========

The crossing counts place each net at one height and do not route it. Whether the 10 um gaps
alone would converge with the earlier pin order was not run. The flow of ``gap8`` did not run from a
clean checkout: its synthesized netlist was copied from ``hb2`` and its gap and row halo were given
on make's command line, with the values that commit 08d5cd9 then made the flow's own. The drop at
the virus power and sign-off's power were not measured. The ECO round's database was not finished,
so none of its repairs has been judged by sign-off.
