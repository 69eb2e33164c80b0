.. ============================================================================
.. integration.rst    Nsanje-BIE views and notes for chip integration
.. ============================================================================

============================
Nsanje-BIE Integration Notes
============================

Nsanje-BIE is hardened once as a flat ASAP7 block of 137.808 um by 207.36 um and placed 32 times
on the die, once beside the tag pipeline of each LLC slice. The chip is built from the views listed
below, and the ports and their protocols are given in the Nsanje-BIE Interface.


1. Views
========

``make views`` writes the views into ``build/views/`` from the final database of the flow and then
checks them against each other. Every view is written from that one database. The files are listed
below.

=========================  ============  ===================================================================
File                       View          Content
=========================  ============  ===================================================================
``nsanje_bie.gds``         Layout        GDS of the final database, top cell ``nsanje_bie``.
``nsanje_bie.lef``         Abstract      Outline, signal pins, supply pins and obstructions.
``nsanje_bie_ss.lib``      Timing, SS    Timing model of the mission mode at the slow corner.
``nsanje_bie_tt.lib``      Timing, TT    Timing model of the mission mode at the typical corner.
``nsanje_bie_ff.lib``      Timing, FF    Timing model of the mission mode at the fast corner.
``nsanje_bie.v``           Netlist       Final gate-level netlist, without fill, taps and supply ports.
``nsanje_bie_ss.spef``     Parasitics    Extracted parasitics of the routed block, read at SS.
``nsanje_bie_tt.spef``     Parasitics    Extracted parasitics of the routed block, read at TT.
``nsanje_bie_ff.spef``     Parasitics    Extracted parasitics of the routed block, read at FF.
``nsanje_bie_func.sdc``    Constraints   Mission-mode constraints, resolved for the layout.
``nsanje_bie_shift.sdc``   Constraints   Scan shift constraints, resolved for the layout.
``nsanje_bie_mbist.sdc``   Constraints   Memory BIST constraints, resolved for the layout.
=========================  ============  ===================================================================

The target of each view is ``view-gds``, ``view-lef``, ``view-netlist``, ``view-liberty-CORNER``,
``view-spef-CORNER`` and ``view-sdc-MODE``, with the corners ``ss``, ``tt`` and ``ff`` and the modes
``func``, ``shift`` and ``mbist``. The clock reports of section 3 are written to
``build/views/reports/``. ``make check-views`` checks an existing set again, and
``make check-views-bad`` shows the check failing on a faulty set.

The check fails when a view is missing, empty or unreadable, or when the views disagree. It holds
the LEF pins, the Liberty pins, the SPEF ports and the ports named in each SDC to the netlist's
ports, and requires the clock pin ``clk`` with its insertion delay in every timing model, a
clock-to-output that falls from SS to TT to FF, a single top design in the SPEF and the GDS, signal
pins on the block's edges, supply pins on M9 alone, obstructions on M1 to M8 and none on M9.

``make check-liberty-ports`` compares the port arcs of the SS and FF models with the block's own
port timing (section 1.5), and ``make check-liberty-ports-bad`` shows that check failing on faulty
cases.

Views can also be written from an earlier stage with ``FLOW_STAGE`` (for example
``make views FLOW_STAGE=4_1_cts``). Such views are for trials only. No SPEF is written before
routing, and the timing models then rest on placement estimates of the wires.

1.1 Abstract
------------

The signal pins stand on M4 and M6 on the west and east edges and on M5 and M7 on the south edge,
as placed in the Nsanje-BIE Specification, section 8.3. M1 to M8 are obstructed over the whole
block. The block's M8 straps are not pins, so the top must not run its own M8 across the block.
M9 carries the supply pins and is otherwise free. OpenROAD's abstract obstructs every occupied
layer in full, which would cover the M9 pins. The session that writes the abstract therefore finds
the M9 straps and the V8 vias below them by query, requires each to lie inside a supply pin, and
removes them from its own copy of the block before the abstract is written. A shape on M9 outside
the pins stops the session, and a signal wire on M9 would obstruct the layer, which the check fails.

1.2 Timing models
-----------------

Each model is written by OpenROAD in a session that holds its own corner alone. With several
corners loaded, the fast model would carry the slow corner's clock-to-output delays, and hold misses
at the top would be hidden. The models are written from a copy of the block's mission-mode
constraints without the driving cell on the inputs and without the loads on the outputs. The model
would otherwise count the driving cell's delay into every arc. The top applies its own drivers and
loads. The models carry no clock uncertainty and no derate, which the top applies as well. The
area in the models is the sum of the block's cell areas, not its outline, which the LEF gives. The
models describe mission mode, in which ``scan_en`` is held low, so ``scan_en`` has no arc. Register
port bits that the logic never reads (``reg_wdata[31:2]``) or that read the same value in every
register (11 bits of ``reg_rdata``) have no arc either.

1.3 Parasitics
--------------

The parasitics are extracted by OpenRCX with the platform's rules, one session for each corner.
ASAP7 has one set of extraction rules with a single process corner and no temperature dependence,
so the three SPEF files hold the same resistances and capacitances and differ only in their date
line. All are supplied so that a top can read one for each corner with ``read_spef -corner``.
Wire resistance at 100 C is therefore not raised at the slow corner.

1.4 Constraints
---------------

Each mode's constraint set is written as OpenSTA writes it after reading the layout with the SS
parasitics, with the port budgets tied to the register whose clock arrival is nearest the mean.
They are given in ps and fF. The memory BIST constraints time every mission path at the mission
clock, so ``nsanje_bie_mbist.sdc`` equals ``nsanje_bie_func.sdc``.

1.5 Port timing of the models
-----------------------------

The block's sign-off keeps no timing figure for each port. Its timing folder for each mode and
corner holds the endpoint slacks, output ports among them against the port budgets, and the worst
paths, but nothing for each input. The models are therefore compared with a session of the views'
own (``build/views/reports/ports_ss.tsv`` and ``ports_ff.tsv``), on the same database and SPEF,
with the mission-mode constraints less the driving cells, in which every port stands at the edge of
its clock with no uncertainty and no derate. Each setup and hold constraint of an input and each
clock-to-output of an output must lie within 5 ps of that session's figure. An output's table is
read at the load that the constraints set (4 fF, 8 fF on the east edge) plus the pin's own
capacitance in the model.

A model gives each output one clock-to-output, which is the latest arrival. Outputs whose earliest
arrival lies more than 5 ps ahead of the model's shorter edge are listed by the check, because the
model is optimistic for hold at the top on those outputs.


2. Corners
==========

The three corners of the views are listed below.

======  =============  =======  ===========  ================================  =====================
Corner  Cells          Voltage  Temperature  Register file macros              Parasitics
======  =============  =======  ===========  ================================  =====================
ss      ASAP7 SS NLDM  0.63 V   100 C        Typical view                      OpenRCX, one rule set
tt      ASAP7 TT NLDM  0.70 V   25 C         Typical view                      OpenRCX, one rule set
ff      ASAP7 FF NLDM  0.77 V   0 C          Typical view                      OpenRCX, one rule set
======  =============  =======  ===========  ================================  =====================

Setup is judged at the slow corner and hold at the fast corner, both with 5% OCV on cells and wires
and a derate of 1.10 and 0.90 on the register files, which have a typical view only.


3. Clock
========

3.1 Insertion delay
-------------------

The insertion delay of ``clk`` is the latency from the ``clk`` pin to the clock pins of the block's
registers. Each timing model gives its spread as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, and ``build/views/reports/clock_ss.rpt``,
``clock_tt.rpt`` and ``clock_ff.rpt`` give the mean arrival, the latency range and the skew. The
figures are listed below.

================================  ==============  =============  ============  ============
Figure                            Target          Limit          Slow          Fast
================================  ==============  =============  ============  ============
Mean arrival at the registers                                    not measured  not measured
Latest clock pin                  300 ps or less  350 ps         not measured  not measured
Skew                              60 ps or less   80 ps          not measured  not measured
================================  ==============  =============  ============  ============

The figures come from ``make views`` on the final database, and the limits are judged by the
block's sign-off run. Before routing, on placement estimates of the wires, run cts_tree measured a
mean arrival of 329.6 ps and a skew of 168.7 ps at SS, with the macro clock pins latest (447.8 ps).
That tree misses the insertion and skew caps. Figures from a database before routing must not be
used to balance the top, because routing changes the latency of the tree.

3.2 Balancing with the slice
----------------------------

The slice's tag and data arrays are balanced to an insertion delay of 350 ps, counted from the
root of the slice's tree. The slice's tree drives the block's ``clk`` pin ahead of its arrays by the
block's own insertion delay at each corner, which the timing models give (section 3.1), so the
block's registers are clocked in line with the arrays at every corner. The block's insertion has a
cap of 350 ps and no floor (the Nsanje-BIE Specification, section 8.5).

The port budgets count from the block's own mean arrival, which this balance lines up with the
slice's arrays. At the top, hold at the ports is judged with the fast model, whose clock-to-output
includes the block's fast-corner insertion.

A top tree builder that balances the block against the arrays adds delay ahead of the ``clk`` pin.
OpenROAD's builder takes the block's insertion from the ``clock_tree_path`` arcs of the models
unless it is run with ``-no_insertion_delay``. Those arcs span the earliest and latest clock pins,
not the mean, so the balanced tree must be checked against the mean arrival in the clock report.

3.3 Port budgets
----------------

The port budgets of the block are those of the Nsanje-BIE Specification, section 9.1. They count
from the mean clock arrival at the block's registers, with a BUFx2 LVT driver on each input and a
load of 4 fF (8 fF on the east edge) on each output. The slice's side of every port must meet the
rest of the period.


4. Power
========

4.1 Supply pins
---------------

The block has one supply, fed from bumps straight onto its M9 straps. The supply pins are listed
below.

====  ======  =====  ================================================================
Pin   Use     Layer  Shapes
====  ======  =====  ================================================================
VDD   power   M9     14 straps 1.6 um wide running north to south, one every 10 um
VSS   ground  M9     15 straps 1.6 um wide running north to south, one every 10 um,
                     5 um east of the VDD straps
====  ======  =====  ================================================================

4.2 Bumps
---------

Each rail is fed from its own 50 um square grid of bumps, with the VSS grid offset from the VDD
grid by 25 um in x and in y and a VSS bump at the centre of the block's core (the Nsanje-BIE
Specification, section 8.4). The drop figures of the block hold for that alignment alone. A
placement of the block at another offset from the bump grid is not covered by its drop analysis.
The block takes the whole drop limit of 3% at 1.25 times the virus power, because it is fed straight
from the bumps. A chip grid between the bumps and the block's M9 straps would add its own drop, which
that limit does not allow for.

The power figures are listed below.

=====================================  ===================================  ============  ==================================
Figure                                 Limit                                Measured      Run that gives it
=====================================  ===================================  ============  ==================================
Virus power                            at least 1.3 times the workload's    not measured  bench run test=virus, then power
                                       cell power
Static drop at virus power, each rail  2.4% (3% at 1.25 times)              not measured  sign-off run, drop check
=====================================  ===================================  ============  ==================================


5. Estimates
============

The nine ``fakeregfile_64x64`` register files have a typical Liberty view only, no characterized
power and no layout. The figures that rest on them are estimates, as listed below.

========================================  ===================================================================
Figure                                    Why it is an estimate
========================================  ===================================================================
Timing of paths through the macros        Typical arcs with a derate of 0.90 and 1.10 stand for FF and SS.
                                          The models' port arcs start or end at registers, so these paths
                                          stay inside the block.
Macro clock and data pin loads            Typical pin capacitances are used at both corners. A macro clock
                                          pin was the latest clock pin of the tree in run cts_tree.
Power and static drop                     Each macro counts as 4 mW at one read and one write per cycle.
Layout of the macros                      The GDS holds each macro as an empty cell, and DRC and LVS see
                                          it as a black box. Its layout must come from the memory's views.
========================================  ===================================================================


6. Status
=========

The block is not signed off. The items below are open.

- Setup at SS, hold at FF, port budgets and skew have not been judged on extracted parasitics by a
  sign-off run of the final database.
- The insertion delay and skew of ``clk`` miss their caps on the routed tree (section 3.1).
- The virus power and the static drop at virus power are not measured (section 4.2).
- DRC, LVS and antennas of the final layout have not been run.
- Memory BIST has passed on the RTL only, not on the final netlist.
- The port arcs of the models have been compared only on trial views of the database after the
  clock tree, with placement estimates of the wires. Setup and hold agreed with the block within
  0.1 ps, but the clock-to-output of 125 outputs at SS and 151 at FF, nearly all on the east edge
  (8 fF), was up to 15.4 ps and 20.8 ps shorter in the model than in the block, so
  ``make check-liberty-ports`` fails. The model's output tables appear to grow with the load by the
  output buffer's delay alone, without the wire from the buffer to the pin. At SS the block gave
  608.9, 639.4 and 708.9 ps on ``mw_data[59]`` at 1.44, 8 and 23.04 fF, and the model 606.4, 624.0
  and 662.5 ps. That output's buffer drives 87.7 ps of wire to its pin.
- Before the present views, every model was written from the full constraints, driving cells
  included, because the flow's settings overrode the variable that named the model's copy.
