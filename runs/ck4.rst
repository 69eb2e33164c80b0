.. ============================================================================
.. ck4.rst    Clock gates and trunks kept off the macro columns
.. ============================================================================

=============================================
Run ck4: clock branches off the macro columns
=============================================

Runs ``ck4`` and ``ck4b`` built the designed tree (``BIE_CLOCK_TREE = designed``) on the
placement of run ``full3`` and routed it globally, on four threads. Run ``ck4c`` built the stock
tree on it. Figures are from
``scripts/check_clock_tree.py`` with global-route parasitics, as for ``full3``.

Late intake slot registers
==========================

In ``full3`` the latest sinks hang below the two slot gates of the intake, and each slot gate
clocks 104 registers that placement split across both macro columns: the 64 core-valid
registers lie west of the west column (x 6 to 24 um), the 40 address registers east of the
east column (x 75 to 89 um), next to the tags that they feed. The builder moves a gate to the
middle of its registers, so the gate of slot 0 went from the west edge (5.0, 74.8) into the
channel (47.6, 85.3), and every branch below it crosses a column. Those branches run on M5 to
M7 over the macros, where M6 is the only horizontal layer and carries the buses, and at global
route they detoured. The tools' own lines for the worst sink, ``u_intake.g_slot[0].cores[1]``::

    u_slot_gate.u_icg                    ICGx2     at (47.6,85.3)  out   250.1 ps
    clknet_0_u_intake.g_slot[0].slot_clk 8 loads, half-perimeter 71.5 um, routed 312.0 um
                                         load arrivals 302.7 to 434.1 ps
    clkbuf_3_4_0_..slot_clk              BUFx16f   at (70.5,79.1)  out   502.1 ps
    clknet_3_4_0_..slot_clk              11 loads from x 14.2 to 89.0 um, routed 246.8 um
    u_intake.g_slot[0].cores[1]/CLK                                      620.2 ps

The same net of slot 1 routed 73.2 um. Twelve P-vector row registers late at SS in ``full3``
(``u_snoop.g_row[29]`` and ``g_row[13]``, up to 500.6 ps) have the same cause: 32 row gates
clock registers in the channel and east of the east column, and one branch net of row 29 routed
278.6 um for a half-perimeter of 61.6 um.

Changes
=======

``clock_pre.tcl`` gives each clock gate whose registers lie on both sides of a macro column a
copy for each side, on the same clock, enable and test enable (35 gates, 35 copies: both slot
gates, the 32 row gates and one raw-word gate). Registers above or below a column join the side
of their nearest register. This serves both trees.

In ``ck4`` the tree above the gates still crossed the columns. The builder's tree of the one
root for all local gates put a leaf buffer in the channel at (46.7, 153.6) and sent it to gates
east of the east column, and the memory-write slot gate ``g_slot[1].g_word[5]`` came 86 ps
later at global route than with placement wires. The rows left in the channel had their gates
moved to the column's edge (x 63.4 um), and two of their branch nets crossed back. ``ck4b``
therefore gives each side of the columns a trunk of its own (``clock_trunk.tcl``): a buffer on
the south edge below the columns, under the middle of the side's loads, which feeds that side's
three roots (spread gates, other gates, ungated registers).

In ``ck4`` the 121 gates that drive their registers directly (up to 80 within 25 um) had slews
of 90 to 105 ps at SS with global-route wires and spread their 64 registers over up to 50 ps.
They gave the earliest sinks (250.0 ps). ``ck4b`` lets a gate drive its registers only when they
fit one leaf cluster (``BIE_DIRECT_SINKS`` 16), so every gate of this design gets leaf buffers.

Results
=======

The table compares the runs at global route, with the same placement.

====================================  ==================  ==================  ==================
Figure                                ``full3`` (stock)   ``ck4``             ``ck4b``
====================================  ==================  ==================  ==================
SS insertion, skew                    620.2, 332.7 ps     424.5, 174.5 ps     453.4, 198.8 ps
FF insertion, skew                    476.6, 302.6 ps     312.4, 147.5 ps     350.7, 183.3 ps
SS mean insertion                     342.7 ps            309.9 ps            294.2 ps
Slot 0 registers at SS                347.5 to 620.2 ps   308.4 to 334.8 ps   293.3 to 310.7 ps
SS sinks over 350 ps                  9,341               245                 37
Macro clock pins at SS                382.2 to 457.3 ps   303.8 to 354.5 ps   286.0 to 344.2 ps
Setup after the tree, before repair   -107.9 ps           -145.7 ps           -136.7 ps
Setup after the tree, repaired        -58.5 ps            -57.7 ps            -54.8 ps
Hold after the capped repair          -62.5 ps            -50.4 ps            -56.2 ps
Hold buffers (cap reached)            4,451               4,412               4,479
Clock gates                           222                 257                 257
Clock buffers and pads                2,155               2,118               2,712
Of which balance pads                 none                1,168               793
Overflow, congestion rounds           0, 20 of 30         0, 19 of 30         0, 19 of 30
Global-route wire                     1,466,223 um        1,406,618 um        1,449,859 um
Setup WNS at SS, FF, global route     -483.1, -203.7 ps   -414.2, -22.9 ps    -530.4, -235.6 ps
Hold WNS at SS, FF, global route      -317.4, -299.8 ps   -123.1, -125.3 ps   -158.1, -168.2 ps
Tree stage, global route (minutes)    30.7, 26.3          34.6, 24.6          27.6, 26.6
====================================  ==================  ==================  ==================

Setup and hold after the tree are the last lines of the flow's repairs at SS with placement
wires. The clock buffers are the clock cells that ``clock.tcl`` counts, pads included.

The copies end the late slot registers: slot 0 now lies within the bulk in both runs, and no
path into it is among the worst hold paths. ``ck4b`` moves the bulk down and together. At SS
99% of the sinks arrive by 340.3 ps (355.2 ps in ``ck4``), and only 37 sinks are later than
350 ps, all of them below two row gates. Without those two branches the latest sink
arrives at 345.0 ps and the earliest at 254.6 ps (tag registers of the address match, below
spread gates east of the columns), so the insertion cap would be met and the skew cap missed by
about 10 ps.

The two branches that remain are rows 24 and 28, and their cause is the same crossing. The
gate of each row that kept the channel registers also took 8 and 12 registers north of the east
column, at x 58 to 84 um, which joined the side of their nearest register. The middle of the
gate's registers then lay in the column, the builder moved both gates to its east edge
(x 63.4 um), and their branches cross back to the channel::

    u_snoop.g_row[28].u_row_gate.u_icg   at (63.4,136.1)  out  255.0 ps
    clkbuf_1_0_0_..g_row[28].row_clk     at (45.6,118.5)  out  354.6 ps
    u_snoop.g_row[24].row[63]/CLK        leaf net from (63.4,80.2)     453.4 ps

The remedy is to give registers above and below the columns to the copy of their own side by x,
as the trunks do, so that no copy spans a column. It was not run. The late rows also take the
worst hold misses at FF in ``ck4b``: 24 of the 25 worst end in rows 24 and 28 (-168.2 to
-46.2 ps), and the other is the scan input into the core reset synchronizer (-64.0 ps). Setup
at global route is worse than in ``ck4``. The worst paths at SS are data paths with about
520 ps of wire (``u_match.valid_2`` to ``u_collect.head_column[0]``), and the setup miss at FF
was not examined.

Stock tree with the copies
==========================

Run ``ck4c`` built the stock tree, which is the default, with the gate copies on the same
placement, and stopped after the tree stage (34.6 minutes). With placement wires at SS its tree
reached 391.1 ps of insertion and 107.1 ps of skew, with the latest sink at
``u_snoop.next_bits[1][0]``. The slot registers arrived at 353.0 to 355.8 ps, within the bulk
(mean 343.5 ps), and the builder's slot nets kept 71 and 43 sinks at an average sink wire of
12.4 um, against 111 sinks at 53.7 um in ``full3``. Setup after the repair was -60.1 ps, hold
after the capped repair -67.2 ps with 4,454 hold buffers, and it has 2,189 clock cells.

Not run
=======

``ck4c`` was not routed, so the stock tree with the copies has no figure at global route. No run
went past global route, and no repair ran with global-route parasitics. Setup and hold after the
tree were not measured at FF. The clock-pin slews at typical, which sign-off holds to 60 ps,
were not measured.
