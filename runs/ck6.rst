.. ============================================================================
.. ck6.rst    Designed tree with a trim on global-route wires
.. ============================================================================

=================================================
Run ck6: designed tree, trimmed on routed wires
=================================================

Runs ``ck6a`` to ``ck6c`` took the placement of run ``full5`` (``3_place.odb``, same MD5) through
the tree stage and global route on four threads. ``ck6a`` is the stock tree of commit 83456be and
reproduces run ``n5`` exactly. ``ck6b`` and ``ck6c`` try two remedies for the skew that ``ck5``
traced to the routed clock wires. Timing comes from ``flow/scripts/report_timing.tcl`` and the
clock figures from ``scripts/check_clock_tree.py``, both with global-route parasitics. Run ``ck6``
is the same tree stage and global route in a clean clone of commit 7ff1bae, which held the changes
of ``ck6c`` (its ``5_1_grt.odb`` has the MD5 of that of ``ck6c``), followed by the detailed route,
the finish and ``signoff run --only slack,clocks,electrical``.

Cause
=====

The stock tree's upper nets cross the macro columns. M6 is the only horizontal layer from M5 to M7,
and over the east column it is 79% used by the buses, so these nets routed 2.5 to 4.4 times their
half-perimeter::

    clknet_3_1__leaf_clk_regs        16 loads, hpwl 116.5 um, guide 290.7 um, wire 82.7 ps, slew 262.7 ps
    clknet_0_u_snoop.g_row[28]...     2 loads, hpwl  70.7 um, guide 310.6 um, wire 62.8 ps, slew 197.7 ps

Run ``ck6b`` copied every stock driver whose loads cross a column, one copy for each side, and put
the macros on leaves in the channel. With placement wires that gave 349.5 ps and 70.3 ps at SS, but
the crossing moved up to nets with few loads, which detoured worse at global route::

    clknet_1_1_0_clk_regs             4 loads, hpwl  93 um, guide 397 um, wire 116 ps, slew 365 ps
    clknet_3_5_0_clk                 10 loads,               guide 309 um, wire  78 ps

The tree then reached 477.1 ps and 205 ps of skew at SS (measured in a separate routing session,
since the stage itself stopped with EST-0104 where the trim edited the database directly). The
split was dropped.

Changes
=======

The designed tree, an option of the flow since ``clocktree_d``, crosses the columns only in its
trunk along the south edge, and commit 7ff1bae made it the default. Registers above or below a column join the
gate copy of their side by x, which ends the case of snoop row 28 that ``ck5`` found (44 gates
split into 58 copies). The tree is balanced on placement wires, and the routed wires move its
branches apart again, so ``flow/scripts/clock_trim.tcl`` trims it on the global-route wires ahead
of the repair there. It takes delay buffers and pads out of branches whose sinks all stay within
100 ps below the arrival that 99.5% of the sinks reach, and pads early branches with BUFx4 to
within 10 ps of it. The edits go through the resizer, with the parasitics estimated between two
incremental routes. In ``ck6c`` it took out 613 pads and added 152.

Results
=======

The table below compares the stock tree with the changes at global route.

==================================  ===================  ===================
Figure                              ``ck6a`` (stock)     ``ck6c``
==================================  ===================  ===================
Insertion max, skew at SS           440.4, 140.5 ps      351.4, 97.3 ps
Insertion max, skew at FF           295.5, 112.1 ps      253.8, 93.1 ps
Mean insertion at SS, FF            341.0, 207.0 ps      301.2, 193.6 ps
Macro clock pins at SS              360.6 to 440.4 ps    294.9 to 340.1 ps
Setup WNS, TNS at SS                -131.5 ps, -238.1    -132.9 ps, -181.6
Setup WNS at FF                     +154.8 ps            +181.4 ps
Hold WNS at SS, FF                  -99.0, -100.5 ps     -49.8, -48.0 ps
Hold TNS at SS, FF                  -46.9, -100.4 ns     -71.3, -99.5 ns
Violating endpoints, setup, hold    3,590, 6,539         3,614, 6,890
Overflow, rounds                    0, 11 of 30          0, 10 of 30
Global-route wire                   1,408,496 um         1,415,705 um
Clock cells after the tree stage    2,184                3,032
==================================  ===================  ===================

Hold WNS halved at both corners, and the worst hold paths are still skew paths. The worst setup
path is the collector's data path from ``u_collect.head_select`` in both runs, so the 1.4 ps
between them is not a clock effect. The caps are still missed at global route.

What still sets the latest sink is the leaf net of the collector's bank-0 gates, 16 ICGx8DC
clock pins of 5.75 fF each, whose slew reaches 226 ps::

    clknet_3_2_0_clknet_gates_east  fo 16  ICG/CLK arr 224.6/260.9 ps  slew 226.6 ps
    u_collect.g_channel[1].g_slot[3].g_bank[0].word[49]/CLK                    351.4 ps (late)

The earliest sinks are behind the tag gates (``u_match.g_tag[23]``, early at 254.0 ps), which the
trim did not pad although its rule gives them two pads; the cause was not found. The worst hold
path at FF is exactly this pair: launch at 180.9 ps at tag 3, capture at 266.4 ps at bank 0,
-48.0 ps. Splitting the 16-gate nets into groups of four on the routed database of ``ck6c``, as a
separate test outside the flow, gave 344.2 ps of insertion at SS, with the skew still at 90.2 ps
from the unpadded tag gates. A second trim made it worse (105.7 ps).

Not checked
===========

The stock tree's input buffer at the clk pin (24 ps off every sink in a test on a routed database)
is not in the flow. Clock-pin slew at TT and clock power were not measured at global route. The
designed tree has 848 more clock cells than the stock one, which adds clock power under every
workload.

Detailed route and sign-off
===========================

Run ``ck6`` routed in two passes (41,220 and 9,169 violations, 32.9 minutes, 37.4 GB on twelve
threads). Sign-off's timing and the clock check on the extracted layout are compared with run
``full5`` below (``ck6.png`` is the layout).

==================================  ===================  ===================
Figure                              ``full5`` (stock)    ``ck6``
==================================  ===================  ===================
Setup WNS, TNS at SS                -193.2 ps, -381.1    -196.3 ps, -363.9
Hold WNS at SS, TT, FF              -111.6, -109.2,      -54.9, -57.1,
                                    -109.6 ps            -61.3 ps
Hold endpoints at FF                6,626                6,830
Slew misses at SS                   262 pins             281 pins
Clock insertion, skew at SS         477.6, 147.3 ps      368.3, 103.9 ps
Clock insertion, skew at FF         317.4, 120.0 ps      269.4, 101.0 ps
Macro clock pins at SS              382.6 to 477.6 ps    290.7 to 349.0 ps
Detailed-route violations           9,265                9,169
Detailed-route wire                 1,200,899 um         1,208,951 um
==================================  ===================  ===================

Sign-off also failed an item that passes in ``full5``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_clk

In the designed tree the ``reg_clk`` port drives every register-port flop directly, because the
builder is given the tap nets of ``clk`` alone and builds no tree for ``reg_clk``, where the stock
tree puts ``clkbuf_0_reg_clk`` at the port. This had not been seen in the earlier runs of the
designed tree, which stopped at global route. Commit 6f74f1b therefore takes the flow back to the
stock tree of ``full5`` until ``reg_clk`` has a tree of its own in the designed mode. The changes
remain in commit 7ff1bae. The clocks check of this run had not finished when the record was
written.
