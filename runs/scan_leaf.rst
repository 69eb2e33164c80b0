.. ============================================================================
.. scan_leaf.rst    Scan chains in clock-leaf order
.. ============================================================================

==============================================
Runs rs_a and rs_b: scan chains in leaf order
==============================================

Both runs took the placement of run ``full5`` (``3_place.odb`` of run ``ck6``, the same file)
through the tree stage alone (``do-4_1_cts``, four threads) with the designed tree, the ``reg_clk``
tree and the hold repair without a buffer cap of commit e3e7469. ``rs_a`` is that commit as it
stands, and ``rs_b`` adds the reordering of the chains in ``flow/scripts/scan.tcl`` (commit
edf18c1). Figures are the repair's own, with placement parasitics after the tree, in the stage's
log.

Cause
=====

The chains are stitched after global placement, up and down strips about 8 um wide, before any
tree exists. The tree's leaf clusters are up to 20 um across, so neighbours in a strip hang on
different leaf nets. Every link between two leaves is a shift path with the skew between them, and
most of the hold endpoints after the tree were such scan inputs (run ``full5``: 6,626 endpoints at
FF, mostly shift paths into the P-vector rows).

Change
======

Once the tree is built, ``bie_restitch_by_leaf`` follows each run of scan flops that are linked QN
to SI and reorders it so that the flops of one leaf net stay together, the leaves following in the
order of their mean place in the run. A run ends where the placement's repair put a buffer on the
scan path, and its last flop keeps its place, so every chain keeps its flops, its ends and its
lock-up latch. A first version moved the run's last flop too and would have left the buffered
links on the old flop; it was stopped before its repair and not used.

Results
=======

====================================  ===================  ===================
Figure                                ``rs_a``             ``rs_b``
====================================  ===================  ===================
Runs of linked scan flops             61                   61
Leaf changes along the chains         13,244               3,494
Hold endpoints before repair          17,200               8,124
Hold buffers inserted                 18,431               10,278
Hold WNS after repair (10 ps margin)  -40.2 ps             +10.0 ps
Hold TNS after repair                 -6,054 ns            0
Setup WNS, endpoints after repair     -68.8 ps, 2,840      -72.2 ps, 2,924
====================================  ===================  ===================

The log lines of ``rs_b``::

    [INFO FLW-0951] Scan runs in clock-leaf order: 61, leaf changes along them 13244 before, 3494 after.
    [INFO RSZ-0046] Found 8124 endpoints with hold violations.
    [INFO FLW-0948] Hold repair added 10278 cells, 11.4% of 89824.

Without the buffer cap, the hold repair on the placement order did not converge (RSZ-0064) and
added 20.5% to the instances. With the chains in leaf order it met the margin with about half the
buffers. Setup after the tree moved by 3.4 ps, within the spread of one netlist's placements.

Not checked
===========

Neither run went on to global route, so the wire that the new order adds to the scan nets and its
effect on congestion are not measured here. The scan shift check ran on neither database; it runs
on the final netlist of every ``make signoff``. 10,278 hold buffers are still more than twice the
4,447 of run ``full5``, and where they sit was not counted.
