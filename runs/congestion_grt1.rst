.. ============================================================================
.. congestion_grt1.rst    Routing usage over the macro columns, first route
.. ============================================================================

==================================================
Run congestion_grt1: congestion over the columns
==================================================

This run routed a copy of the placed database of run place_scan (commit d7f02f5, 32 entries, before the clock
tree) with the flow's global-route settings: signals on M2 to M7, the platform's 25% derating of
M2 to M7, ``pin_access`` and ``global_route`` with 30 congestion iterations, on four threads. The
route took 61 minutes and ended with overflow (GRT-0116), 555 in all: 384 on M6, 128 on M4, 42 on
M2 and 1 on M3. The flow's ``grt`` stage stops at that error, so it writes ``5_1_grt-failed.odb``
and not ``5_1_grt.odb``.

The figures come from the router itself. After a route the database holds, for each gcell and
layer, the layer's full track count and the usage, which is the wires plus the tracks lost to
derating, macros and straps. ``flow/scripts/congestion.tcl`` reads that grid, then runs an empty
incremental pass that rebuilds the router's capacities without the routes and reads the lost
tracks alone. Demand is usage less lost tracks and capacity is full tracks less lost tracks. Summed
by layer, both match the router's own report of this route exactly (for M6, 471,315 tracks and
207,037 of demand, and 384 of overflow). ``scripts/congestion_report.py`` makes the table and the
maps below. The gcells are 0.57 um square, 241 by 363.

.. image:: congestion_grt1.png
   :width: 300

.. image:: congestion_grt1_m6.png
   :width: 300

The left map shows the worst usage over M2 to M7 in each gcell, and the right one M6 alone. The
colour steps are 5% up to 100%, and magenta marks a gcell over its capacity. Grey marks gcells
without capacity, which on M6 are six rows that a VDD and VSS strap pair covers completely.

Over the east column M6 carries 1,423 wires across the column, against 1,532 tracks that the
router may use and 2,440 tracks in all, so 92.9% of its capacity on average and 94.3% at the
worst cut. The finding R9 of the Nsanje-BIE Design Review estimated 1,900 wires against 1,640
usable tracks. The demand is lower than that estimate, but the capacity is lower too, because the
25% derating leaves 6 of the 9 M6 tracks of a gcell. The load is uneven, so 332 of the column's
3,836 M6 gcells are over capacity, 316 of them over the macros and 16 in the gaps. Each east macro
carries 248 to 286 wires against 294 tracks. M2 and M4, which cross the column almost only in the
gaps, are full as well (98.8% and 100.9%), with 22 and 76 gcells over, 47 of the M4 ones over the
macros, where M4 has almost no capacity. The west column is at about half on M6 (128
to 159 wires a macro against 294 tracks) and has no gcell over. The channel averages half on M2,
M4 and M6 but 86% on M3 and 81% on M5, with its worst cut at 101% on M4 and 30 gcells over. The
east side is at 64% to 79% on M2 to M5 and the west side under 45% on every layer.

The table below is the report ``columns.rpt``. Demand, capacity and full tracks are the mean over
the region's cuts across the layer's direction. Peak is the worst cut, and Over the gcells where
demand exceeds capacity.

::

    Region       Layer Dir   Demand  Capacity     Full   Usage    Peak  Gcells   Over
    west side    M2    H      877.6    2521.0   5203.0   34.8%   62.4%   13884      0
    west side    M3    V      187.0     432.2    617.0   43.3%   66.5%   13884      0
    west side    M4    H      820.5    3025.9   4227.0   27.1%   69.0%   13884      0
    west side    M5    V       81.0     308.3    463.0   26.3%   47.3%   13884      0
    west side    M6    H      311.4    1906.8   3170.0   16.3%   40.1%   13884      0
    west side    M7    V       10.8     208.2    347.0    5.2%   15.4%   13884      0
    west column  M2    H      180.7     221.0   3186.0   81.8%   83.3%    3052      0
    west column  M3    V        0.8      16.8    222.0    5.0%   17.5%    3052      0
    west column  M4    H      153.9     171.0   2589.0   90.0%   91.2%    3052      0
    west column  M5    V        2.8       9.6    166.0   29.0%  100.0%    3052      0
    west column  M6    H      611.4    1224.0   1942.0   49.9%   53.1%    3052      0
    west column  M7    V        6.9      72.0    125.0    9.5%   22.2%    3052      0
    channel      M2    H     1179.0    2262.1   4005.0   52.1%   97.6%    9864      0
    channel      M3    V      342.4     396.9    570.0   86.3%   95.9%    9864      0
    channel      M4    H     1227.6    2358.9   3265.9   52.0%  101.3%    9864     11
    channel      M5    V      215.3     267.0    428.0   80.7%   92.4%    9864      0
    channel      M6    H      739.1    1502.2   2440.0   49.2%   92.4%    9864     19
    channel      M7    V       81.8     193.0    321.0   42.4%   65.8%    9864      0
    east column  M2    H      292.4     296.0   4005.0   98.8%  100.3%    3836     22
    east column  M3    V        8.0      18.1    221.0   44.2%   70.9%    3836      0
    east column  M4    H      236.2     234.0   3253.0  100.9%  112.0%    3836     76
    east column  M5    V        6.1      11.7    166.0   52.2%  100.0%    3836      0
    east column  M6    H     1423.1    1532.0   2440.0   92.9%   94.3%    3836    332
    east column  M7    V       21.2      72.0    124.0   29.5%   62.5%    3836      0
    east side    M2    H     1793.9    2764.9   5203.0   64.9%   83.3%   46636     10
    east side    M3    V     1172.2    1477.2   2075.0   79.4%   94.6%   46636      1
    east side    M4    H     1974.5    3079.9   4227.0   64.1%   92.5%   46636     22
    east side    M5    V      688.7    1076.1   1555.0   64.0%   92.7%   46636      0
    east side    M6    H      892.1    1897.9   3170.0   47.0%   80.7%   46636     16
    east side    M7    V      257.1     695.8   1167.0   37.0%   82.0%   46636      0

The regions come from the macro outlines in the database. The columns are the boxes round their
macros, gaps included (west 24.4 um to 32.8 um, east 52.8 um to 61.1 um), the channel lies between
them, and the sides run the full core height. A gcell belongs to the region that holds its centre.

Not measured here: the clock tree and the repair after it, which add buffers and wires to this
placement, and the detailed route, where pin access and vias over the gaps may differ from the
global figures. The global route was not run without the 25% derating of M6, which its overflow
message suggests. M1 carries no global-route capacity and is not counted.
