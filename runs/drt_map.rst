.. ============================================================================
.. drt_map.rst    Detailed-route violations of full5 and ck6 by place and cause
.. ============================================================================

===================================================
Route violations of runs full5 and ck6, by cause
===================================================

The detailed routes of runs ``full5`` (stock tree) and ``ck6`` (designed tree, same placement) left
9,265 and 9,169 violations after their two passes. This record places them against the macros, the
channel, the edge pins, the supply straps, the units and the global route, with ``make
route-violations`` (``flow/scripts/route_dump.tcl`` on ``5_1_grt.odb`` and
``scripts/route_violations.py`` on ``5_route_drc.rpt``). The first pass left 40,737 violations, but
the route wrote only its final report, so the places below are those of the 9,265 left after the
second pass. The first pass's own table in ``5_2_route.log`` was mostly M2: eolKeepOut 10,158,
Recheck 4,648, Short 2,354 and EOL 1,732.

``full5_violations.png`` has four panels on 5 um bins: violations, cell utilization, the leading
unit and global-route usage on the worst layer, with the macros outlined.

By cause
========

Each violation takes the first cause in the order of the table that matches it. The figures of
``ck6`` are within a few percent of these.

===============================================  ======  ======
Cause (``full5``)                                Count   Share
===============================================  ======  ======
Macro pin edge, 273 on the mirrored west column  305     3.3%
Other macro edges and gaps                       146     1.6%
Edge pins                                        69      0.7%
Supply net at an M2 to M5 via stack              1,752   18.9%
Clock net                                        130     1.4%
Hold buffer                                      177     1.9%
M1 to M3 on a gate of four or more inputs        3,285   35.5%
Global-route usage of 0.90 or more only          2,907   31.4%
Other                                            494     5.3%
===============================================  ======  ======

The area east of the east column, x 62 to 97 um and y 100 to 195 um, holds 12.3% of the core and
2,993 violations (32%). The top of the channel and the west column hold another 986.

Causes
======

The violations follow wiring demand in the snoop issuer, not cell density. The snoop unit has 5,202
of them, 195 per 1,000 cells, against 54 to 65 for the collector, the victim buffer and the
memory-write unit. The hot bins are less full than the quiet ones (utilization 0.53 against 0.62),
but carry 1.3 to 1.8 times their routing-guide length on M2 to M5. The nets involved are long, with
a median half-perimeter of 25 um against 2.1 um for all nets, and in the east area most of them
start at the P-vector rows (369 of 1,257 nets), the collector's head select (129) and the hit-arm
rows (74). The global route has no overflow, but violations per bin rise with its usage: 4.7 at
0.85 to 0.90, 10.2 at 0.90 to 0.95 and 25.8 at 0.95 to 1.0 on the worst layer. Global placement's
routability mode inflated the cells by only 2.7% while its own estimate showed 8.3% of its tiles
overflowing.

Gates of four or more inputs (OA22x2, OA222x2, AO221x1, OA211x2, AO32x1, OA33x2) are 19.3% of the
cell area but lie under 61% of the M1 to M3 violations::

    Gates of four or more inputs are 19.3% of the cell area and lie under 61.2% of the 6397 violations on M1 to M3

The columns of M2 to M5 vias under the core's M5 straps cover 19.5% of the core and hold 60% of the
M3 violations, and the second pass cleared only 40% of M3 spacing (2,191 to 1,310) against 80% of
M2 eolKeepOut. On the west column, whose macros are mirrored, 273 M4 spacing violations sit just
inside the pin edge, against 18 on the east column; an M5 track 0.020 um inside the west pin edge
is a likely cause that was not confirmed.

Hold buffers, clock nets, edge pins and the channel's width are not causes by these figures.

Fixes that the figures support
==============================

=============================================  ==============================================
Cause                                          Fix
=============================================  ==============================================
Wiring demand of the P-vector rows             Stronger routability-driven global placement,
                                               or a density cap on the snoop issuer's cells
Pin access on gates of four or more inputs     Placement padding for those masters, in global
                                               placement too
Via stacks under the M5 straps                 A global-route adjustment on M3 along the strap
                                               columns
M4 pins of the mirrored west column            The column moved onto the track phase of the
                                               east column, once the cause is confirmed
=============================================  ==============================================

Not checked
===========

The places of the first pass's violations, wire demand against blocked tracks, and whether more
detailed-route passes clear the via-stack class. None of the fixes has been tried. Placement
padding or inflation raises utilization. The shares depend on the order of the cause table; taken
alone, 82.8% of the violations lie in bins at 0.90 usage or more and 42.2% on gates of four or more
inputs.
