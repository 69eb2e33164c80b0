.. ============================================================================
.. m2.rst    Run m2, the mended RTL from synthesis to sign-off
.. ============================================================================

==================================================
Run m2: the mended RTL from synthesis to sign-off
==================================================

Run ``m2`` is the flow of commit 0cfc228 (AO222x2 left out of mapping) on the RTL of commit
6d160be with its mends, in a clone of the repository: synthesis, floorplan and placement by the
flow's stages on four threads while the clone stood at commit ce4940b with the same ``flow.mk``
setting, then ``make layout`` and ``SIGNOFF_ECO=0 make signoff`` in the same clone, updated to
0cfc228, whose change to ``flow.mk`` beside the setting is a comment. It is the first routed
layout of the mended RTL. The layout picture is ``runs/m2.png`` and the units picture
``runs/m2_units.png``.

1. Layout
=========

==============================================  ====================  ====================
Figure                                          ``n1``                ``m2``
==============================================  ====================  ====================
Synthesized cells                               71,410                72,610
Legalized HPWL after placement                  ..                    927,444 um
Tree repair, setup at SS (placement wires)      -42.4 ps, 940 ep.     -57.9 ps, 1,143 ep.
Hold buffers after the tree (RSZ count)         594                   4,850
Global-route overflow, wire                     0, 1,563,722 um       0, 1,608,792 um
Global-route repair, setup at SS                -115.8 ps             -155.0 ps, 2,753 ep.
Detailed route                                  0 after 20 iter.      0 violations
==============================================  ====================  ====================

The global route needed 17 of its 30 congestion rounds, with 190, 31 and 14 overflowed gcells
after rounds 5, 10 and 15. The clock trim after the route took 377 delay buffers out of late
branches and padded 204 early branches with 218 buffers; repair_design then added 695 buffers on
288 nets. The stages ran from 08:31 (synthesis) to 11:40 (final database), detailed routing from 10:29 to
11:38 on 12 threads; the placement trials of ``m1.rst`` section 5 and a CI run shared the machine
until 10:34.

2. Sign-off
===========

``signoff run`` with ``--record`` ran from 11:47 to 12:46 (59 minutes, 12 jobs); its verdict is
FAIL: 22 checks passed; ``rtl`` failed, and ``power``, ``ir`` and ``drc`` failed only because
their pending rows had nothing left to hold; ``slack``, ``clocks`` and ``electrical`` are open on
their pending rows. The figures are in ``runs/signoff.csv``.

==============================================  ====================  ====================
Figure                                          ``n1``                ``m2``
==============================================  ====================  ====================
Setup at SS (sign-off)                          -216.2 ps, 3,329 ep.  -269.6 ps, 3,597 ep.
Setup TNS at SS                                 -235 ns               -256 ns
Setup at TT, FF                                 +1.6, +94.3 ps        -36.0 (39 ep.), +56.0 ps
Output setup at SS                              -111.2 ps, 7 outputs  -26.6 ps, 1 output
Hold at FF                                      -70.2 ps, 901 ep.     -38.9 ps, 736 ep.
Hold at TT, SS                                  -40.7, -18.4 ps       -31.0, -28.1 ps
Slew over the limit at SS, TT, FF (pins)        1,242, 212, 172       1,062, 155, 147
Power on the virus run at TT                    not run               93.98 mW (macros 49.98)
Static drop at the virus power, VDD             not run               2.16%, 15.1 mV, macro 1
Static drop at the virus power, VSS             not run               2.06%, 14.4 mV, macro 4
DRC markers beyond a stock block's              1 (V1.S.2)            0
Netlist against the RTL (``rtl``)               passed                failed
Utilization of the final database               61.6%                 62.0%
==============================================  ====================  ====================

The worst setup path runs from ``u_collect.fill_arm_row[46]`` to ``u_collect.g_entry[2].added``.
Hold misses at FF and TT are memory-write slot words into the macro write data, at SS scan inputs
of P-vector rows. The drop is sign-off's ``ir`` check on the shared 50 um bump array of
``signoff/power_sources.toml`` (187 VDD and 165 VSS feed points under the bumps), at the power of
the virus run, against 2.4% on each rail (3% at 1.25 times): both rails meet it. The sign-off
notes that the macros' power is only what their Liberty gives, so power and drop are estimates.

The ``rtl`` check found a difference in the next state of four registers (the ``added`` counts of
entries 5, 14 and 29 of ``u_collect``, and ``lkp_ans``) and of six outputs, and left 7,516
registers unmatched; 594 registers of the RTL, two-dimensional arrays such as
``u_collect.head_select`` and ``u_collect.outstanding``, have no partner among the netlist's
flattened names. The same check passed in run ``n1``. The final netlist is proved equal to the
synthesized one (``equiv``) and passes all 24 bench runs on the netlist (``gatesim``). The cause
was not looked for in this run; ``signoff/pending`` holds it as ``nsanje_bie:rtl``.

Passed: lock, design, bench, coverage (lines and branches 100%), mutants (29 of 30 and 20 of 20),
gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, lvs, corners,
parasitics, sdc, constrained, exceptions, goals, faults.

3. Views and own checks
=======================

The views (``make views check-liberty-ports``) passed, every figure within 5 ps of the block's own
timing at SS and FF. Of the own checks, the SLVT share (14.0%), the four-state check (0 unknown
samples) and the scan shift (16 chains of 986 and 987 flip-flops) passed. The clock tree failed
(455.3 ps and 161.4 ps at SS, 318.4 ps and 126.5 ps at FF, the latest sink a P-vector row
register), as did the power ratio (47.652 mW over 38.652 mW, 1.23) and the floorplan check on
utilization alone (62.0% against at most 60%).

4. Not done
===========

No ``make eco`` round ran on ``m2``, so hold, slew and the last setup paths are as routed. The
cause of the ``rtl`` failure is not known.
