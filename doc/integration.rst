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

OpenROAD's ``write_timing_model`` gives each output pin the capacitance of its own net and times
the output as the output buffer driving that capacitance and the load at the pin as one lumped
load. The resistance of the wire from the buffer to the pin is left out, and with it the wire's
delay and the slower transition at the pin. The output tables of the models are therefore timed
again in the same session. Every output is timed at no load and at each load index of the written
tables, with ``set_load`` on every output and the parasitics read again for each load, because
OpenSTA times a load that is set after the parasitics wrongly until they are read again. The latest
arrival of each edge and the transition at the pin, without derates, then replace the output's
``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition`` tables
(``scripts/liberty_outputs.py``), and the output's pin capacitance is set to zero, since the
figures already hold its net. The figures are kept in ``build/views/reports/outputs_CORNER.tsv``.

With nothing on the pin, the written model is read at its own pin capacitance, and each delay
there must lie within 1 ps of the re-timed delay at no load, which shows that both time the same
arc. The rewrite stops, and no model is written, on a larger difference, on a group or timing
attribute that it does not read, on an output missing from the model or from the figures, and on a
table that falls as the load rises. ``make check-liberty-outputs-bad`` shows it refusing such
cases. The clock-to-output of the models is the latest arrival at every corner, as
``write_timing_model`` writes it, so the fast model is still optimistic for hold at the top on the
outputs listed in section 1.5.

Each load reads the SPEF again in full, and OpenSTA keeps the memory of every read. On the final
database of run c12 the eight loads took the SS session from 2.8 GB to 7.8 GB and added 7.5 minutes
to it.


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
Mean arrival at the registers                                    349.6 ps      237.1 ps
Latest clock pin                  300 ps or less  350 ps         444.7 ps      320.1 ps
Skew                              60 ps or less   80 ps          195.8 ps      160.9 ps
================================  ==============  =============  ============  ============

The figures come from ``make views`` on the final database of run n1, with the rising edge and
no driver on the ``clk`` port (277.5 ps of mean arrival at TT). The skew is the latest clock pin
less the earliest, with the early and late derates of the constraints. The earliest is a P-vector
row register at both corners, and the latest a P-vector row register at SS and a memory-write
output register at FF. The tree misses its insertion and skew
caps on that database, so it is not a hand-off figure. Figures from a database before routing must
not be used to balance the top, because routing changes the latency of the tree: the same tree
had 341.8 ps of insertion and 68.4 ps of skew at SS on placement estimates.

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

The block has one supply, fed from bumps straight onto its M9 straps. The straps run north to south
over the height of the core, 1.6 um wide with 1.0 um between neighbours. The first is a VSS strap
centred 1.0 um inside the west edge of the core, and VDD and VSS then alternate every 2.6 um, so
each rail repeats every 5.2 um (the Nsanje-BIE Specification, section 8.4). The next VDD strap,
centred at 135.760 um, would cross the east edge of the core at 135.648 um, so VDD has one strap
fewer than VSS. The supply pins are listed below, with x counted from the west edge of the die.

====  ======  =====  ======  =====================================================
Pin   Use     Layer  Straps  Centres in x
====  ======  =====  ======  =====================================================
VDD   power   M9     25      5.760 um to 130.560 um, one every 5.2 um
VSS   ground  M9     26      3.160 um to 133.160 um, one every 5.2 um
====  ======  =====  ======  =====================================================

4.2 Bumps
---------

The block is fed from one 50 um array of bumps that VDD and VSS share as a checkerboard, with a
VSS bump at the centre of the block's core, which puts 7 VSS and 8 VDD bumps over the core (the
Nsanje-BIE Specification, section 8.4). Neighbouring bumps of the two rails are 50 um apart. The
drop figures of the block hold for that alignment alone. A placement of the block at another offset
from the bump array is not covered by its drop analysis, so every copy must stand with the centre of
its core on a VSS bump. A shift by 50 um in x or in y alone would put a VDD bump there.
The block takes the whole drop limit of 3% at 1.25 times the virus power, because it is fed straight
from the bumps. A chip grid between the bumps and the block's M9 straps would add its own drop, which
that limit does not allow for.

The power figures are listed below.

=====================================  ===================================  ============  ==================================
Figure                                 Limit                                Measured      Run that gives it
=====================================  ===================================  ============  ==================================
Virus power                            at least 1.3 times the workload's    1.23 times    run m2, own power-ratio check
                                       cell power                                         (47.652 mW over 38.652 mW at TT)
Static drop at virus power, each rail  2.4% (3% at 1.25 times)              2.16% VDD,    run m2, sign-off's drop check
                                                                            2.06% VSS     on the routed layout; grid
                                                                                          only 2.24% and 2.14%
                                                                                          (run grid_drop5)
=====================================  ===================================  ============  ==================================


5. Outline and placement
========================

5.1 Outline
-----------

The outline has stood since the RTL freeze (the Nsanje-BIE Specification, section 11). The flow
takes the core size from its settings and adds the same margin on every side, which gives the
figures below. Coordinates in these notes count from the lower-left corner of the die, which is the
origin of the views.

=====================  ================================================================
Figure                 Value
=====================  ================================================================
Die                    137.808 um by 207.360 um
Core                   133.488 um by 203.040 um, from (2.160, 2.160) um to
                       (135.648, 205.200) um
Margin, die to core    2.16 um on each side
Signal routing layers  M1 to M7
Supply straps          M8 and M9, with the supply pins on M9
=====================  ================================================================

5.2 Orientation
---------------

The views describe the block at R0, with the pins of the LLC pipeline on the west edge, those of
the mesh stop on the east edge, and the clocks, resets, register port and scan on the south edge.
The Nsanje-BIE Interface, section 8.4, has the west edge abut the LLC pipeline and the east edge
face the mesh stop across the slice. The sources set no other rule on orientation, and the
abstract declares no SYMMETRY. A turn by 90 degrees would set the edge pins and the supply straps
across the preferred directions of their layers, and is not considered. The effect of the four
other orientations on the pins is listed below.

===========  ==========================================================================
Orientation  Pins
===========  ==========================================================================
R0           As built (section 6).
MY           The west and east edges trade places, with the word bands in the same
             order from south to north. The south edge is reversed, with ``scan_out``,
             the register port and the resets west of ``clk`` and ``scan_en`` and
             ``scan_in`` east of it.
MX           The pins of the south edge move to the north edge. The west and east edges
             keep their sides, with the bands in reverse order (word 7 at the south end)
             and the bits of each band reversed.
R180         Both of the above.
===========  ==========================================================================

A copy in MY or R180 therefore keeps the facing of the Interface only where the slice around it is
mirrored as well, with its LLC pipeline east of the block. The timing models and the parasitics do
not depend on the orientation. The bump grid of section 4.2 is symmetric about the centre of the
core, which is also the centre of the die, so a mirrored copy meets its bumps as the mirror image of
the R0 copy that the drop analysis covers.

5.3 Layers over the block
-------------------------

The block uses every layer up to M9, as listed below.

=====  ==================================================  ====================================
Layer  In the block                                        For the top over the block
=====  ==================================================  ====================================
M1     Cell pins and supply rails                          Obstructed in the LEF
M2     Signal wires and supply rails                       Obstructed in the LEF
M3     Signal wires                                        Obstructed in the LEF
M4     Signal wires and the west and east pins             Obstructed in the LEF
M5     Signal wires, supply straps and south pins          Obstructed in the LEF
M6     Signal wires, supply straps and west and east pins  Obstructed in the LEF
M7     Signal wires, supply straps and south pins          Obstructed in the LEF
M8     Supply straps east to west, 1.6 um wide, each rail  Obstructed in the LEF
       every 5.2 um, not pins
M9     Supply straps north to south (section 4.1), the     Bump connections only
       supply pins
=====  ==================================================  ====================================

M7 is the block's top signal layer, and M8 and M9 carry its supply alone. The top routes nothing
over the block. M9 is not obstructed, but its straps stand 1.0 um apart, which is the spacing that
ASAP7 requires beside a strap 1.6 um wide along a parallel run of 1.8 um or more, so no wire of the
top fits between them over the core. Signals of the top go around the block and reach it at its
edge pins.


6. Pins
=======

6.1 Edges
---------

Every signal pin stands at the die boundary, on every second routing track of the two pin layers of
its edge. The tracks of both layers are merged by position, so the pins of a group fall on either
layer as the tracks come. The north edge has no pins. The pins of each edge are listed below,
counted from the port widths of the RTL top, which do not depend on ``ENTRIES``.

======  =================================  =====  ======  ====================================
Edge    Faces                              Pins   Layers  Span of the pin groups
======  =================================  =====  ======  ====================================
West    LLC pipeline                       1,246  M4, M6  y from 17.772 um to 189.584 um
East    Mesh stop, across the slice        1,846  M4, M6  y from 17.680 um to 189.612 um
South   Register master, scan, clocks and  112    M5, M7  x from 38.904 um to 108.904 um
        resets
North   None                               0
Total                                      3,204
======  =================================  =====  ======  ====================================

6.2 Pin groups
--------------

The pins of the 576-bit and 512-bit buses are ordered by word along their edge, level with the
macro of that word (the Nsanje-BIE Specification, section 8.3). The pins of a word interleave its
buses bit by bit, with bit 64k of each bus at the south end of the band of macro k, and the check
bits (bits 512 to 575) lie in the band of macro 8. The control pins sit in the band of macro 8, at
the middle of the west and east edges, and ``clk`` enters at the middle of the south edge. The
groups are listed below, from south to north on the west and east edges and from west to east on
the south edge. Bit b of a port is written port[b].

+--------------------------------------------+-------+--------+-------+----------------------------------------+
| Group                                      | Edge  | Layers | Pins  | Place and order                        |
+============================================+=======+========+=======+========================================+
| ``vic_line``, ``hit_data`` [64k+63:64k]    | West  | M4, M6 | 1,024 | Band of macro k for k from 0 to 7,     |
|                                            |       |        |       | ``vic_line[b]`` then ``hit_data[b]``   |
|                                            |       |        |       | for each bit b from the south.         |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``vic_valid``, ``vic_ready``,              | West  | M4, M6 | 106   | Lowest 10 um of the band of macro 8,   |
| ``vic_addr``, ``vic_cv``                   |       |        |       | in this order.                         |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``vic_line`` [575:512]                     | West  | M4, M6 | 64    | Band of macro 8, north of the intake   |
|                                            |       |        |       | control.                               |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``lkp_valid``, ``lkp_addr``, ``lkp_core``, | West  | M4, M6 | 52    | Band of macro 8, north of the check    |
| ``lkp_ready``, ``lkp_ans_valid``,          |       |        |       | bits, in this order.                   |
| ``lkp_ans``, ``hit_valid``                 |       |        |       |                                        |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``rsp0_data``, ``rsp1_data``, ``mw_data``  | East  | M4, M6 | 1,536 | Band of macro k for k from 0 to 7,     |
| [64k+63:64k]                               |       |        |       | ``rsp0_data[b]``, ``rsp1_data[b]``     |
|                                            |       |        |       | then ``mw_data[b]`` for each bit b     |
|                                            |       |        |       | from the south.                        |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| Channel 0 control: ``snp0_valid``,         | East  | M4, M6 | 70    | Lowest 8 um of the band of macro 8, in |
| ``snp0_addr``, ``snp0_core``,              |       |        |       | this order.                            |
| ``snp0_entry``, ``snp0_credit``,           |       |        |       |                                        |
| ``rsp0_valid``, ``rsp0_entry``,            |       |        |       |                                        |
| ``rsp0_core``, ``rsp0_kind``,              |       |        |       |                                        |
| ``rsp0_credit``                            |       |        |       |                                        |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``rsp0_data``, ``rsp1_data`` [575:512]     | East  | M4, M6 | 128   | Band of macro 8, north of channel 0,   |
|                                            |       |        |       | interleaved as the words.              |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``mw_valid``, ``mw_ready``, ``mw_addr``    | East  | M4, M6 | 42    | North of the check bits, in this       |
|                                            |       |        |       | order.                                 |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| Channel 1 control, as channel 0            | East  | M4, M6 | 70    | Highest 8 um of the band of macro 8,   |
|                                            |       |        |       | moved north by the check bits.         |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``scan_in``, ``scan_en``                   | South | M5, M7 | 17    | From 30 um to 1 um west of the middle  |
|                                            |       |        |       | of the edge, ``scan_in[0]`` to         |
|                                            |       |        |       | ``scan_in[15]`` then ``scan_en``.      |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``clk``                                    | South | M7     | 1     | Middle of the edge, at x = 68.880 um,  |
|                                            |       |        |       | the slot nearest to 68.904 um.         |
+--------------------------------------------+-------+--------+-------+----------------------------------------+
| ``rst_n``, ``reg_clk``, ``reg_rst_n``,     | South | M5, M7 | 94    | From 1 um to 40 um east of the middle, |
| ``reg_req``, ``reg_wr``, ``reg_ack``,      |       |        |       | in this order.                         |
| ``reg_addr``, ``reg_wdata``,               |       |        |       |                                        |
| ``reg_rdata``, ``scan_out``                |       |        |       |                                        |
+--------------------------------------------+-------+--------+-------+----------------------------------------+

6.3 Word bands
--------------

Each macro owns the part of the west and east edges between the midpoints to the centres of its
neighbours, and the outer bands end at the outer edges of the lowest and the highest macro. The
macro centres step by 18 um, half the macro pitch of 36 um in each column (the Nsanje-BIE
Specification, section 8.1). The bands are listed below from south to north.

=====  ===================================  ==============================
Macro  Pins                                 Band in y
=====  ===================================  ==============================
0      Word 0                               17.664 um to 40.664 um
1      Word 1                               40.664 um to 58.664 um
2      Word 2                               58.664 um to 76.664 um
3      Word 3                               76.664 um to 94.664 um
8      Check bits and control               94.664 um to 112.664 um
4      Word 4                               112.664 um to 130.664 um
5      Word 5                               130.664 um to 148.664 um
6      Word 6                               148.664 um to 166.664 um
7      Word 7                               166.664 um to 189.664 um
=====  ===================================  ==============================

Each group spreads its pins evenly over its interval, and each pin then takes the nearest free slot
that keeps the order. On the east edge the control of each channel has 8 um of the 18 um band of
macro 8, which leaves 2 um for the 170 check-bit and memory-write pins between them. Those take the
next free slots to the north, up to y = 111.948 um, and the control of channel 1 (112.016 um to
115.788 um) and the lowest pins of word 4 follow about 3.2 um north of their intervals. The order
along every edge holds. The LEF gives the position of each pin.


7. Resets
=========

7.1 Reset ports
---------------

Both resets are synchronous and active low, each behind a two-flop synchronizer in its own clock
domain, because the ASAP7 scan flip-flops have no asynchronous reset. Each clock must therefore run
while its reset is low. The mission-mode constraints time both reset ports as inputs of their
clocks. The reset ports are listed below.

=============  ===========  ===========  ===================  =================================
Port           Clock        Input delay  Synchronizer         Driven by
=============  ===========  ===========  ===================  =================================
``rst_n``      ``clk``      500 ps       Two flip-flops at    The slice's core reset, shared
                                         the top level        with the LLC pipeline and the
                                                              mesh stop
``reg_rst_n``  ``reg_clk``  4 ns         Two flip-flops in    The register master's reset, which
                                         the register port    may be asserted alone
=============  ===========  ===========  ===================  =================================

7.2 Release of the core reset
-----------------------------

If ``rst_n`` is first sampled high at the edge that ends cycle r, the core logic runs from cycle
R = r+2, which is the block's release. ``lkp_ready`` is high from cycle R+1, and ``vic_ready`` from
R+1 at the earliest. The block grants its four response credits on each channel in cycles R+16 to
R+19, and no snoop leaves before the mesh stop has granted snoop credits (the Nsanje-BIE Interface,
section 6.1).

The releases of the LLC pipeline and the mesh stop, each counted after its own synchronizer, must
differ from the block's by less than ``CREDIT_START_DELAY`` = 16 cycles of ``clk``, before or after
it, so by 15 cycles at most (the Nsanje-BIE Interface, section 8.3, and the Nsanje-BIE
Specification, section 6.2). The sources set no order within that window.

The window comes from the credited channels on the east edge. Each receiver starts granting its
depth, one pulse a cycle, 16 cycles after its own release, each sender starts with no credit, and
after the first grant a credit returns only for a transfer taken (the Nsanje-BIE Interface, section
4.3). When the block is released first, the mesh stop must run by cycle R+16 to count the block's
first response credit. When the mesh stop is released first, its snoop credits arrive from 16
cycles after its release, and the block must run by then. A pulse that reaches a side still in reset
is lost and never granted again, so a wider window leaves the channel with fewer credits than its
depth until the next core reset. With the whole grant of both snoop channels or of both response
channels lost, no snoop leaves or no response returns, and an entry with a core to snoop never
frees.

The west edge carries no credits. ``vic_ready`` and ``lkp_ready`` stay low until the core logic
runs, so an LLC pipeline released first waits for them. The Interface holds the LLC pipeline to the
same window all the same.

7.3 Core reset while the register port runs
-------------------------------------------

A low level of ``rst_n`` sampled at one edge resets the core logic. If it is first sampled low at
the edge that ends cycle a, the core logic is in reset from cycle a+2, its valid, ready and credit
outputs are low from cycle a+3, and transfers in cycles a to a+2 are lost with everything else in
flight (the Nsanje-BIE Interface, section 6.1). The register port keeps running and sees the core
reset through STATUS.CORE_UP, which can miss a core reset shorter than three ``reg_clk`` cycles. A
BIST request then survives the reset and starts a new run once the core logic runs (the Nsanje-BIE
Interface, section 5). To end every BIST request with a core reset, the slice must hold ``rst_n``
low for at least three ``reg_clk`` cycles (30 ns).

``reg_rst_n`` may be asserted alone. The register master is reset with it, or it starts again any
access that it had under way (the Nsanje-BIE Interface, section 8.3).

A scan load leaves the registers in any state, including states that mission mode never reaches,
such as a BIST run flag set in the idle state. The core logic may then drop every response until
its next reset, so ``rst_n`` must be held low, as above, after every scan test and before mission
traffic starts.


8. Rules on the slice
=====================

Each copy serves one slice. Its west edge connects to the LLC pipeline of that slice, its east edge
to the mesh stop of that slice, and its ``rst_n`` to the core reset of that slice. The block relies
on the rules below, which the slice must keep.

8.1 LLC pipeline
----------------

The rules on the LLC pipeline are listed below with their sections of the Nsanje-BIE Interface.

===========  ===============================================================================
Section      Rule
===========  ===============================================================================
4.2, 8.1     The LLC raises ``lkp_valid`` only while ``lkp_ready`` is high, for one lookup a
             cycle at most. A lookup raised while ``lkp_ready`` is low is ignored.
3, 8.1       The LLC installs a line only after a lookup of its address has answered MISS,
             never after HIT or STALL. It therefore never hands over a victim whose address
             is live or queued in the block.
8.1          The LLC hands a line over only while none of its lookups of that address is in
             flight (accepted and not yet answered). A MISS that arrives after the line is
             installed joins that install and does not install the line again.
3, 8.1       After a STALL the LLC retries the lookup later. The block keeps no record of
             stalled lookups.
3, 8.1       ``hit_data`` is forwarded to the requesting core alone.
===========  ===============================================================================

A victim whose address is live in the block is held at the head of the intake queue until the
entry frees, and lookups of the address answer STALL meanwhile (the Nsanje-BIE Interface, section
7). The LLC never causes this case, so the hold is a guard only.

8.2 Mesh stop and cores
-----------------------

The rules on the mesh stop and the cores are listed below with their sections of the Nsanje-BIE
Interface.

===========  ===============================================================================
Section      Rule
===========  ===============================================================================
8.2          A core answers each snoop once, on either response channel, with ``snpK_entry``
             and ``snpK_core`` echoed in ``rspK_entry`` and ``rspK_core``.
8.2          A core answers FILLPEND only while a fill of the line is committed to it and on
             its way, from the cycle in which ``lkp_ans`` carries HIT for its request, or
             from a MISS that the LLC serves to it, until the data has arrived. A request
             that got STALL has no fill in flight.
8.2          A core with a committed fill answers FILLPEND, also when the snoop arrives
             before the hit data.
4.3          The mesh stop sends a response as one cycle of ``rspK_valid``, and only against
             a response credit.
8.2          The mesh stop orders an accepted memory write before any later read of the same
             address, and keeps the memory writes to one address in the order of acceptance.
8.2          For the sustained rate the mesh stop returns the credit of a snoop within 8
             cycles of the snoop on the port. A slower return costs throughput alone.
===========  ===============================================================================


9. Scan test
============

9.1 Chains
----------

Every flip-flop of the block is a scan flip-flop (ASAP7 ``SDFHx*``), and every clock gate is opened
by ``scan_en``. The flip-flops are stitched after placement into 16 chains by location, so the order
of each chain is that of the final netlist and no separate chain description is delivered. Run
``n1`` stitched 15,778 flip-flops into chains of 986 and 987. The chain ports are listed below.

===================  =====  =====  =======================================================
Port                 Dir    Width  Use
===================  =====  =====  =======================================================
``scan_en``          in     1      High for shift. Each scan flip-flop then loads SI.
``scan_in[k]``       in     16     Input of chain k, on the south edge.
``scan_out[k]``      out    16     Output of chain k, driven by the last flip-flop of the
                                   chain through a buffer.
===================  =====  =====  =======================================================

The ASAP7 scan flip-flop has only an inverted output, so each link runs from one flip-flop's QN to
the next one's SI and the data inverts at every stage. The pattern tool must take the inversions
from the netlist. ``make check-scan-shift`` shifts a pattern through every chain of a netlist in
Icarus and checks it at ``scan_out``.

The 57 flip-flops of the register port run on ``reg_clk``. They form the tail of one chain (chain 4
in run ``n1``), behind a lock-up latch (``DLLx1``, instance ``scan_lockup_K``) clocked with the
last ``clk`` flip-flop ahead of it, and that chain's ``scan_out`` is timed from ``reg_clk``. No
chain ends on the first stage of a synchronizer.

9.2 Shift
---------

Shift runs at 100 MHz on both clocks, which the tester drives from one source, so ``clk`` and
``reg_clk`` must be pulsed together during shift. ``nsanje_bie_shift.sdc`` gives the shift timing
with ``scan_en`` held at 1 by case analysis. The scan inputs and ``scan_en`` keep the 500 ps input
budget of the south edge against ``clk``. Capture uses the mission constraints of
``nsanje_bie_func.sdc`` with ``scan_en`` low. The macros are not scanned, and the memory BIST of
section 10 tests them.

After a scan test, ``rst_n`` must be held low as section 7.3 gives before mission traffic starts.


10. Memory BIST
===============

The memory BIST runs March C- over all 64 rows of all nine macros at the speed of ``clk`` and is
started and read through the register port (the Nsanje-BIE Interface, section 5). The core logic
must be running (STATUS.CORE_UP at 1), and the block drains its entries before the run starts, so
the LLC may keep sending lookups and the mesh stop its responses. The procedure is listed below.

1. Read STATUS at 0x08 and wait for CORE_UP (bit 0) at 1.
2. Write 1 to BIST_CTRL at 0x0C. This clears BIST_RESULT and raises the request, and intake closes
   within a cycle of the request reaching ``clk``.
3. Read BIST_RESULT at 0x10 until DONE (bit 16) is 1. In the bench a run ends about 540 ``clk``
   cycles after the write to START when no victim is held (run ``n1``, ``+test=regs_bist``).
4. The run has passed when FAIL (bits 8 to 0) is 0. Bit k at 1 names macro k.

START returns to 0 by itself once the run is over, and intake reopens when the request and its
acknowledge have fallen. A write of 0 to START aborts a run. While a run is active, lookups answer
MISS and responses are dropped and counted in RSP_DROP, so a run belongs in a quiet period of the
slice or in a test step.

The macros of this block are ``fakeregfile_64x64`` register files with a typical Liberty view only.
The result of BIST on the final netlist, and with a stuck bit planted in one macro's model, is given
in section 13.


11. Known limitations
=====================

The limitations that a user of the block must plan for are listed below.

- An uncorrectable word of a line leaves unchanged on ``hit_data`` and ``mw_data`` with no error
  flag. It shows only in the ECC_UE count (the Nsanje-BIE Specification, section 4.2), so software
  must read ECC_UE to learn of it.
- A core reset shorter than three ``reg_clk`` cycles may not be seen by the register port, so a
  BIST request can survive it (section 7.3).
- The timing models carry only the latest arrival of each output, so hold at the top is
  optimistic on outputs whose early and late paths differ (section 1.2).
- The drop figures hold only for a copy placed at the analysed offset from the bump grid
  (section 4.2).
- The macros have a typical Liberty view only and no layout. Timing through them, their power and
  their layout are estimates (section 12).


12. Estimates
=============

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


13. Status
==========

The block is not signed off. The figures below come from run m2, the layout and ``make
signoff`` of the present RTL (flow of commit 0cfc228); the figures of sections 1 to 3 and 9 were
written from run n1, the RTL before its mends, unless they name m2.

- Setup misses by 269.6 ps at SS on 3,597 endpoints and by 36.0 ps at TT on 39, and holds at FF;
  one ``snp1_addr`` output misses its budget by 26.6 ps at SS. Hold misses by 38.9 ps at FF on 736
  endpoints. All of these are inside the block. The models and the block agree at the ports.
- The insertion delay and skew of ``clk`` miss their caps on the routed tree (455.3 ps and
  161.4 ps at SS).
- The static drop at the virus power is 2.16% on VDD and 2.06% on VSS (sign-off), under 2.4%,
  with every copy on the shared 50 um bump array as section 4.2 requires. The virus power is 1.23
  times the workload's standard-cell power (section 4.2).
- LVS (connectivity), the routing checks, the supply grid and DRC pass. ASAP7 has no antenna
  rules.
- Sign-off's comparison of the final netlist with the RTL fails on run m2 (four registers with a
  difference, 7,516 left unmatched); its cause is not yet known. The final netlist equals the
  synthesized one and passes the 24 bench runs on the netlist, memory BIST among them, and the
  fault check passes.
- ``make check-liberty-ports`` passes on m2's views, every figure within 5 ps of the block's own
  timing at SS and FF, and ``make check-views`` passes on the whole set.
- The models carry only the latest arrival of each output (section 1.2), so hold at the top is
  optimistic where an output's early and late paths differ.
