.. ============================================================================
.. n1e.rst    Run n1e, the first make eco round on run n1
.. ============================================================================

==========================================
Run n1e: one ECO round on the layout of n1
==========================================

Run ``n1e`` is ``make eco ECO_DRC_RULES=V1.S.2`` on the final database of run ``n1``, in that
run's clone fast-forwarded to commit 4f878fc (ECO scripts only; the layout's inputs are those of
13a773c). It read sign-off's SS and FF extraction of ``n1`` and its DRC markers, repaired slew,
setup and hold, routed again, and was signed off as variant ``eco``.

Repair
======

The round's own timing on sign-off's parasitics matched sign-off before repair (-216.2 ps at SS,
hold -70.2 ps at FF). The repair gave::

    [INFO RSZ-0034] Found 342 slew violations.
    [INFO RSZ-0038] Inserted 522 buffers in 342 nets.
    [INFO RSZ-0051] Resized 1320 instances: 73 up, 0 up match, 0 down, 1247 VT
    [INFO RSZ-0032] Inserted 387 hold buffers.
    [INFO FLW-0965] repaired  slow  setup WNS   -115.2 ps ...  hold WNS     22.3 ps
    [INFO FLW-0965] repaired  fast  setup WNS    101.9 ps ...  hold WNS    -23.5 ps
    [INFO FLW-0966] Cells added 3444, resized 1275, moved 0, reconnected 3335, removed 0.
    [INFO FLW-0967] Nets rerouted: 9196
    [INFO FLW-0985] Net clknet_pad_805 routed again for V1.S.2.

Hold repair left 19 endpoints at FF (u_mwrite output words), where a delay cell would break setup
at SS within the margin (RSZ-0064). The repair took 24 minutes.

Route
=====

The route that kept the wires of the untouched nets (``ECO_REROUTE = touched``) stopped once on
DRT-1231 at ``u_mwrite.g_output[1].output_word[48]/SI`` in its third pass, destroyed the wires of
that instance's five nets and started again. Its second attempt fell from 72,671 violations to
9,258 by the sixteenth pass and stayed there to the thirtieth, when it was stopped (1 hour 50
minutes in all). Every signal wire of the repaired database was then destroyed, as
``ECO_REROUTE = all`` does, and the route from the guides converged in 15 passes and 73 minutes
(70,711, 24,033, 23,746, 2,865 ... 0 violations, no antenna violation, 40.6 GB peak on 14
threads). That step ran from the saved repaired database in a session of its own, not by a second
``make eco``, so the repair was not run twice. ``all`` is the default again (commit 53bd8d0).

Sign-off
========

Sign-off of variant ``eco`` (``signoff run -D variant=eco --record``) started at 11:47 UTC. The
table compares the checks that had reported when this record was written with sign-off of ``n1``.

==============================  ========================  ========================
Figure                          ``n1``                    ``n1e``
==============================  ========================  ========================
Setup WNS at SS                 -216.2 ps, 3,329 ep.      -219.7 ps, 3,286 ep.
Setup TNS at SS                 -234.9 ns                 -212.1 ns
Setup at TT                     +1.6 ps                   -2.5 ps (1 endpoint)
Output setup at SS              -111.2 ps (7 outputs)     met
Hold at FF                      -70.2 ps, 901 ep.         -18.8 ps, 15 ep.
Hold at TT and SS               -40.7 ps and -18.4 ps     met
Hold in shift at FF             -46.3 ps, 734 ep.         -8.4 ps, 2 ep.
Slew pins at SS, TT, FF         1,242, 212, 172           119, 26, 32 (worst 364.4 ps)
Capacitance pins                3                         0
DRC beyond stock                V1.S.2 at (127.01, 84.95) the same marker
Router violations               0                         0
==============================  ========================  ========================

Hold, output setup, capacitance and most slew misses were cleared. The setup that the repair won
on ``n1``'s wires (-115.2 ps) was lost when every net was routed again: the round's own extraction
on the new wires read -219.7 ps, as did sign-off, with the same worst path (HIT entry register to
macro 3 write data), as in run ``gap8e2``. The V1.S.2 marker came back at the same place although
``clknet_pad_805`` and every other net were routed again, so it follows from the pad's placement or
the pin's access, not from one route, and rerouting does not clear it.

The views of the variant were built and ``make check-liberty-ports`` passed (within 0.3 ps at SS
and 0.2 ps at FF). The floorplan check failed only on utilization, 62.8% against 60% (61.6% in
``n1``), with 94,173 cells, SLVT 14.2% and 16 chains of 986 and 987 scan flops.

Not checked
===========

The sign-off's clock, constraint, fault and goal checks had not reported when this record was
written, and its whole-run figures are not in ``runs/signoff.csv``. The own checks of the variant
(clock tree, power ratio, four-state, scan shift) had not ended either.
