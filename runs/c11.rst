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

The same trim, on the same netlist and placement, ran through in ``gap8``, whose hook differed
only after the trim. The openroad on this machine was installed anew, so the cause lies in how the
present build keeps the parasitics state when ``insert_buffer`` pads the early branches inside an
incremental global route. The late branch step, which only removes buffers, passed.

Not checked
===========

The command that raises the error and a fix are being tried on copies of the stage (see below,
where a result exists). No figure of this run after the tree was reported, because ``make layout``
runs no timing report of its own.
