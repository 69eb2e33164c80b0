.. ============================================================================
.. clocktree_d.rst    Designed clock tree on the gds1 placement
.. ============================================================================

=========================================
Run clocktree_d: trunk and balanced gates
=========================================

The stock tree of run ``cts_sefix`` missed both clock caps at SS (410.9 ps and 97.3 ps with
placement wires, 491.5 ps and 149.6 ps at global route). In run ``route_sefix`` the ``clk`` port
alone took 90.8 ps into 27 fF, because the root buffer sat far from the pin, and one 15-load leaf
net took 147 ps on M2 and M3. This run built the tree of ``flow/scripts/clock_trunk.tcl`` and
``clock_balance.tcl`` on the placement of ``p2`` (``BIE_CLOCK_TREE = designed``).

The tree
========

A BUFx16f input buffer sits at the ``clk`` pin, and a trunk runs about 100 um up the middle of the
core to three roots, placed at the centres of their loads: the 67 clock gates whose registers spread
over more than 80 um, the other 155 gates, and the ungated registers. Every clock gate is an
ICGx8DC. The 71 gates with at most 80 registers within 25 um drive them directly. The builder grows
leaf clusters of 16 registers within 20 um below the roots and the remaining gates, and the root
buffer it adds behind each trunk root and gate is merged away (154 buffers). Each of the 18 macro
clock pins gets its own copy of the nearest leaf buffer. The builder does not balance gated branches
against each other when it is given the nets, so ``clock_balance.tcl`` pads the early branches with
BUFx4 and BUFx12f cells in three passes (1,168 cells).

Results
=======

Figures are from ``scripts/check_clock_tree.py``, with the run's own tree before any timing repair.

===================================  =====================  =====================
Figure                               stock (``cts_sefix``,  designed
                                     ``route_sefix``)       (``clocktree_d``)
===================================  =====================  =====================
SS insertion, skew, placement wires  410.9, 97.3 ps         342.3, 68.2 ps
FF insertion, skew, placement wires  248.8, 58.0 ps         231.5, 55.6 ps
SS insertion, skew, global route     491.5, 149.6 ps        403.0, 110.5 ps
FF insertion, skew, global route     333.7, 127.0 ps        286.1, 96.3 ps
``clk`` port delay at SS             90.8 ps                6.4 to 8.2 ps
Setup after the tree, before repair  -226.1 ps              -200.8 ps
Global-route overflow, wire          0, 1,383,124 um        0, 1,368,225 um
===================================  =====================  =====================

With placement wires the tree meets both caps at SS and FF. With global-route parasitics it misses
both at SS and the skew cap at FF. The balance was computed with M5 wires, while leaf nets route on
M2 and M3: the latest sink at SS (``u_intake.alloc_cv[51]``, below the intake head gate) ends on an
8-load leaf net that takes 64.9 ps of wire with a 205 ps slew, behind a pad buffer of 56 ps that
the placement estimate had asked for.

Not run
=======

A trial with setup and hold repair (``clocktree_f``) was stopped in setup repair at -107.4 ps, so
hold after this tree and its repaired setup are not known. The slews of the gates that drive their
registers directly (about 48 to 54 ps at SS with placement wires) were not checked against the
limits. Balancing on global-route parasitics, smaller leaf clusters for the spread gates, and
cloning the row and head gates by region are the next remedies. The flow keeps the stock tree by
default until this one meets the caps at global route with repair.
