.. ============================================================================
.. m2e.rst    Run m2e, the make eco round on run m2
.. ============================================================================

=======================================
Run m2e: the make eco round on run m2
=======================================

Run ``m2e`` is ``make signoff`` with its repair round on the routed layout of run ``m2``, in that
run's clone updated to the commits of this record (``make signoff`` runs the round by default
since commit 9688777). The layout's own inputs are those of ``m2``, so the flow step only merged
the GDS again. Sign-off's extraction and DRC of the base layout (``signoff run --only
parasitics,drc``) took 8 minutes and fed the round.

1. Repair
=========

The round's timing on sign-off's parasitics matched sign-off of ``m2`` before repair, and the
repair gave::

    [INFO FLW-0965] signoff   slow  setup WNS   -269.6 ps ...  hold WNS    -28.1 ps
    [INFO FLW-0965] signoff   fast  setup WNS     61.3 ps ...  hold WNS    -38.9 ps
    [INFO RSZ-0038] Inserted 434 buffers in 307 nets.
    [INFO RSZ-0051] Resized 771 instances: 62 up, 0 up match, 0 down, 709 VT
    [INFO RSZ-0032] Inserted 5717 hold buffers.
    [INFO FLW-0965] repaired  slow  setup WNS   -177.2 ps ...  hold WNS     10.1 ps
    [INFO FLW-0965] repaired  fast  setup WNS    130.6 ps ...  hold WNS     10.0 ps
    [INFO FLW-0966] Cells added 6208, resized 728, moved 144, reconnected 3365, removed 0.

Hold repair found 1,796 endpoints under its 10 ps margin at SS or FF, the worst of them the write
data of the nine macros, whose pins all lie on the macros' west edges. The 5,717 delay cells it put
there (about 2,900 in ``n1e``, whose round added 3,444 cells with 522 slew buffers) did not fit:
with every unchanged cell locked, the legalisation left 304 of them without a site (DPL-0036), and
with no cell locked still 47. Commit 0142bec lets every cell move when the new cells alone do not
fit, and the commit after it drops the cell padding and widens the search window for that second
legalisation. The third attempt placed every cell, and 144 old cells moved (at most 17.1 um). The
incremental global route of the 12,287 changed nets then ended with congestion (GRT-0115), and the
wires of all 86,587 routed nets were destroyed, as ``ECO_REROUTE = all`` does, so that the route
starts from the guides.

2. Route
========

The route from the guides started at 18:40 UTC on 12 threads (41 GB peak) and did not converge:

==========  ===========================  ===========================
Iteration   ``m2e`` violations           ``n1e`` violations
==========  ===========================  ===========================
0           158,633 (about 25 minutes)   70,711
1           100,065 (28 minutes)         24,033
2           99,400 (27 minutes)          23,746
==========  ===========================  ===========================

It was stopped in its fourth iteration, so the round has no routed database, no GDS and no
sign-off. The incremental global route had already reported congestion after the 6,208 new
cells, most of them delay cells in front of the macros' west edges, where the write-data, address
and enable pins of all nine macros lie on M4. A round that puts this many delay cells at the pins
is not routable as it stands; the hold budget of those pins has to be met before the round, by the
tree stage or by placing the write-data registers so that their wires give the delay.

3. Hold cells of the tree stage
===============================

The tree stage of ``m2`` reported 4,850 hold buffers against 594 in ``n1``, and that was listed
as a regression of unknown cause. It is not one. The flow's own count of cells added by the hold
repair (FLW-0948) and a count of the ``hold*`` instances in the databases agree: the tree stage
of the control synthesis ``syn0`` (the RTL before the mends, with the 71,410 cells of ``n1``) added 4,662
delay cells (HB4xp67) while RSZ's summary line said 594, the figure of ``n1``; ``m2`` added 4,850
and RSZ said 4,850. The mended RTL needs 4% more hold cells at the tree, not eight times as many.

4. Causes of the other figures
==============================

The zero-wire setup of the synthesized netlists at SS (``make synth-timing``'s script) is
+37.9 ps for ``m2``'s netlist and -26.5 ps for ``syn0``'s, so the mapping without AO222x2 is not
slower. The loss comes with the wires: the legalised HPWL of the placement is 3.5% longer
(927,444 against 895,783 um), and the worst paths of ``m2`` run from the collector's fill-arm
rows, which fan out over the P-vector rows, through long placement buffers (a single wire stage
of 207 ps on the worst path).

The worst clock-pin slew of ``m2`` (342.3 ps at TT, ``u_collect.fill_arm_column[16]``) is on a
leaf net whose BUFx16f sits 80 um from its ten registers: the tree builder left it at an upper
branch point. After the tree 56 clock nets with 557 registers have their driver more than 30 um
from their sinks' mean location. A trial that moves such buffers to their registers before the
balance (``m2_ct1``, the tree stage only, from ``m2``'s placement) cut the clock pins over 60 ps on
placement parasitics from 66 to 18 (worst 135.2 to 116.5 ps), but its tree repair ended at
-61.8 ps on 1,429 endpoints (TNS -29.8 ns) against -58.6 ps on 1,174 (TNS -20.6 ns), so it is not
in the flow.

5. Not done
===========

- The round's route did not converge and was stopped, so ``m2e`` was not signed off, and the
  layout of record is still ``m2`` with its sign-off.
- The leaf-buffer trial ``m2_ct1`` stopped after the tree stage; it was not routed.
- Sign-off's ``rtl`` check was not run again; the project's own comparison of the netlist with
  the RTL is described in the README.
