.. ============================================================================
.. c12.rst    Run c12, make signoff from a clean clone of 99da787
.. ============================================================================

=======================================================
Run c12: make signoff from a clean checkout reaches GDS
=======================================================

Run ``c12`` is ``make signoff`` in a clean clone of commit 99da787, on a machine whose build
folders started empty. It is the first whole run of the flow with the clock pads joined to the
supplies at the end of the global-route stage (commit 66e121b), and the first ``make signoff`` of
a present commit to reach GDS since run ``gap8``. The RTL is that of ``gap8``.

The stages ran as in ``gap8``. Synthesis gave the same 71,782 cells, the global route the same
1,611,816 um of wire, and the bounded repair after it ended at -293.5 ps on global-route
parasitics, as in the stage copy ``est_d`` of run ``c11``. The detailed route converged to 0
violations in 17 iterations::

    [INFO DRT-0199]   Number of violations = 62318.
    [INFO DRT-0199]   Number of violations = 19445.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

The verdict was ``SIGNOFF FAIL``: 22 checks passed, ``grid`` failed only on its pending row,
because nothing failed under it any more, and ``power``, ``ir``, ``slack``, ``clocks`` and
``electrical`` were open (every failure on a pending row)::

    FAIL  grid         7 of 8 items passed, 72 s
            fail pending/*: nothing fails under the pending row nsanje_bie:grid: remove the row
    OPEN  power        0 of 1 items passed, 854 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    OPEN  slack        37 of 54 items passed, 868 s
            fail setup/func/SS: -0.39245 ns (at least 0), u_intake.alloc_entry[3]$_SDFFE_PN0P_/QN to
                 u_snoop.g_row[1].u_row_gate.u_icg_channel/ENA; 4156 of 32485 endpoints miss, by 571 ns in all
    SIGNOFF FAIL nsanje_bie (not signed off): 22 passed; failed: grid; open: power, ir, slack, clocks,
                 electrical

So all 354 supply pins of the trim's pads are on their nets, and the ``nsanje_bie:grid`` row was
removed after this run. The power and drop checks still stop on the locked macro power of 0.0, as
in ``gap8``. Routing, DRC, LVS, the netlist against the RTL, the bench on the netlist (24 of 24),
coverage and mutants passed.

The figures of ``c12`` are within a few picoseconds of those of ``gap8``.

==============================================  ====================  ====================
Figure                                          ``gap8``              ``c12``
==============================================  ====================  ====================
Setup at SS (sign-off)                          -392.6 ps, 4,174 ep.  -392.5 ps, 4,156 ep.
Setup at TT, FF                                 -210.6, -128.6 ps     -210.5, -128.4 ps
Output setup at SS (``mw_data``)                -241.3 ps             -244.8 ps, 9 outputs
Hold at FF, SS                                  -41.5, -4.4 ps        -42.9 (61 ep.), -4.3 ps
Slew over the limit at SS, TT, FF (pins)        1,590, 299, 231       1,590, 296, 229
Capacitance over the limit (pins)               4                     4
Port registers over 50 ps from the mean (SS)    12, up to 51.9 ps     13, up to 53.4 ps
Clock-pin slew at TT                            160.7 ps              160.7 ps, 311 pins
Insertion and skew at SS (own check)            429.9, 140.9 ps       431.2, 142.2 ps
Insertion and skew at FF (own check)            288.6, 101.0 ps       289.6, 102.0 ps
Utilization of the final database               61.8%                 61.8%
Virus to workload standard-cell power (TT)      1.23                  1.23 (47.175 / 38.310 mW)
Detailed-route iterations to 0 violations       16                    17
==============================================  ====================  ====================

Own checks
==========

The SLVT share (14.9%), the four-state check (0 unknown samples), the scan shift through all 16
chains and the shift-exception proof passed. The clock-tree check (431.2 ps and 142.2 ps at SS)
and the power ratio (1.23) failed, and the floorplan check failed on utilization alone (61.8%
against at most 60%). ``make check-liberty-ports`` failed on the clock-to-output of 45 outputs at
SS (-25.1 ps) and 55 at FF (-30.2 ps), as in ``gap8``; the views re-time their outputs since
commit cfb5b51, and trial views of this run's database with that code agree within 0.3 ps at SS
and 0.2 ps at FF (Nsanje-BIE Integration Notes, section 13).

Time
====

The layout took 2 hours 45 minutes (synthesis 3 minutes, placement 14, tree 13, global route and
repair 38, detailed route 84 at a peak of 40.2 GB on 12 threads, final report 5), the views 20
minutes, the sign-off 63 minutes and the floorplan and own checks 18 minutes: 4 hours 27 minutes
in all.

Not checked
===========

No ``make eco`` round ran on this database. The sign-off's ``power`` and ``ir`` checks did not
run, so no IR map exists.
