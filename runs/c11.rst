.. ============================================================================
.. c11.rst    Run c11, make signoff from a clean clone of 4227ad5
.. ============================================================================

==========================================================
Run c11: make signoff stops on EST-0104 after the trim
==========================================================

Run ``c11`` is ``make signoff`` in a clean clone of commit 4227ad5, on a machine whose build
folders started empty. Synthesis, floorplan, placement and the tree ran through, and the global
route reproduced that of run ``gap8`` (total wirelength 1,611,816 um in both), so the flow rebuilds
``gap8`` from committed files up to that point. The repair hook after global route
(``grt_repair.tcl``) then stopped in its clock trim::

    [INFO FLW-0952] Clock trim: 259 delay buffers taken out of late branches
    [INFO FLW-0953] Clock trim: 177 early branches padded with 177 BUFx4_ASAP7_75t_L up to 399.5 ps
    ...
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

The stage wrote no database, so the run has no route, GDS or sign-off. It took 45 minutes to the
failure, 20 of them in the global-route stage (4.6 GB).

Cause
=====

Three copies of the stage ran from the tree database of ``c11`` with markers around each command of
the trim: one as committed, one with a placement estimate ahead of the pads, and one with the pads
inserted outside the incremental route. In all three the trim ran through, the incremental route
ended and the estimate after it passed, and each stopped on the same EST-0104 after the loop. The
next command is the ``global_connect`` that commit 350a181 put there so that the trim's 177 pads
join the supplies before they are held. No whole run had taken that line before, and the stage of
``gap8`` ran through without it. Connecting the pads while the repair's parasitics are still to be
used leaves the estimator's state inconsistent.

Fix
===

The pads now join the supplies at the end of the stage, at the ``global_connect`` that was already
there, with every held cell released for it and held again after it. A copy of the stage with the
fix (``est_d``) ran from the same tree database and wrote ``5_1_grt.odb`` in 33.8 minutes (4.7 GB).
All 986 ``clkpad_*`` cells of that database have their supply pins on a net. Its bounded repair
ended on the global-route parasitics at::

    final |  2 |  513 |  52 |  1 |  33 | +0.0% | -293.465 | -195480.9 | -298504.6 | 3948 | u_snoop.g_row\[1\]...

Not checked
===========

No figure of ``c11`` after the tree was reported, because ``make layout`` runs no timing report of
its own. The fix ran through the global-route stage only, not through a whole ``make signoff``.
