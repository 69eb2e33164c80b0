.. ============================================================================
.. n5.rst    Split clock gates and repair after global route
.. ============================================================================

===================================================
Run n5: split clock gates and repair after global route
===================================================

Run ``n5`` took the placement of run ``full4`` (``3_place.odb``) through the tree stage with the
clock gates split at the macro columns (commit 03937af, stock tree) and through global route with
``flow/scripts/grt_repair.tcl`` after it, on four threads. The route margins stay at 0.45 and 0.35
on M2 and M3. No detailed route was run. Timing comes from ``flow/scripts/report_timing.tcl`` of
commit 5140093 and the clock figures from ``scripts/check_clock_tree.py``, both with global-route
parasitics.

==================================  ==================  ==================
Figure                              ``full4``           ``n5``
==================================  ==================  ==================
Clock gates split, copies           none                40, 40
Setup WNS after the tree, repaired  -76.8 ps            -92.0 ps
Hold WNS after the capped repair    -33.5 ps            -36.9 ps
Global-route overflow, rounds       0, 15 of 30         0, 11 of 30
Global-route wire                   1,439,129 um        1,408,496 um
Repair after global route           none                97 buffers on 66 slew
                                                        nets, 971 cells resized
Setup WNS at SS, global route       -309.8 ps           -131.5 ps
Setup TNS at SS, global route       -314.1 ns           -238.1 ns
Setup WNS at FF, global route       +47.2 ps            +154.8 ps
Hold WNS at SS, FF, global route    -125.0, -125.4 ps   -99.0, -100.5 ps
Clock insertion, skew at SS         469.7, 176.5 ps     440.4, 140.5 ps
Clock insertion, skew at FF         324.2, 146.2 ps     295.5, 112.1 ps
Global-route stage                  21 minutes          31 minutes
==================================  ==================  ==================

The split gates took the intake slot branches off the columns. The latest sink at SS is now a
clock pin of macro 2 (440.4 ps), and the earliest an intake word register (300.0 ps). The worst
setup path at SS still starts at the collector's head select, now into the outstanding counts of
the collector (18 levels, 903.6 ps of cells and 146.6 ps of wire, against 385.9 ps of wire on the
worst path of ``full4``). Setup still misses at SS, and the hold misses at both corners follow the
clock skew.

The flow calls ``grt_repair.tcl`` after global route since this run. The stage then took 4.2 GB.
