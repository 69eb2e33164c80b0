.. ============================================================================
.. nim2.rst    Register arrays as flip-flops, channel counted in the split
.. ============================================================================

=============================================================
Run nim2: register arrays as flip-flops, channel in the split
=============================================================

Sign-off's check of the netlist against the RTL failed in run ``full4`` because synthesis packed
register arrays into memories under new names. With ``--no-implicit-memories`` the check passed, but
the floorplan check's side balance then failed at global placement. Run ``nim`` is that synthesis on
the flow of commit 83456be, and run ``nim2`` is the same netlist with the channel split of
``flow/scripts/macros.tcl`` changed. Both ran ``make ci-place`` on four threads in a clean clone of
83456be. The packed netlist of the same commit, placed by the same flow, is given for comparison.

Cause
=====

The two netlists hardly differ in size. Synthesis without memory inference gave 72,486 cells
against 71,363, with the same 15,679 flip-flops and 11,753 um2 against 11,689 um2 of cells. The
snoop issuer gained 1,185 logic cells and the collector 588, 94 um2 together, and the logic that
no register claims lost 572. The split moved the channel 0.432 um west for it::

    [INFO FLW-0905] Cells west 2632 um2, east 8532 um2, channel centre at x = 42.768 um   (packed)
    [INFO FLW-0905] Cells west 2612 um2, east 8618 um2, channel centre at x = 42.336 um   (nim)

The side balance moved 7 points all the same. The split sized the sides for every cell and left the
channel empty, but global placement fills the channel to about 40%, mostly with P-vector rows of the
snoop issuer and logic of the collector. Those cells come out of the east side's share, so the east
side ends below the split's fill and the west side above it. The west side has 4,545 um2 of free
area against 14,938 um2 on the east, so 340 um2 more on the west moves the balance by 7 points. In
``nim``, 145 um2 of the memory-write unit and 118 um2 of the victim buffer landed on the west side
that had sat on the east side or in the channel in the packed placement. The west side filled more
than the east in every placement recorded so far, by 0.5 to 11.6 points.

The table below gives where global placement put the cells, in um2.

====================  =======================  =======================  =======================
Unit                  packed: west/chan/east   ``nim``                  ``nim2``
====================  =======================  =======================  =======================
``u_collect``         129 / 363 / 3,305        169 / 423 / 3,236        209 / 324 / 3,316
``u_snoop``           238 / 911 / 2,270        243 / 876 / 2,443        422 / 950 / 2,128
``u_mwrite``          752 / 89 / 695           897 / 18 / 628           872 / 31 / 631
``u_match``           21 / 20 / 1,228          36 / 20 / 1,207          41 / 15 / 1,192
``u_vbuf``            686 / 158 / 17           804 / 46 / 35            810 / 43 / 35
``u_intake``          528 / 0 / 107            528 / 1 / 108            527 / 0 / 109
Other                 297 / 183 / 697          313 / 200 / 633          250 / 198 / 694
All                   2,650 / 1,725 / 8,321    2,990 / 1,585 / 8,290    3,130 / 1,561 / 8,104
====================  =======================  =======================  =======================

Placement does not keep every unit to the side that the split gives it. The tags go east and the
victim buffer and half of the memory-write unit go west. These errors nearly cancel. The split
gives the west side 23.6% and 23.3% of the cell area, and the placements put 20.9% and 23.2% there.

Change tried
============

In ``nim2`` the channel's free area counted toward the fill at 0.7 of a side's, the ratio of the
channel's fill to that of the sides in both placements (39.0% against 57.9%, and 42.5% against
56.3%), and its cells came out of the east side's share. The channel centre moved 3.024 um east::

    [INFO FLW-0905] Cells west 2612 um2, east 8618 um2, channel centre at x = 45.360 um   (nim2)

==================================  ===================  ===================  ===================
Figure                              packed               ``nim``              ``nim2``
==================================  ===================  ===================  ===================
Synthesized cells                   71,363               72,486               72,486
Cell area after synthesis           11,689 um2           11,753 um2           11,753 um2
Channel centre                      42.768 um            42.336 um            45.360 um
West and east free area             4,633, 14,850 um2    4,545, 14,938 um2    5,159, 14,324 um2
West and east fill at GPL           57.2%, 56.0%         65.8%, 55.5%         60.7%, 56.6%
Floorplan check at GPL              ..                   side balance fails   passes
Placement iterations, final HPWL    985, 851,339 um      1,979, 900,360 um    1,114, 872,240 um
Routability inflation at GPL        6.1%                 12.8%                6.9%
Global placement (3_3_place_gp)     9.3 min              12.1 min             9.7 min
==================================  ===================  ===================  ===================

With the west side less crowded, the placer spent 749 iterations in its routability mode against
1,600, and its wire length and inflation came back near those of the packed netlist. The
floorplan check passes every rule on the global placement of ``nim2``::

    note  west side: cells fill 60.7% of its free area
    note  east side: cells fill 56.6% of its free area
    pass  west and east sides fill within 10 points of each other

The placement checks of CI pass in every mode. ``signoff run --early`` on that database passes
sdc, exceptions and the taps, and fails constrained on its port_hold item (1,926 ports timed for
setup with hold cut), exactly as CI of commit 83456be does on the packed netlist.
``signoff run --only rtl`` passed every item on the global placement of ``nim2``, copied as
``6_final.odb`` of a variant of its own and named by ``-D variant``::

    PASS  rtl          7 of 7 items passed, 690 s
            note: not a full proof: 30 of 49779 compare points rest on 20000 random cycles

That is 1,212 of 1,212 outputs, 15,749 of 15,779 registers proved and 30 resting on the random
runs (the syndrome and parity registers of the correctors), all 1,296 macro inputs, and no
difference in 64 random runs of 20,000 cycles. The check ran 11.6 minutes at 2.5 GB.

The port_hold failure came from the shift-mode constraints of commit 9fde07f, which cut hold to
every scan-flop D pin, ports included. Commit ac7ecd1 cuts it only from registers, and the early
check then passes constrained on the packed placement of run ``full5``.

Placement timing
================

Run ``nim3`` took the global placement of ``nim2`` through resizing, detailed placement and the
flow's setup repair (``make place``, four threads). Timing comes from
``flow/scripts/report_timing.tcl`` with placement parasitics and ideal clocks, on ``3_place.odb``
of ``nim3`` and of run ``full5`` (packed netlist, same flow). The run was stopped after placement.

==================================  ===================  ===================
Figure                              ``full5`` (packed)   ``nim3``
==================================  ===================  ===================
Setup WNS at SS                     -49.4 ps             -128.7 ps
Setup TNS at SS                     -28.9 ns             -225.0 ns
Violating setup endpoints           1,746                3,461
Hold WNS at FF                      -0.9 ps              -0.9 ps
==================================  ===================  ===================

Every one of the worst paths of ``nim3`` starts at the collector's fill-arm rows, which synthesis
without memory inference builds as a wide reduction behind a buffer of fanout 13::

     -128.7  1061.7  13   8   903.1  158.8   13  u_collect.fill_arm_row[39] -> u_collect.fill_arm_column[52]
     -125.9  1073.2  18   7   889.2  184.0   13  u_collect.fill_arm_row[39] -> u_collect.outstanding[4]
     -117.1  1063.1  11  11  1916 paths     u_collect.fill_arm_row[*] -> u_snoop.g_row[*].row[*]

The synthesis option and the new split are therefore not in the flow. The check against the RTL
stays open until the fill-arm logic of the unpacked netlist is as fast as the packed one.

Not checked
===========

No tree, route or whole sign-off run has used this netlist, so the check against the RTL has not
seen a routed netlist. Why the unpacked fill-arm logic is slower was not traced to its source.
