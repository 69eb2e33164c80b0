.. ============================================================================
.. ck5.rst    Macro clock branches and gate copies by x position
.. ============================================================================

===================================================
Run ck5: macro clock branches and copies by x position
===================================================

Run ``ck5`` took the placement of run ``n5`` (``3_place.odb`` of ``full4``) through the tree stage
with the stock tree and through global route with ``flow/scripts/grt_repair.tcl``, on four threads.
It differs from ``n5`` only in ``clock_pre.tcl`` and ``clock.tcl``. Timing comes from
``flow/scripts/report_timing.tcl`` and the clock figures from ``scripts/check_clock_tree.py``, both
with global-route parasitics.

Where the skew of n5 comes from
===============================

The arrivals of ``n5`` were read at SS from its ``5_1_grt.odb`` with global-route parasitics and
compared with its ``4_cts.odb`` with placement parasitics. With placement wires the late
arrivals at the registers lie between 316.2 and 371.3 ps, and at the macro clock pins between
353.4 and 369.3 ps. With global-route wires the registers spread to 319.5 to 438.4 ps and the
macros to 377.9 to 440.4 ps. The buffer
levels did not change between the two, so the growth is wire. Three causes were found.

The macros and the latest registers hang on the third level of the ungated register tree. Its
net ``clknet_3_1__leaf_clk_regs`` is driven from (63.4, 59.4) um, just east of the east column,
and reaches 16 loads up to x 11.9 um, west of the west column (half-perimeter 116.5 um, route
guides of 252 um on M5 to M7). Its wire delay from driver to the last load rose from 21.6 ps
with placement wires to 82.7 ps::

    clkbuf_3_1__f_clk_regs     BUFx16f at (63.4,59.4)   out 297.8 ps, slew  53.6 ps
    clkbuf_leaf_75_clk_regs    BUFx16f at (67.0,57.8)   in  310.3 ps, slew  71.0 ps
    clkbuf_macro_0_rclk        BUFx16f at (49.4,51.3)   in  367.5 ps, slew 226.9 ps
    clkbuf_leaf_89_clk_regs    BUFx16f at (11.9,68.0)   in  377.6 ps, slew 254.6 ps
    clkbuf_macro_2_rclk        BUFx16f at (49.4,83.4)   in  380.5 ps, slew 262.7 ps
    u_vbuf.g_macro[2].u_sram.u_macro/rclk                   440.2 ps

The macros' own buffers take 60 ps at those input slews. Macros 0, 1 and 2 and the registers of
leaves 78, 79 and 89 (up to 438.4 ps) are the late tail. The third-level nets of macros 3 to 8
(``clknet_3_4`` and ``clknet_3_5``, 135.4 and 88.7 um) bring their macros to 378 to 400 ps.

The second cause is the gate copy of snoop row 28 that kept the channel registers. Eight of its
40 registers lie north of the east column at x above 57 um and joined the channel side as the
nearest, so the gate stayed at the column's edge (63.4, 136.3) and its first branch net
(half-perimeter 71.6 um) went from 4.8 ps of wire delay to 62.8 ps. Its registers arrive at
353.8 to 403.7 ps. The channel copies of rows 22, 24 and 31 carry 10 to 14 such registers.

The third cause sets the early end. The builder balances the 262 clock gates with zero to three
delay buffers, and their clock inputs arrive at 211.4 to 307.1 ps. The 40 gates without delay
buffers clock the earliest registers, among them the intake banks west of the west column (late
arrivals from 320.7 ps, early arrivals from 300.0 ps at ``u_intake.g_slot[0].g_bank[3]``).
Gates east of the east column behind two or three delay buffers clock registers up to 386.8 ps.

The check takes the skew as the latest late arrival less the earliest early arrival. At SS the
two differ by 15.5 to 27.3 ps on every sink (mean 21.4 ps), so about 21 ps of the 140.5 ps of
``n5`` lies within each sink. Over late arrivals alone the spread of ``n5`` is 120.9 ps.

Changes tried
=============

The two changes below were tried in this run only. Since the run did not finish and its setup
repair stood worse than that of ``n5``, they are not in the flow.

``clock.tcl`` gave the macros of each third-level net a branch buffer of their own in the
channel, a copy of the net's driver at the middle of their clock pins, on the net ahead of that
driver. The branch drove only the macros' pin buffers, so each macro keeps the registers' count
of buffer levels, and the third-level nets lose six loads each and their wire into the channel.

``clock_pre.tcl`` gave a register above or below a column to the gate copy of its side by x, as
the remedy of run ``ck4b`` proposed. The tree stage reported 40 gates split as before and 54
copies against 40, since registers above or below a column now make a copy for their side even
where no register of that gate lies beside the column.

Results
=======

The run was stopped during the setup repair of ``grt_repair.tcl``, so ``5_1_grt.odb`` was not
written and the clock tree at global route, the macro arrivals and the timing at SS and FF were
not measured. The table gives what the two runs reached.

==================================  ==================  ==================
Figure                              ``n5``              ``ck5``
==================================  ==================  ==================
Gate copies                         40                  54
Clock cells after the tree          2,184               2,200
Setup WNS after the tree, repaired  -92.0 ps            -80.1 ps
Hold WNS after the capped repair    -36.9 ps            -38.2 ps
Hold buffers (cap reached)          4,447               4,450
Tree stage                          25 minutes          20 minutes
Global-route overflow, rounds       0, 11 of 30         0, 16 of 30
Global-route wire                   1,408,496 um        1,437,346 um
Slew buffers after global route     97 on 66 nets       216 on 127 nets
Setup WNS at SS, start of repair    -226.0 ps           -275.4 ps
Setup WNS at SS, during repair      -131.0 ps (final)   -177.6 ps (pass 193)
==================================  ==================  ==================

The setup repair after global route stayed at -177.6 ps on
``u_snoop.g_row[9].row[4]`` from pass 173 to 193, when it was stopped. Whether that is later
data or an earlier clock at the snoop rows, whose gates now have 14 more copies, was not
examined.

Not run
=======

Neither fix was measured at global route, so it is not known whether the branch buffers take
the macros and the registers of ``clknet_3_1`` back into the bulk. The branch net is fed from the
second level, whose driver also sits at the east column's edge, and may detour across it as the
third-level net did. The late leaves west of the west column (leaf 89) stay on ``clknet_3_1``, and
the imbalance of the gate tree is not addressed by either change. The fast corner, the clock
figures with placement wires of ``ck5`` and ``report_timing.tcl`` were not run.
