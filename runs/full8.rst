.. ============================================================================
.. full8.rst    Runs full8, hb1 and hb2, the present RTL to global route
.. ============================================================================

=========================================================
Runs full8, hb1 and hb2: input hold and M6 over the macros
=========================================================

Run ``full8`` is a clean clone of commit 8632022 (the RTL of commits 3ef29f3 and d388a9a with the
flow of run ``full7``) taken through synthesis, placement, the tree and global route on four
threads. Run ``hb1`` took the placement of ``full8`` (its ``3_place.odb``) through the tree stage
and global route with commit 8e2a8d0, whose hold repair may use the HB delay cells. Figures of the
placement and the tree come from the stages' repair tables with placement parasitics, clock figures
from ``scripts/check_clock_tree.py`` on the tree database, and overflow from the router's reports.

Results
=======

The table sets both runs against ``full7``, the flow of the RTL before the change.

======================================  ==================  ==================  ==================
Figure                                  ``full7``           ``full8``           ``hb1``
======================================  ==================  ==================  ==================
Cells, area after synthesis             72,495, 12,674 um2  71,791, 12,688 um2  as ``full8``
Setup WNS, endpoints after placement    -106.4 ps, 3,379    -29.2 ps, 890       as ``full8``
Insertion max, mean, skew at SS         374.7, 341.0, 71.2  336.4, 300.9, 64.2  as ``full8``
Insertion max, mean, skew at FF         258.7, 221.7, 60.2  229.7, 195.2, 54.3  as ``full8``
Setup WNS, endpoints after the tree     -155.0 ps, 3,673    -56.3 ps, 2,821     -56.3 ps, 2,821
Hold endpoints before repair (FF)       8,197               8,116               8,116
Hold cells added, share of instances    10,614, 11.6%       10,135, 11.2%       4,314, 4.8%
Hold cells west of 25 um, east of 105   4,740, 5,197        ..                  1,599, 2,281
Hold WNS after repair (10 ps margin)    +10.0 ps            +10.0 ps            +10.0 ps
Overflow after 5, 10, 15, 20, 25 rounds 1,815, 981, 696,    2,242, 1,598,       1,699, 1,182,
                                        1,068, 538          1,584, 1,548, 941   1,208, 1,064, 457
Overflow after 30 rounds (layer table)  737 (M6 650)        860 (M6 642)        600 (M6 478)
Wirelength of the global route          1,783,081 um        1,823,802 um        1,665,966 um
======================================  ==================  ==================  ==================

Cause and fix
=============

The RTL change took the placed setup miss from -106.4 ps to -29.2 ps and the miss after the tree
from -155.0 ps to -56.3 ps, whose worst endpoint is now a macro's write data
(``u_vbuf.g_macro[2].u_sram.u_macro/wdata_in[46]``). Its tree meets both caps on placement
parasitics. It costs routing, though: the FILLPEND arm of each P-vector row and the second copy of
the head select cross from the collector to the snoop issuer, and the route of ``full8`` left more
overflow than that of ``full7`` after every round. 316 of its last 423 overflowed gcells lie over
the east column (x 55 to 65 um) and 47 over the west column. The stage stopped after its antenna
check as in ``full7`` (EST-0005).

Every port register needs 30 to 60 ps of hold delay at FF, because the input budgets count from
the mean arrival with the derates on both clock paths (``runs/porttree.rst``). The repair built it
from buffers, several to an input. With the HB delay cells freed for that repair alone, it met the
same margin with one ``HB4xp67_ASAP7_75t_R`` an input and 57% fewer cells::

    [INFO RSZ-0046] Found 8116 endpoints with hold violations.
    [INFO FLW-0948] Hold repair added 4314 cells, 4.8% of 90708.

The route of ``hb1`` is 8.7% shorter than that of ``full8``, and its overflow fell by a quarter to
a third in every report, to 600 after 30 rounds, but it did not clear, and the stage stopped as
before (EST-0005). Its last report places 144 of 197 overflowed gcells over the east column and 29
over the west column. M6 is the only horizontal layer there, and the route holds a tenth of it
back.

Run ``hb2`` repeated the global route of ``hb1`` on its tree database with commit 8fa652c, which
holds no M6 capacity back. The overflow of its reports fell faster but did not settle, and the
stage stopped as before::

    Overflow after 5, 10, 15, 20, 25, 30 rounds   586, 186, 61, 130, 96, 126 (hb1: 1,699 to 194)
    M6              693993        351186           50.60%             3 /  0 / 348
    Total          3953559       2368470           59.91%             7 /  3 / 415

114 of its last 123 overflowed gcells lie over the east column, between y 100 and 200 um, where
the response, read-data and arm wires cross it on M6. The overflow left is local to that column,
so the next fix is there: the wiring that crosses it, the column's position or a track plan for
M6 over it, not more capacity in general.

Not checked
===========

No run reached the detailed route, so nothing of sign-off ran on the new RTL or the new hold cells.
Setup after the tree is the repair's own figure on placement wires. The delay of the HB cells at
SS on the input paths, where they stand in setup paths too, was not looked at beyond the stage's
setup figure, which did not move.
