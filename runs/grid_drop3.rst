.. ============================================================================
.. grid_drop3.rst    Grid-only drop at 5.5 mW a macro
.. ============================================================================

================================================
Run grid_drop3: grid-only drop at 5.5 mW a macro
================================================

The limits now add no power to the 5.5 mW that each macro's Liberty gives its two clock pins at
1 GHz, so sign-off loads each macro with 5.5 mW in place of 9.5 mW. ``make grid-drop`` was set to
match (commit e3e7469) and run on the floorplan of run ``full6`` (commit e3e7469, the same grid as
run ``full5``), with the cells at the 42.33 mW of the virus run of ``full4`` spread evenly over the
rows and the bumps of the sign-off sources.

::

    [INFO FLW-0931] Load: 9 macros at 5.500 mW, cells 42.330 mW over 4763 carriers and 23515 um2 of rows, scale 1.00
    Net              : VDD
    Worstcase IR drop: 1.36e-02 V
    Percentage drop  : 1.94 %
    Net              : VSS
    Worstcase IR drop: 1.15e-02 V
    Percentage drop  : 1.64 %

==============================  ===================  ===================  ===================
Run                             Macro load           VDD                  VSS
==============================  ===================  ===================  ===================
``grid_drop2``, sign-off load   9.5 mW               22.3 mV, 3.18%       18.6 mV at macro 5
``grid_drop3``                  5.5 mW               13.6 mV, 1.94%       11.5 mV, 1.64%
==============================  ===================  ===================  ===================

The worst points are at the macros' supply pins, macro 2 on VDD and macro 4 on VSS, as the report
gives::

    Net   Worst (mV)  Worst (%)  Worst macro  Macro (mV)  Macro (%)  Rows (mV)  Rows (%)
    VDD        13.60       1.94            2       13.58       1.94       7.08      1.01
    VSS        11.50       1.64            4       11.47       1.64       6.12      0.87

Both rails meet the whole-grid bar of 2.2% that the script applies and the sign-off bar of 2.4%,
and both miss the bar of 1.6% at the macro pins, VDD by 0.34 points. At the old load the grid-only run
tracked sign-off closely (3.18% in ``grid_drop2`` against 3.16% at sign-off of run ``full5``), so
sign-off of the next routed run should read near 1.9% on VDD.

Not checked
===========

The grid was not changed, and no placed or routed database was loaded this way.
