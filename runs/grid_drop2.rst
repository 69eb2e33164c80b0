.. ============================================================================
.. grid_drop2.rst    Grid-only drop at the sign-off load
.. ============================================================================

=========================================
Run grid_drop2: drop at the sign-off load
=========================================

Sign-off of run ``full4`` read 22.1 mV (3.15%) on VDD at macro 1 and 17.7 mV (2.52%) on VSS at
macro 4, against a bar of 2.4%, and run ``full5`` read the same. The grid-only drop run of that
grid had passed, with 9.2 mV at macro 1. This run finds the difference, tries a stronger grid and
checks it at every place of the block under the bump grid. It used the floorplan of run ``full5``
(commit 83456be), OpenROAD's ``analyze_power_grid`` on one or two threads, and the target
``make grid-drop`` of commit 7fb1b04. Run ``ir3`` took the trial grid through placement, the
tree and global route.

Cause
=====

The grid-only run loaded each macro with the 4 mW of the requirements. Sign-off adds those 4 mW to
the power that the macro's Liberty gives, and the fakeregfile's Liberty charges 1.345 pJ for each
edge of each of its two clocks, 5.4 mW at 1 GHz, with 0.13 mW of leakage. Each macro therefore
draws 9.5 mW at sign-off, 2.4 times the load of the grid-only run. Loaded the same way, with the
cells at the 42.33 mW that the virus run gave in ``full4`` and M8 and M9 at sign-off's 0.4 ohm a
square, the grid-only run gives the sign-off figures to within 0.9 mV, as the table below shows.

=========================================  ======================  ======================
Run                                        VDD                     VSS
=========================================  ======================  ======================
Sign-off of ``full4``, routed              22.1 mV at macro 1      17.7 mV at macro 4
Grid only as before, macros at 4 mW        9.2 mV at macro 1       7.7 mV at macro 5
Grid only, sign-off load                   22.3 mV at macro 1      18.6 mV at macro 5
=========================================  ======================  ======================

The tool reported the following for the last row.

::

    [INFO FLW-0931] Load: 9 macros at 9.500 mW, cells 42.330 mW over 4703 carriers and 23515 um2 of rows, scale 1.00
    Net              : VDD
    Worstcase IR drop: 2.23e-02 V
    Percentage drop  : 3.18 %

Macro 4 drops 18.5 mV on VSS in that run, level with macro 5. The drop was then followed from the
bumps to the macro pins on the grid's own nodes, in the same run with M8 and M9 at the extraction
rules' values, where macro 1 drops 21.4 mV on VDD and macro 4 17.7 mV on VSS. The table below gives
each part of the path at the two macros that sign-off named.

==========================================================  ==================  ==================
Part of the path                                            VDD, macro 1        VSS, macro 4
==========================================================  ==================  ==================
M9 and M8, from the bumps to above the macro's ends         6 to 7 mV           5 mV
M7 strap from the last M8 strap to the ring, with its V7    5 mV                4 mV
V6 from M7 down to the ring's M6 side, 14 cuts a crossing   2 mV                3 mV
M5 straps from the gap to the middle of the macro           6.5 mV              5.3 mV
V4 and the M4 pins                                          0.2 mV              0.4 mV
==========================================================  ==================  ==================

All of the macro's current leaves M7 at the two ring sides in the gaps, because M6 over the macro
carries no supply. At macro 1 the nearest VDD strap of M8 ends 1.7 um short of the ring, so the M7
strap carries the current of half the macro over that length. The VSS straps of M8 happen to lie
on that macro's VSS ring sides. The M8 pitch of 5.2 um does not divide the macro pitch of
32.064 um, so the two rails trade places from macro to macro. The M5 straps then carry the current
back to the middle of the macro, over 14 um.

Grid tried
==========

The trial grid keeps M6 over the macros free and changes four things in ``flow/scripts/pdn.tcl``.

- M8 and M9 straps are 0.496 um wide and 0.048 um apart. The technology LEF asks 0.5 um or 1.0 um
  beside straps 0.5 um wide or wider, and only 0.04 um below that, so each rail now covers 46% of
  both layers instead of 31%. A 16 um bump lands on 14 straps of its rail instead of 3, and an M8
  strap of each rail passes within 0.3 um of every ring side.
- Up to four M7 straps per rail cross each macro in place of two, which doubles the V6 crossings
  at the ring.
- The macro's M5 straps are 1.724 um wide with 0.2 um between them, and their outer edges stay
  where they were.
- V6 cuts stand 0.08 um apart in both directions, 48 nm from each other against the deck's 45 nm,
  which puts 49 cuts under a crossing in place of 14.

Its ``signoff/power_sources.toml`` was generated again from the new M9 straps: 1,008 feed points
for VDD and 1,665 for VSS. ``flow/scripts/grid_drop.tcl`` now takes M8 and M9 at sign-off's value,
and ``make grid-drop`` loads the macros as sign-off does. On the grid of the flow it gives 22.3 mV
(3.19%) on VDD at macro 1 and 18.6 mV (2.66%) on VSS at macro 5, and fails.

Bump position
=============

The block is placed 32 times, so its position under the bump grid differs from copy to copy. A
core of 133.5 um by 203.0 um holds 2 or 3 columns and 4 or 5 rows of each rail's bumps. The new
grid was run at 26 positions of the VDD bump grid, in steps of 12.5 um and near the ends of the
range, and each run placed the VSS grid 25 um away in x and y. The worst position leaves 2 columns
of VDD bumps at 50 um and 100 um from the core's west edge, 24 um from the middle of the west macro
column, and drops most at macro 3. The plan's position (``make grid-drop``) and the worst one
(``make grid-drop GRID_DROP_ORIGIN="24.9 15"`` for VDD, ``GRID_DROP_ORIGIN="49.9 26.52"`` for VSS)
give the figures below, at the sign-off load.

=============  =================  =================  =================  =================
Grid           VDD, plan          VSS, plan          VDD, worst         VSS, worst
=============  =================  =================  =================  =================
``full4``      22.3 mV, 3.19%     18.6 mV, 2.66%     26.7 mV, 3.81%     22.4 mV, 3.20%
This change    14.1 mV, 2.01%     11.4 mV, 1.63%     16.8 mV, 2.40%     15.9 mV, 2.27%
=============  =================  =================  =================  =================

At the plan's position the trial grid meets the bar of 2.4% with 0.39% to spare. At the worst position
VDD reaches the bar itself, and the 0.2% held for hot-spot repair is used up. The report of
``make grid-drop`` also holds each macro pin to the 1.6% that the specification's drop budget gives
the layers above M4, and that fails at every sampled position, with 2.01% at the plan's. What is left at
macro 3 there is 9.6 mV in M9 and M8 and 6.1 mV along the M5 straps. Only M5 reaches the macro's
pins under the plan, and it is nearly full, so a further cut needs a feed in the middle of the
macro. One pair of M6 straps across the middle of each macro, 0.288 um wide, halves the M5 path.
With it the worst position gives 12.6 mV (1.80%) on VDD and 12.8 mV (1.83%) on VSS, and the
plan's position 10.0 mV and 8.1 mV. It takes 13 of the 437 M6 tracks that cross each macro, and
it is not applied, since the plan keeps M6 over the macros for signals.

Routing tracks
==============

M8 and M9 carry no signals, so their change costs no track. Over each macro the M7 straps now
block 78 of the 130 M7 tracks, where they blocked 45, and the M5 straps 156 to 158 of the 174 M5
tracks, where they blocked 139 to 140. Each macro keeps 52 free M7 tracks and 16 to 18 free M5
tracks, and the 2 um halos beside it keep theirs.

Global route
============

Run ``ir3`` took the trial grid from the floorplan through placement, the tree and global route on
four threads, with the synthesis of ``full5``. The table compares it with ``full5`` at the same
stages (``flow/scripts/report_timing.tcl`` at global route).

================================  ==================  ==================
Figure                            ``full5``           ``ir3``
================================  ==================  ==================
Setup WNS after placement         -41.9 ps            -20.4 ps
Setup WNS after the tree          -92.0 ps            -46.1 ps
Hold WNS after the capped repair  -36.9 ps            -31.1 ps
Global-route overflow, rounds     0, 11 of 30         0, 21 of 30
Global-route wire                 1,408,496 um        1,449,973 um
Setup WNS, TNS at SS, GRT         -131.5 ps, -238.1   -166.1 ps, -151.3
Hold WNS at SS, FF, GRT           -99.0, -100.5 ps    -138.1, -138.5 ps
================================  ==================  ==================

The router needed ten more congestion rounds and 2.9% more wire to clear the overflow, with M5 at
57.0% against 54.1% and M7 at 37.7% against 35.5% of their capacity, and setup and hold at global
route came out worse. Sign-off's drop check cannot judge the trial grid before a detailed route
(``signoff run --only ir`` on the global-route database stops with "extraction found no routed
net"), so the grid is not in the flow. It is the candidate for the next routed run.

Macro load
==========

Sign-off's power of run ``full5`` gives each macro 5.54 mW from its Liberty plus the 4.0 mW of
``macro_mw`` in the limits, 85.8 mW for the nine (``power/instances.tsv``)::

    u_vbuf.g_macro[0].u_sram.u_macro  fakeregfile_64x64  internal 5.380e-3  leakage 1.289e-4  total 5.539e-3 W

The requirements count each macro as 4 mW, an estimate, since the macros have no characterized
power. The limits' ``macro_mw`` is added to the macro's Liberty power rather than standing for it,
so sign-off's drop check runs at 9.5 mW a macro. At 4 mW a macro the grid of the flow drops
9.2 mV on VDD in the grid-only run (first table).

Not run
=======

- Sign-off's drop check on the trial grid, which needs a routed database.
- Placed cells. Their current is spread evenly over the rows, and hot spots such as the clock
  buffers at the macro clock pins are not represented.
- DRC, the routing check and LVS of the trial grid, and its detailed route. The deck's M8 and M9
  spacing rules for straps this close have not been run.
- Bump positions between the sampled ones. The worst drop changed by at most 0.2 mV with the y
  position of the rows, and most with the x position of the columns, which is worst at the end of
  its range sampled here. The old grid was run only at the plan's position and with the columns
  50 um from the west edge and the rows 26.5 um above the south edge.
