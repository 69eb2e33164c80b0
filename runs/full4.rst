.. ============================================================================
.. full4.rst    make signoff from a clean clone to GDS and sign-off
.. ============================================================================

===============================================
Run full4: make signoff to GDS and sign-off
===============================================

This run is ``make signoff`` in a clean clone of commit 6e9e1bb, with ``SIGNOFF_CORES = 8``: the
RTL of commit e2d8257, the pin plan and route margins of b21b062, and the flow fixes of 30e2cf2
and f21cadf (scan port buffers, 0.544 um M7 straps over the macros, one leaf buffer for each macro
clock pin). The tree is the stock one. It is the first ``make signoff`` that reached GDS by itself
and ran the whole sign-off on its result. The flow took 3 hours 10 minutes, from 06:36 to 09:46
UTC, on four threads up to global route and twelve for the detailed route and the finish.

.. image:: full4.png
   :width: 300

Stages
======

================================  ==================  ==================
Figure                            ``full3``           ``full4``
================================  ==================  ==================
Synthesized cells                 71,372              71,372
Setup WNS after placement         -17.6 ps            -41.9 ps
Setup WNS after the tree          -58.5 ps            -76.8 ps
Hold WNS after the capped repair  -62.5 ps            -33.5 ps
Hold endpoints before repair      16,878              16,837
Hold buffers (cap reached)        4,451               4,447
Global-route overflow, rounds     0, 20 of 30         0, 15 of 30
Global-route wire                 1,466,223 um        1,439,129 um
Setup WNS at SS, global route     -483.1 ps           -309.8 ps
Setup WNS at FF, global route     -203.7 ps           +47.2 ps
Hold WNS at SS, FF, global route  -317.4, -299.8 ps   -125.0, -125.4 ps
Clock insertion, skew at SS, GRT  620.2, 332.7 ps     469.7, 176.5 ps
Clock insertion, skew at FF, GRT  476.6, 302.6 ps     324.2, 146.2 ps
================================  ==================  ==================

The placement and the tree are repaired against the placement wire estimate only. Timing at global
route comes from ``flow/scripts/report_timing.tcl`` with the constraints read after the parasitics
(commit 5140093), and the clock figures from ``scripts/check_clock_tree.py``. The worst setup path
at global route runs from the collector's head select to the P-vector rows of entry 20, 11 levels
with 385.9 ps of wire in 1,197.8 ps. The worst hold paths at FF are scan shift paths into the
registers of P-vector row 0, the latest sinks of the tree (324.2 ps at FF). The macro clock pins,
each on a leaf buffer of its own, arrive between 358.9 and 417.6 ps at SS.

The global route took 15 of its 30 congestion rounds. Usage against the capacity that the router
may use is shown below (``full4_congestion.png``); M3 is 85.7% used in the channel between the
columns, on average, and 94.9% at its worst gcells.

.. image:: full4_congestion.png
   :width: 300

Detailed route
==============

Two passes took 80.5 minutes at up to 37.4 GB on twelve threads: 42,790 violations after the first
and 9,612 after the second, against 51,718 and 16,132 in ``gds1``. The wire is 1,226,659 um, and
``check_antennas`` found no violation. Violations after the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    268      0    207      0     38      0     30      0
    EOL                  0    481      0    195      0    266      0     56      0     13      0      3
    Metal Spacing      355    149      0   1290      0    361      0     56      0     18      0      3
    Recheck             17    347      0    243      0     33      0      1      0      0      0      0
    Short                0    338     14    361      3    264      3     78      1     21      1      3
    eolKeepOut           0   2142      0    661      0    974      0    253      0     56      0      9

Utilization after routing is 60% (16,144 um2 of cells).

Sign-off
========

The views took 15 minutes and passed their check. ``signoff run`` (every check, mode and corner, on
eight cores) took 86 minutes and ended in SIGNOFF FAIL. This time the constraint audits finished,
in about 85 minutes each. Checks that passed: design, size, placement, structure, macros, bench,
coverage, crossings, equiv, parasitics, corners, power, gatesim (24 of 24 on the final netlist),
mutants (29 of 30 and 20 of 20) and goals. The grid, sdc, constrained and exceptions checks
passed every item of the design and failed only on pending rows under which nothing failed any
more (the clock-buffer supply pins, mended by commit 21fead5, and the audits that had timed out in
``gds1``); those rows are removed. The record check failed because ``runs/signoff.csv`` holds the
figures of ``gds1``.

============  ====================================================================================
Check         Result
============  ====================================================================================
slack         setup -404.2 ps at SS, 4,003 endpoints (TNS -504.5 ns); -144.7 ps at TT, -42.2 ps at
              FF; hold -140.7 ps at SS, -134.7 ps at FF (7,601 endpoints); shift hold -269.9 ps at
              SS and scan_out[4] output hold -73.9 ps
electrical    733 pins over the slew limit at SS (worst 877.2 ps at ``place20711/A``), one pin
              0.2 fF over its capacitance limit at FF
clocks        clock-pin slew 245.5 ps at TT against 60 ps (175 pins); port registers up to 66.5 ps
              from the mean arrival at SS against 50 ps (7 of 7,628)
ir            3.15% (22.1 mV) on VDD at macro 1, 2.52% (17.7 mV) on VSS at macro 4, against 2.4%
lvs           494 shorts
routing       the router's violations by rule and layer, as in the table above
drc           12 rule classes that stock blocks do not have, 463 markers in 59 of 294 windows
rtl           4 outputs, 3,289 registers and 693 macro inputs not shown equal to the RTL, with 664
              RTL registers and 532 netlist registers without a partner (packed register arrays)
============  ====================================================================================

The worst setup path at SS launches at 410.4 ps from a register on the tree of the ungated
registers and is captured at 346.3 ps by a P-vector row register, so 64 ps of skew work against it.
Its data path takes 1,293 ps, of which 433.0 ps is one step, from ``place20714`` (101.6 fF load) to
``place20711``, whose input slew is 877 ps: the router bent that net, and no repair ran after the
global route. Excerpt of sign-off's report (``timing/func/SS/setup.rpt``)::

    Fanout   Cap     Slew    Delay   Time
        17   76.6  0.0768  0.0472  0.3501 ^ clkbuf_3_3__f_clk_regs/Y
        24   17.0  0.0245  0.0588  0.4088 ^ clkbuf_leaf_74_clk_regs/Y
         2    1.9  0.0371  0.0706  0.4810 ^ u_collect.head_select[0][37]$_DFFE_PP_/QN
         8  101.6  0.0902  0.0559  1.2133 v place20714/Y
        16   21.3  0.0880  0.4330  1.6463 v place20711/Y
         1    0.6  0.0221  0.0570  1.7033 v _083975_/Y
                                   1.7033   data arrival time
                                   1.2991   data required time
                                  -0.4042   slack (VIOLATED)

The worst hold path at FF is a scan shift path from ``u_snoop.g_row[5].row[35]`` to the scan input
of ``u_snoop.g_row[0].row[37]``, whose leaf buffer drives 40.7 fF with a 175.8 ps slew at the
register, 163 ps after the launching register's clock (``timing/func/FF/hold.rpt``)::

    Fanout   Cap     Slew    Delay   Time
         6   12.2  0.0093  0.0161  0.2016 ^ clkbuf_3_2_0_u_snoop.g_row[5].row_clk/Y
         3    2.8  0.0219  0.0349  0.2409 v u_snoop.g_row[5].row[35]$_DFF_P_/QN
                   0.0219  0.0002  0.2411 v u_snoop.g_row[0].row[37]$_DFF_P_/SI
         7   40.7  0.0173  0.0961  0.3105 ^ clkbuf_3_1_0_u_snoop.g_row[0].row_clk/Y
                   0.1758  0.0584  0.3689 ^ u_snoop.g_row[0].row[37]$_DFF_P_/CLK
                                   0.3758   data required time
                                  -0.1347   slack (VIOLATED)

Own checks
==========

The project's own checks ran on the final database (``make check-own``, ``check-floorplan``).

===========================  ===================================================================
Check                        Result
===========================  ===================================================================
Floorplan                    passes
SLVT share                   14.7% of 88,649 standard cells (at most 25%), passes
Clock insertion and skew     514.4 ps and 189.5 ps at SS, 351.3 ps and 155.0 ps at FF (caps 350
                             and 80 ps), fails; latest sink ``u_snoop.g_row[0].row[37]``
Virus to workload power      42.334 mW over 33.634 mW at TT, 1.26 (at least 1.3), fails
No unknown control output    0 unknown samples after reset, passes
Scan shift                   16 chains of 979 and 980 flops (15,679), passes
===========================  ===================================================================

The shift constraints of commit 9fde07f are not part of this run's commit. Timed on its layout
afterwards (``signoff run --only slack -D variant=full4``), shift hold is -140.7 ps at SS with
1,493 endpoints, all of them misses that func shares, and every output hold is met. The
shift-mode exception proof of that commit is not part of this run's commit either. Run on its
netlist afterwards, it passes: 15,679 scan-flop D pins, each with SE from ``scan_en`` through 1 to
34 repeaters and no inverter.
