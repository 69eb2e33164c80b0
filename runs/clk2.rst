.. ============================================================================
.. clk2.rst    Run clk2, trunk rule and late trim in the global-route stage
.. ============================================================================

=====================================================================
Run clk2: trunk rule and late trim in the global-route stage
=====================================================================

Run ``clk1`` found two remedies for the clock tree at global route, each tried without the stage's
repair: a rule of double width and spacing on the 13 trunk and root nets (``clk_n``, 360.0 ps of
insertion and 99.7 ps of skew at SS) and the trim on its own routes (``clk_t``, 364.3 ps and
108.3 ps). Run ``clk2`` is the whole global-route stage with both, started from the tree database
of run ``n1`` (equal to ``r1``'s) at 8 threads. The stage's two changes were:

- ``route_pre.tcl`` assigns the rule ``clock_trunk`` (M4 and M5 0.048 um, M6 and M7 0.064 um, width
  and spacing) to the trunk and root nets, as in ``clk_n``.
- ``grt_repair.tcl`` runs the slew and setup repair ahead of the trim, so that the repair's
  incremental routes no longer bend the trimmed clock nets.

1. Results
==========

The table below compares the stage of ``n1`` with ``clk2``. The clock figures are the project's
clock check at SS on the global-route estimate of each ``5_1_grt.odb``, with the functional
constraints. Timing is the stage report on global-route parasitics (for ``n1`` the report of
``r1``, whose stages ``n1`` reproduced exactly).

==========================================  =======================  =======================
Figure                                      ``n1`` stage             ``clk2``
==========================================  =======================  =======================
Sinks before the trim (trim's estimate)     313.2 to 404.7 ps        293.7 to 377.9 ps
Trim target, pads added                     377.5 ps, 210            352.9 ps, 229
Insertion at SS, clock check                435.3 ps                 416.0 ps
Mean insertion at SS                        355.7 ps                 311.6 ps
Skew at SS                                  172.1 ps                 160.2 ps
Macro clock pins at SS                      327.0 to 399.7 ps        309.2 to 343.2 ps
Setup at SS                                 -121.1 ps                -144.6 ps, 1,917 ep.
Hold at SS                                  -20.9 ps                 -70.9 ps
Hold at FF                                  -56.5 ps                 -70.1 ps
Slew buffers, resized cells                 569, 1,219               644, 1,115
First global route                          1,563,722 um, 0          1,563,646 um, 0
Overflow at the end of the stage            0                        1 gcell (GRT-0115)
Stage time                                  56 min                   53 min
==========================================  =======================  =======================

The rule and the late trim took 19 ps off the latest sink, 12 ps off the skew and 44 ps off the
mean, and drew the macro clock pins together, but the tree still misses both caps by a wide
margin. The latest sink is again a P-vector row register (``u_snoop.g_row[12].row[37]``) and the
earliest a memory-write slot word. The trim's own estimate put every sink within 352.9 ps, against
416.0 ps in the check, so the trim's figure does not hold even on the stage's own wires.

Setup got worse by 23.5 ps and hold at SS by 50 ps, because the setup repair now runs on the
untrimmed tree and nothing repairs after the trim. The last incremental route left one vertical
gcell over capacity in the channel at (46.17, 31.35) um, among its nets the rule's
``clknet_gates_channel``. The project's congestion report stopped on that stage's dump ("M2 has a
gcell with more tracks lost than it has or uses"), which it counts as a failure.

2. Decision and what was not done
=================================

Neither change was taken into the flow: the clock gain is small against the caps, setup and hold
at global route are worse, and the stage ends with overflow. ``clk2`` had no detailed route,
extraction or sign-off, and clock-pin slew at TT and the port registers were not measured.
