.. ============================================================================
.. full5.rst    make signoff of the present flow to GDS and sign-off
.. ============================================================================

=================================================
Run full5: make signoff of the present flow
=================================================

This run is ``make signoff`` in a clean clone of commit 83456be with ``SIGNOFF_CORES = 8``. It is
the first detailed route of the flow changes made after ``full4``: the clock gates split at the
macro columns (03937af) and the repair on global-route wires (d35a94e). The tree is the stock one,
and the RTL is that of ``full4``. Before the sign-off step started, the clone was moved to commit
ac7ecd1, which changes only ``constraints/shift.sdc`` and its proof script. The layout and the
views read neither. The flow took 2 hours 2 minutes, from 12:43 to 14:45 UTC, on four threads up
to global route and twelve for the detailed route and the finish, on a faster machine than that
of ``full4``.

.. image:: full5.png
   :width: 300

Stages
======

The table compares the stages with ``full4``. Placement, tree and global route reproduce run
``n5`` exactly, which took the same flow from the placement of ``full4``.

================================  ==================  ==================
Figure                            ``full4``           ``full5``
================================  ==================  ==================
Synthesized cells                 71,372              71,363
Setup WNS after placement         -41.9 ps            -41.9 ps
Setup WNS after the tree          -76.8 ps            -92.0 ps
Hold WNS after the capped repair  -33.5 ps            -36.9 ps
Hold buffers (cap reached)        4,447               4,447
Global-route overflow, rounds     0, 15 of 30         0, 11 of 30
Global-route wire                 1,439,129 um        1,408,496 um
Setup WNS at SS, global route     -309.8 ps           -131.5 ps
Setup TNS at SS, global route     -314.1 ns           -238.1 ns
Hold WNS at SS, FF, global route  -125.0, -125.4 ps   -99.0, -100.5 ps
Detailed-route violations         42,790, 9,612       40,737, 9,265
Detailed-route wire               1,226,659 um        1,200,899 um
Detailed route time, peak memory  80.5 min, 37.4 GB   39.1 min, 36.9 GB
================================  ==================  ==================

Timing at global route comes from ``flow/scripts/report_timing.tcl``. The repair after the global
route resized 971 cells and buffered 66 slew nets. The router's violations after its second pass
are given below by rule and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    217      0    211      0     31      0     28      0
    EOL                  0    473      0    203      0    242      0     55      0     15      0      1
    Metal Spacing      341    122      0   1310      0    366      0     47      0     22      0      1
    Recheck             13    358      0    230      0     28      0      0      0      0      0      0
    Short                0    349     17    334      5    264      8     72      0     18      0      1
    eolKeepOut           0   1995      0    651      0    899      0    283      0     51      0      3

The congestion of the global route over the columns is shown in ``full5_congestion.png``. M3 is
86.1% used in the channel between the columns on average and 94.6% at its worst gcells.

.. image:: full5_congestion.png
   :width: 300

Sign-off
========

The views took 8 minutes and passed their check. ``signoff run`` took 40 minutes (14:53 to 15:33)
and ended in SIGNOFF OPEN: every failing check is on the pending list. Passed: placement, size,
structure, grid, design, bench, macros, coverage, crossings, equiv, parasitics, corners, power,
gatesim (24 of 24 on the final netlist), mutants, exceptions, constrained, sdc and goals. The
constraint audits passed with the shift constraints of ac7ecd1.

The table below gives the open checks.

============  ====================================================================================
Check         Result
============  ====================================================================================
slack         setup -193.2 ps at SS, 3,826 of 32,323 endpoints (TNS -381.1 ns), met at TT and FF;
              hold -111.6 ps at SS, -109.2 ps at TT, -109.6 ps at FF (6,626 endpoints); shift hold
              as func, every output hold met
electrical    262 pins over the slew limit at SS (worst 427.5 ps at ``_115952_/A2``), 100 at TT,
              93 at FF
clocks        clock-pin slew 135.6 ps at TT against 60 ps (247 of 15,680 pins); port registers up
              to 96.0 ps from the mean arrival at SS against 50 ps (30 of 7,628)
ir            3.16% (22.1 mV) on VDD at macro 1, 2.53% (17.7 mV) on VSS at macro 4, against 2.4%
lvs           486 shorts
routing       the router's violations by rule and layer, as in the table above
drc           10 rule classes that stock blocks do not have (M4 bends, M4, M5 and M6 spacing,
              V3 to V6 spacing)
rtl           4 outputs, 3,500 registers and 693 macro inputs not shown equal to the RTL (packed
              register arrays)
record        ``runs/signoff.csv`` held the figures of ``gds1``
============  ====================================================================================

The worst setup path at SS launches at 405.4 ps from a register on the tree of the ungated
registers, behind three delay buffers at the root (``delaybuf_39`` to ``41``, 75 ps), and is
captured at 340.2 ps by a P-vector row register, so 65 ps of skew work against it. Its data path
takes 1,075 ps in 22 cells, and the two slowest steps are loaded buffers ahead of wide gates
(``place30260`` 123.3 ps, ``_084506_`` 183.0 ps). Excerpt of ``timing/func/SS/setup.rpt``::

    Fanout   Cap     Slew    Delay   Time
        17  78.90  0.0788  0.0462  0.3431 ^ clkbuf_3_3__f_clk_regs/Y
        24  16.52  0.0242  0.0607  0.4037 ^ clkbuf_leaf_74_clk_regs/Y
         2   1.86  0.0367  0.0703  0.4757 ^ u_collect.head_select[0][37]$_DFFE_PP_/QN
         3   4.85  0.0241  0.1233  0.6898 ^ place30260/Y
         1   1.73  0.0360  0.1830  1.3894 v _084506_/Y
         1   0.57  0.0183  0.0158  1.4803 ^ _084509_/Y
                                   1.2871   data required time
                                  -0.1932   slack (VIOLATED)

The worst hold path is a scan shift path into ``u_snoop.next_bits[1][2]`` from a P-vector row
register, at every corner; 6,626 endpoints miss at FF. The hold repair still stops at its cap of
4,447 buffers.

Own checks
==========

The project's own checks ran on the final database (``make check-own``, ``check-floorplan``) in
18 minutes, so the whole ``make signoff`` took 3 hours 9 minutes.

===========================  ===================================================================
Check                        Result
===========================  ===================================================================
Floorplan                    passes
SLVT share                   15.6% of 88,767 standard cells (at most 25%), passes
Clock insertion and skew     477.6 ps and 147.3 ps at SS, 317.4 ps and 120.0 ps at FF (caps 350
                             and 80 ps), fails; latest sink the write clock of macro 2, macro
                             pins 382.6 to 477.6 ps at SS
Virus to workload power      41.968 mW over 33.675 mW at TT, 1.25 (at least 1.3), fails
No unknown control output    0 unknown samples after reset, passes
Scan shift                   16 chains of 979 and 980 flops (15,679), passes
Shift exception proof        15,679 D pins, SE from ``scan_en`` through buffers only, passes
===========================  ===================================================================

Against ``full4``, setup at SS improved from -404.2 ps to -193.2 ps, hold at FF from -134.7 ps to
-109.6 ps, the slew misses from 733 to 262 pins and the clock insertion at SS from 514.4 ps to
477.6 ps. The clock skew and the tree's late macro pins are now the largest single term in both
setup and hold. Its figures were written to ``runs/signoff.csv`` afterwards by a second whole run with
``--record`` on the same database (75 minutes on six cores), whose figures equal those of the
first. That run failed only its record check, on the pending row that the renewed file leaves
without a miss, and the row is removed.
