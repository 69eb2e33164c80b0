.. ============================================================================
.. wr4.rst    Wire model and route margins at global route
.. ============================================================================

===============================================
Runs wr4b to wr4d: wire model and route margins
===============================================

Run ``full3`` lost 416 ps of setup at SS between the placement estimate and the global route of
the same database (-67.3 ps with the placement estimate on its ``5_1_grt.odb``, -483.1 ps with
global-route parasitics), and hold fell from -58.5 to -317.4 ps. These runs split that loss between
the wire model, the M2 and M3 route margins and the clock wires. They then judge three remedies on
the databases of ``full3``: repair after global route, a wire RC calibrated from the route, and
smaller margins. No detailed route was run.

Cause
=====

On the average, the routed wire has the resistance and capacitance per micron of the placement
estimate, so the estimate itself is sound. Over the 16,292 signal nets longer than 20 um, the route
of ``full3`` is 1.17 times their Steiner length, with 27.9 ohm and 0.200 fF per Steiner micron
against the platform's 32.3 ohm and 0.173 fF. Long nets run more on M4 to M7, so the product of
the two is unchanged (5.59 against 5.60 ohm fF per um2). The loss comes from 320 nets that the
router bent round congested gcells to two to four times their length. On the worst path, from the
collector's head select to its head column, one such net carries 342.5 ps of its 484.4 ps of wire
delay.

The table below lists nets of the worst paths in ``full3`` with their routed length by layer and
their wire capacitance in the estimate and in the route.

================  ====  ========  ========  ==========================  ============
Driver            Pins  Steiner   Routed    M2, M3, M4, M5, M6, M7      Wire cap
================  ====  ========  ========  ==========================  ============
``place18837/Y``  3     114.0 um  443.7 um  8, 55, 148, 169, 56, 6      19.8, 78.0 fF
``place20708/Y``  9     208.0 um  488.0 um  27, 101, 99, 126, 38, 96    36.1, 81.9 fF
``place19664/Y``  10    104.7 um  388.6 um  31, 82, 158, 74, 21, 23     18.2, 68.0 fF
``place23910/Y``  2     129.0 um  422.8 um  5, 40, 67, 139, 125, 47     22.4, 72.5 fF
``place21210/Y``  3     143.1 um  145.0 um  1, 1, 9, 0, 22, 112         24.8, 22.4 fF
================  ====  ========  ========  ==========================  ============

The delay of the first net to its load went from 31.6 to 342.5 ps, and its slew there from 98.6 to
1,027.5 ps. The last net was routed straight, mostly on M7, and its delay fell from 49.7 to
21.9 ps. Clock nets were bent in the same way: the first branch below the intake slot gate
(``clknet_0_u_intake.g_slot[0].slot_clk``) was routed over 311.9 um against 82.3 um, which clocks
the intake slot registers 298 ps later than the estimate does.

Parasitics were then mixed on the global-route database of ``full3``, with the clock nets taken
from one estimate and all other nets from the other. The calibrated row uses the per-micron values
above for signals and 32.8 ohm and 0.200 fF per um for clocks.

==========================  =========  =========  =========  =========
Data wires, clock wires     Setup SS   TNS SS     Hold SS    Hold FF
==========================  =========  =========  =========  =========
placement, placement        -67.3 ps   -53.6 ns   -58.5 ps   -47.7 ps
calibrated, calibrated      -108.2 ps  -100.4 ns  -58.4 ps   -56.8 ps
global route, placement     -483.6 ps  -379.1 ns  -56.2 ps   -46.7 ps
placement, global route     -181.6 ps  -109.3 ns  -316.9 ps  -298.8 ps
global route, global route  -483.1 ps  -493.1 ns  -317.4 ps  -299.8 ps
==========================  =========  =========  =========  =========

The worst setup path is all data wire and three quarters of the TNS is data wire, while the hold
loss is all clock wire. A calibrated estimate sees 41 ps of the 416 ps.

Remedies
========

``wr4b`` routed the tree database of ``full3`` with M2 and M3 held back to 0.35 and 0.25 instead of
0.45 and 0.35. ``wr4c`` is the same route followed by ``flow/scripts/grt_repair.tcl``, which
repairs slew and capacitance and then setup on global-route parasitics (5% of the failing
endpoints and 100 iterations, as after the tree) and reroutes the nets that it changed.
``wr4d`` repaired the placement of ``full3`` (from its resized database) and the tree against a
calibrated signal wire of 28.5 ohm and 0.197 fF per um and then routed with the margins of
``wr4b``. Its tree step ran the present clock scripts, which split the clock gates across the
macro columns and give each macro clock pin a buffer, so its tree differs from that of ``full3``.

Setup and hold below come from the project's timing report on each database, which reads the
committed constraints before the parasitics, as the record of ``full3`` does.

==============================  ==============  ==============  ==============
Figure                          ``full3``       ``wr4b``        ``wr4c``
==============================  ==============  ==============  ==============
M2, M3 held back                0.45, 0.35      0.35, 0.25      0.35, 0.25
Repair after global route       none            none            slew, setup
Overflow, rounds                0, 20 of 30     0, 15 of 30     0, 15 of 30
Wire, router's total            1,466,223 um    1,414,567 um    ..
Wire, sum over layers           1,330,696 um    1,291,854 um    1,290,080 um
Nets over twice their length    320             163             118
Setup WNS at SS                 -483.1 ps       -266.8 ps       -140.6 ps
Setup TNS at SS                 -493.1 ns       -208.7 ns       -92.0 ns
Setup WNS at FF                 -203.7 ps       +108.3 ps       +118.1 ps
Hold WNS at SS, FF              -317.4, -299.8  -98.6, -90.4    -98.6, -90.4
Failing setup endpoints         3,779           3,363           2,851
Global route                    1,370 s         851 s           719 s
Repair after global route       ..              ..              1,327 s
Peak memory of the stage        3.8 GB          3.8 GB          4.6 GB
==============================  ==============  ==============  ==============

Smaller margins removed half of the loss. The route of ``wr4b`` needed five fewer rounds and 3.5%
less wire, and the bent nets carry 12,000 um of excess wire against 39,500 um. Hold gained 219 ps
at SS, because the clock branches were bent less (9 clock nets over twice their length, against
18). The cost is on M3, which the margin was raised for: after the repair of ``wr4c``, 21,752 of
87,483 gcells carry M3 wires on more than 65% of their tracks (none in ``full3``), and mean M3 use
rises from 38.9% to 44.2% of the tracks. Only a detailed route can show whether pin access holds.

Repair after global route took setup at SS from -266.8 to -140.6 ps. ``repair_design`` found 87
slew violations and mended them with 122 buffers, which alone took the worst slack of the stage to
-203.0 ps. ``repair_timing`` added 91 buffers, resized 895 cells (857 of them to a faster
threshold) and cloned 3, for 0.1% of area. The incremental routes left no overflow, and SLVT cells
are 15.6% of 88,380. The hook took 22 minutes and raised the stage's peak memory to 4.6 GB.

The wr4c figure of -140.6 ps is a port path from ``vic_addr`` to ``u_match.slot_match``. The
project's report picks the register that sets the port budgets before any parasitics are loaded,
and with routed clock wires that register is clocked at 447.5 ps. Read after the global-route
parasitics, as at sign-off, the constraints pick one clocked at 375.1 ps, and the worst setup slack
of ``wr4c`` is then -95.2 ps at SS (-68.2 ps on that port path). The flow's own constraints after
the tree pick one clocked at 362.7 ps, so ``grt_repair.tcl`` reads the committed constraints again
before it repairs. That step was checked on the database of ``wr4c`` and ran in the route of
``wr4d``, whose stage did not end.

The calibrated wire (``wr4d``) gave placement and the tree a worse estimate to repair against. The
placement repair started at -332.3 ps against -293.1 ps and ended at -22.7 ps after 23 minutes
(3,264 cells resized, 132 buffers), and the tree ended at -75.7 ps, with hold at -66.8 ps after the
4,452 hold buffers that the cap allows. Its route had no overflow after 10 of 30 rounds, with
1,406,385 um of wire in 587 s, but the stage also ran ``grt_repair.tcl`` and was stopped for time
during its setup repair, so it left no database and no timing at global route. Its repair read
the constraints again and found 39 slew violations (61 buffers), after which setup at SS stood at
-168.5 ps with 2,945 failing endpoints. With the tree changed as well, this is no measure of the
calibrated wire, which is judged by the mixed parasitics above: it sees a tenth of the loss.

Changes
=======

``flow/scripts/grt_repair.tcl`` holds the repair after global route. It runs as
``POST_GLOBAL_ROUTE_TCL`` with ``SKIP_INCREMENTAL_REPAIR`` left at 1, because the stock repair
fixes setup and hold without bound. The flow calls it since run ``n5`` (``n5.rst``) took it through
a whole stage with the margins of ``full3``. The margins and the wire RC are unchanged. The margins of ``wr4b`` should be taken only once one detailed route has shown M2
and M3 pin access at 0.35 and 0.25 with the present pins.

What is not shown
=================

These runs did not combine the repair after global route with the margins of ``full3``, because
that stage would have exceeded 4 GB; run ``n5`` did so later. The hold loss that remains after ``wr4b`` is in the clock tree, and no
hold repair was run after the global route. The timing report of the project (``report_timing.tcl``)
read the constraints before the parasitics when these runs were made, which misplaced the port
budgets at global route and after; it reads them again after the parasitics since commit 5140093.
The ``full3`` and ``wr4b`` figures were not read again with the constraints loaded last.
Each variant is one route.
