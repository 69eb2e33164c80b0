.. ============================================================================
.. cts_sefix.rst    Placement and tree with scan_en false for setup
.. ============================================================================

===========================================
Run cts_sefix: scan_en out of setup repair
===========================================

This run took the synthesized netlist of run ``full1`` through floorplan, placement and the clock
tree with the flow of commit 564208e, on four threads (run directory ``p2``). The only change to
the flow of run ``full1`` is that paths from ``scan_en`` are false for setup in the flow's
constraints, so that neither the timing-driven placer nor setup repair works on the 15,571 scan
enable pins at 1 GHz, a requirement that no mode has. A placement of the same netlist with the grid
of run ``place_scan`` (``pg_oldpdn``, four threads, ``scan_en`` still timed) is listed for
comparison.

====================================  ===============  ===============  ===============
Figure                                ``full1``        ``pg_oldpdn``    ``cts_sefix``
====================================  ===============  ===============  ===============
Setup WNS at SS after placement       -185.8 ps        -80.8 ps         -76.0 ps
Endpoints failing after placement     5,304            4,733            3,216
Setup WNS at SS after the tree        -240.0 ps        ..               -150.7 ps
Setup TNS at SS after the tree        -536.4 ns        ..               -318.0 ns
Hold WNS at FF after the tree         -56.3 ps         ..               -42.2 ps
Hold buffers (cap reached)            4,457            ..               4,407
Insertion max and skew at SS          445.9, 126.6 ps  ..               410.9, 97.3 ps
Insertion max and skew at FF          274.1, 79.4 ps   ..               248.8, 58.0 ps
====================================  ===============  ===============  ===============

Placement figures are those of the repair log at the end of detailed placement, and the tree's are
from ``scripts/check_clock_tree.py`` with wires estimated from the placement. The worst groups after
the tree are the paths into the P-vector rows, as in run ``full1``::

      slack    data lvl buf paths  start group -> end group
     -150.7  1003.6  15  10  1672  u_collect.head_entry[*][*] -> u_snoop.g_row[*].row[*]
     -140.1   977.3  15   8    34  u_match.hit_arm_entry[*] -> u_snoop.g_row[*].row[*]
     -133.7   850.0  12  10     1  u_match.hit_arm_row[*] -> u_intake.u_head_gate.u_icg
     -130.6   995.9  13   9   258  u_snoop.next_bits[*][*] -> u_snoop.g_row[*].row[*]
     -113.7   355.5   3   2    21  rsp1_kind[*] -> u_collect.g_channel[*].g_slot[*].g_bank[*].u_bank_gate.u_icg

The last group is a response port that reaches the collector's bank-gate enables in three levels,
which after the tree lose the gated branch's delay as the row gates did. At FF the skew meets its
cap of 80 ps in this run; at SS it does not, and insertion misses its cap of 350 ps at SS in both
runs.

The run does not separate the effect of the false path from the placer's spread between runs, which
is large on this design (runs ``full1`` and ``pg_oldpdn`` differ by 105 ps with the same netlist).
It has no route.
