.. ============================================================================
.. grid_drop5.rst    Grid-only drop on the shared 50 um bump array
.. ============================================================================

===========================================================
Run grid_drop5: grid-only drop on the shared 50 um bump array
===========================================================

The requirements feed the block from bumps on a 50 um pitch, which is the spacing of neighbouring
bumps of either rail. The earlier drop runs and the sign-off feed points gave each rail a 50 um grid
of its own, with VSS 25 um from VDD in x and in y, so neighbouring bumps stood 35.4 um apart and the
core carried 23 bumps. ``make grid-drop`` now takes ``GRID_DROP_ARRANGEMENT``, by default
``alternating``: VDD and VSS share one 50 um array as a checkerboard with a VSS bump at the core
centre (8 VDD and 7 VSS bumps over the core, 70.7 um between bumps of one rail). It was run on the
floorplan of commit b9fadec, in a clean clone (``make synth floorplan``), with each macro at 5.5 mW
and the cells at 42.33 mW spread evenly over the rows, both arrangements on the same grid.

::

    Load: 9 macros at 5.500 mW, cells 42.330 mW, 1.00 times the virus power
    Bars: macro pins 1.60% (layers above M4), whole grid 2.20%

    Net   Worst (mV)  Worst (%)  Worst macro  Macro (mV)  Macro (%)  Rows (mV)  Rows (%)
    VDD        15.70       2.24            1       15.70       2.24       8.02      1.15
    VSS        15.00       2.14            4       14.95       2.14       8.64      1.23

The figures of the two arrangements are listed below.

===================================  ==================  ==================
Arrangement                          VDD                 VSS
===================================  ==================  ==================
Split, 35.4 um between neighbours    13.1 mV, 1.87%      10.6 mV, 1.51%
Alternating, 50 um                   15.7 mV, 2.24%      15.0 mV, 2.14%
Alternating, at 1.25 times           19.4 mV, 2.77%      18.5 mV, 2.64%
===================================  ==================  ==================

Both rails stay under the 2.4% bar at the virus power (3% at 1.25 times) on the shared array. The
worst points are macro supply pins in both arrangements. The script's own bars, 2.2% over the grid
and 1.6% at the macro pins (finding G1 of the fourth review), are missed: VDD by 0.04 points over
the grid, and both rails at the macro pins, so the target fails. With every M9 node held at the
supply, the worst VDD macro pin still drops 9.64 mV (1.38%), so no change of the M8 and M9 straps
alone can meet the 1.6% bar. The M9 spreading from the bumps is 6.1 mV on VDD and 7.7 mV on VSS.

The split figures differ from run ``grid_drop3`` (1.94% and 1.64%), which was taken on the older
floorplan of run ``full6``. The run at 1.25 times reads about 1% below 1.25 times the plain run,
which is not explained; the plain run against 2.4% is the stricter reading.

Not checked
===========

No grid repair was tried, since the 2.4% bar is met, and no placed or routed database was loaded.
Sign-off's own drop check with these feed points is in the record of the next routed run.
