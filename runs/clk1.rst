.. ============================================================================
.. clk1.rst    Run clk1, the clock tree against its routed wires
.. ============================================================================

==================================================
Run clk1: the clock tree against its routed wires
==================================================

The designed tree meets its caps on the placement estimate (341.8 ps of insertion and 68.4 ps of
skew at SS in run ``gap8``) but not on the extracted layout of run ``c12`` (431.2 ps and 142.2 ps
at SS, 289.6 ps and 102.0 ps at FF), and its clock-pin slew at TT reaches 160.7 ps on 311 pins.
This record traces the difference on the final database of ``c12``, tries remedies on the tree
database of run ``r1`` at global route, and judges the resulting flow in run ``clk1``.

1. The extracted tree
=====================

Arrivals were read at every clock pin of ``c12``'s final database in one session per corner, once
with the flow's extracted parasitics (``6_final.spef``), once with the global-route estimate of its
``5_1_grt.odb`` and once with the placement estimate that the tree is built against (M5 wires),
all without the OCV derates, as the project's clock check reads them. The check's figures are
reproduced exactly (431.2 ps and 142.2 ps at SS, 160.7 ps and 311 pins at TT).

The table below splits the rise arrival at SS (ps) of the latest sink, the earliest sink and the
pin with the worst slew into cell and wire delay, summed over the levels of the tree. The
estimates are taken on the same final database, trim pads included.

========================================  ====================  =====================  =====================
Sink (clock cells on the path)            Placement estimate    Global route           Extracted
========================================  ====================  =====================  =====================
``u_snoop.g_row[3].row[44]``, late (9)    278.2 + 58.6 = 336.8  301.0 + 119.3 = 420.3  305.7 + 125.5 = 431.2
``u_snoop.g_row[10].row[8]``, early (8)   221.7 + 50.0 = 271.6  223.5 + 57.5 = 281.0   227.9 + 61.1 = 289.0
``u_match.column_2[14]``, worst slew (8)  236.6 + 76.1 = 312.7  240.5 + 123.7 = 364.2  246.0 + 134.6 = 380.6
Mean late arrival of the 15,705 sinks     265.1 + 65.2 = 330.3  270.8 + 78.0 = 348.8   273.5 + 84.1 = 357.6
========================================  ====================  =====================  =====================

The extracted skew of 142.2 ps is 77.8 ps of cell delay and 64.4 ps of wire. The estimate gave
those two sinks 56.5 ps and 8.6 ps. The detailed route adds little: 8.8 ps to the mean sink and
10.9 ps to the latest. The departure is already in the global route, on a few nets per path.

The latest sink takes its excess on two nets, listed below with their wire delay, the slew at
their loads at SS, and the routed length.

================================  ==============  ===============  ===============  ======================
Net (loads)                       Wire, estimate  Wire, extracted  Slew, extracted  Routed, of it M5 to M7
================================  ==============  ===============  ===============  ======================
``clknet_trunk_east`` (3)         28.3 ps         44.5 ps          142.0 ps         150.0 um, 129.6 um
``u_snoop.g_row[3].row_clk`` (4)  4.3 ps          49.5 ps          160.2 ps         137.8 um, 92.7 um
================================  ==============  ===============  ===============  ======================

The east trunk climbs about 100 um from the south edge to its three roots on one BUFx16f. The
gate net of P-vector row 3 has 63 um between its loads and was routed over 138 um, and its
160 ps slew adds 19.6 ps to the pad behind it. In all, 38 gate nets of the row, tag and
memory-write gates take more than 15 ps of wire (up to 50 ps) where the estimate gave 4 to 7 ps.
They have 2 to 4 loads 51 to 72 um apart and were routed over 92 to 173 um.

The slew misses lie on leaf nets. 271 of the 311 pins over 60 ps at TT sit on leaves of the
channel copies of the P-vector row gates, and 301 on the 125 leaves whose registers span more than
60 um. The builder stops dividing a gated net at 15 sinks (CTS-0032, "Max number of sinks is
15"), whatever their spread, so each channel copy's 23 to 27 registers, spread over the height of
the channel, get two leaves of 10 to 17 registers over 108 to 124 um. Their slew is the wire's
own, since it is the same at TT and FF (160.7 ps at ``u_match.column_2[14]``).

The router put the clock nets on the layers listed below (lengths from the final DEF), with the
resistance and capacitance per um of routed length that the extraction gives them.

=====  =====  =======  ==========================  ===========  ===========
Nets   Count  Length   M2, M3, M4, M5, M6, M7      Resistance   Capacitance
=====  =====  =======  ==========================  ===========  ===========
Leaf   1,788  49.7 mm  18%, 39%, 18%, 17%, 2%, 5%  47.9 ohm/um  0.200 fF/um
Upper  1,334  20.8 mm  2%, 4%, 10%, 37%, 27%, 19%  31.3 ohm/um  0.215 fF/um
=====  =====  =======  ==========================  ===========  ===========

The tree is built against M5 (19.3 ohm/um and 0.172 fF/um). The upper nets keep to M5 to M7 as
``set_routing_layers -clock`` asks, and the leaf nets take the signal layers, more than half of
their length on M2 and M3.

2. Trials on the tree of r1
===========================

Remedies were tried on the tree database of ``r1`` (``4_cts.odb``) in sessions of their own: pin
access and the stage's global route with the flow's layer settings, without the repair of the
stage, on one thread. Figures are the clock check's, at SS.

==========  ======================================================  =========  ========  ========  ==========
Run         Change against ``clk_b``                                Insertion  Mean      Skew      Slew at SS
==========  ======================================================  =========  ========  ========  ==========
``clk_b``   none, the global route of the flow                      385.3 ps   329.6 ps  105.3 ps  145.1 ps
``clk_m4``  clock layers M4 to M7                                   398.5 ps   329.3 ps  116.4 ps  172.3 ps
``clk_m3``  clock layers M3 to M7                                   421.8 ps   339.6 ps  136.9 ps  148.1 ps
``clk_n``   double width and spacing on the 13 trunk and root nets  360.0 ps   302.8 ps  99.7 ps   124.9 ps
``clk_t``   the clock trim of the flow                              364.3 ps   318.8 ps  108.3 ps  145.1 ps
``r1``      the whole stage, trim then slew and setup repair        435.3 ps   355.7 ps  172.1 ps  174.0 ps
==========  ======================================================  =========  ========  ========  ==========

A wider clock layer range only moves wire onto the more resistive M3 and M4. The wide rule on the
trunk and root nets takes 25 ps off every sink, with the east trunk at 26.2 ps of wire and 87.9 ps
of slew in place of 48.5 ps and 154.7 ps. The trim itself does no harm: it takes 21 ps off the
insertion and keeps the skew. The stage around it does. In ``r1`` the east trunk ended at 80.1 ps of
wire, against 31.8 ps after the trim in ``clk_t``, with the same loads at the same places, and 23
clock nets, most of them row and tag gate nets, came out more than 10 ps slower. They were bent in
the stage's incremental routes after the first route (trim, slew repair and setup repair). The
trim's own routes did not bend them in ``clk_t``, but which route did so in ``r1`` was not isolated.

3. Changes
==========

The three changes below were made and tried on a branch of the flow. None of them is in the flow
of the present commit, and run ``n1`` ran without them. The trunk rule of the second is the one
that the trials support on its own.

1. Leaf nets whose registers span more than 60 um (``BIE_LEAF_SPAN``) get a level of buffers,
   one copy of the leaf buffer for each group of registers within 30 um (``BIE_LEAF_GROUP``), in
   ``clock.tcl`` ahead of the balance. On ``r1``'s placement 102 leaves were cut and 398 buffers
   added.
2. The trunk and root nets take a rule of double width and spacing on M4 to M7 in
   ``route_pre.tcl``.
3. The clock trim runs after the slew and setup repair of the global-route stage, on the routes
   that the stage leaves.

A wider clock layer range was rejected on ``clk_m4`` and ``clk_m3``. The wire model of the tree
(M5) was left as it is. It gives the routed leaves 40% of their resistance, but the departure
comes from a few bent nets and long leaves, which a uniform model does not foresee.

4. Result at global route
=========================

Run ``clk1`` took the placement of ``r1`` (its ``3_place.odb``, same MD5, RTL of commit 2fbea65)
through the tree stage of the changed flow, on two threads where ``r1`` had four. The stage cut
102 leaves and added 398 group buffers, and its hold repair added 5,057 cells (4,662 in ``r1``).
The global-route stage itself did not run, because the detailed route of run ``n1`` held the
machine's memory. Its tree database was therefore routed as in the trials, with the trunk rule and without the stage's repair and trim (run
``clk1n``). The table below compares it with ``r1`` and with ``clk_n``, the same route on ``r1``'s
tree. Figures are the clock check's.

==================================================  ==========================  ==================  =====================
Figure                                              ``r1``, stage               ``clk_n``           ``clk1n``
==================================================  ==========================  ==================  =====================
Insertion at SS, placement estimate after the tree  340.5 ps                    340.5 ps            340.5 ps
Skew at SS, placement estimate after the tree       69.3 ps                     69.3 ps             83.6 ps
Clock-pin slew at SS, placement estimate            86.6 ps, 62 pins over 60    as ``r1``           58.0 ps, none over 60
Insertion at SS, global route                       435.3 ps                    360.0 ps            361.6 ps
Mean insertion at SS, global route                  355.7 ps                    302.8 ps            302.7 ps
Skew at SS, global route                            172.1 ps                    99.7 ps             107.8 ps
Clock-pin slew at SS, global route                  174.0 ps, 201 pins over 60  124.9 ps, 202 pins  81.9 ps, 51 pins
Overflow left after 30 rounds                       0                           0                   555
Global-route wire                                   1,563,722 um                1,561,338 um        1,574,766 um
==================================================  ==========================  ==================  =====================

The leaf level takes the clock-pin slew at SS from 124.9 ps to 81.9 ps and leaves 51 pins over
60 ps, and it keeps the insertion of ``clk_n``, but the skew rose by 8.1 ps, with a P-vector row
register as the earliest sink, and the route kept 555 overflows after its 30 rounds, where every
trial on ``r1``'s tree cleared them. The flow's trim on that route (run ``clk1t``, 554 delay
buffers out, 270 pads in) brought the insertion at SS to 337.1 ps, under the cap, but the skew to
121.9 ps (against 108.3 ps in ``clk_t``), with a P-vector row register still the earliest sink.
The skew cap is still missed at global route. The overflow must
be found and cleared before the leaf level can stay in the flow.

Not checked
===========

``clk1`` has no global-route stage with its repair and trim, no detailed route and no
extraction, so the stage's figures and the extracted figures of the changes are not known. The
clock-pin slew at TT was not measured on ``clk1n``, nor the FF corner, nor where its overflow lies. The detailed route was not tried with the wide rule on the trunk nets. The trials ``clk_b``
to ``clk_t`` ran without the stage's repair and are comparable with each other only. The trim
after the repair (the third change) has not run in any stage, and the setup figures of that stage
will be read before the trim, which moves the clock latencies after them.
