.. ============================================================================
.. full3.rst    make signoff of the new RTL and pin plan
.. ============================================================================

=============================================
Run full3: new RTL, pin plan and route margins
=============================================

This run is ``make signoff`` in a clean clone of commit b21b062: the RTL changes of the
specification's section 11 (commit e2d8257), the control pins in the band of macro 8 at the middle
of each edge, one free site beside each cell at detailed placement, M2 and M3 held back to 0.45 and
0.35 in global routing, and the supply connection of the clock cells. It has neither the scan port
buffers, the narrower M7 straps nor the per-pin macro clock buffers of the later commits, and it
builds the stock tree. It ran through global route and was stopped at the start of its detailed
route, which would not have ended in the session, so it has no route, GDS or sign-off.

==================================  ==================  ==================
Figure                              ``p2`` (``gds1``)   ``full3``
==================================  ==================  ==================
Synthesized cells                   70,124              71,372
West and east fill at GPL           63.2%, 54.8%        58.9%, 55.8%
Setup WNS after placement           -76.0 ps            -17.6 ps
Endpoints failing after placement   3,216               338
Setup WNS after the tree, repaired  -150.7 ps           -58.5 ps
Hold WNS after the capped repair    -42.2 ps            -62.5 ps
Hold buffers (cap reached)          4,407               4,451
Global-route overflow, rounds       0, 10 of 30         0, 20 of 30
Global-route wire                   1,383,124 um        1,466,223 um
Setup WNS at SS, global route       -369.1 ps           -483.1 ps
Setup WNS at FF, global route       +59.3 ps            -203.7 ps
Hold WNS at SS, FF, global route    -98.5, -110.0 ps    -317.4, -299.8 ps
Clock insertion, skew at SS, GRT    491.5, 149.6 ps     620.2, 332.7 ps
==================================  ==================  ==================

Setup after placement comes within the specification's 50 ps, and the worst endpoint is now the
slot lists of the intake guard (``u_match.slot_match``), fed from ``vic_addr``. After the tree the
worst paths run into the P-vector rows again (-58.5 ps at ``u_snoop.g_row[22].row[40]``), and
before repair the memory-write output gates led (-107.9 ps). Hold before repair failed at 16,878
endpoints, most of them scan inputs, and the capped repair left -62.5 ps at the first stage of the
core reset synchronizer's scan input.

The gains at placement and after the tree do not survive the global route. With M2 and M3 held back
to 0.45 and 0.35, the router needed 20 of its 30 congestion rounds and 6% more wire than ``p2``, and
every gcell of the core is near the lowered capacity (``full3_congestion.png``, usage against the
capacity the router may use). The worst setup path, from the collector's head select to its head
column, carries 484.4 ps of wire in 15 levels, and the intake's head slot reaches the P-vector rows
through 470 ps of wire in 7 levels. Hold fails at input ports such as ``vic_cv[0]`` by 299.8 ps at
FF. The placement and the tree were repaired against the placement wire estimate only, since the
flow does no repair after the global route. Whether the margins or the wire model is the larger cause
is not separated by this run.

The clock tree adds to it. With global-route parasitics (``scripts/check_clock_tree.py``) it reaches
620.2 ps of insertion and 332.7 ps of skew at SS, and 476.6 ps and 302.6 ps at FF, against 491.5 ps
and 149.6 ps for ``p2``. Only 54 sinks are later than 450 ps at SS: 40 address registers of the
intake slots (``u_intake.g_slot[*].address``), two of their core-valid registers and 12 P-vector row
registers. The latest is ``u_intake.g_slot[0].cores[1]``, which also takes the worst hold path from
the ``vic_cv`` port. The slot registers sit behind the slot gates that the RTL of e2d8257 added, so
the tree below those gates is the first thing to mend.

.. image:: full3_congestion.png
   :width: 300
