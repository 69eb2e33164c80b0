.. ============================================================================
.. m3.rst    Runs m3, m2_ct2 and m3b: the element names and the macro clock lead
.. ============================================================================

===========================================================================
Runs ``m3``, ``m2_ct2`` and ``m3b``: element names and the macro clock lead
===========================================================================

These runs lay out the RTL of run ``m2`` again with the changes of commits 5be8574 to 2119bbb:
the flip-flops of unpacked register arrays named after their elements (``runs/rtl_names.rst``),
leaf clock buffers moved to their registers, and macro clock branches balanced ahead of the
registers. Each ran in a clone of the repository at its commit, with the flow's thread counts
(four up to global route). Timing is the stage report at SS on placement parasitics.

1. Run ``m3``: names given in Yosys
===================================

Commit d1612aa, from synthesis to the tree stage. Its synthesis renamed the 905 flip-flops in
Yosys and wrote the netlist again, so the same cells as in ``m2`` came in another order.

==============================================  =====================  =====================
Figure                                          ``m2``                 ``m3``
==============================================  =====================  =====================
Legalised HPWL after placement                  927,444 um             957,822 um
Tree repair, setup at SS                        -57.9 ps, 1,143 ep.    -137.0 ps, 3,170 ep.
Tree repair, TNS at SS                          ..                     -173.1 ns
Hold cells of the tree stage                    4,850                  4,351
==============================================  =====================  =====================

The worst paths of ``m3`` were ``u_match.valid_2`` into the macros' write data (-137.0 ps) and
``u_snoop.next_bits`` into the P-vector rows (-129.0 ps, 1,031 paths). A change of names alone
should not move the placement, so commit 2119bbb puts the names into the written netlist in place;
the netlist then equals ``m2``'s byte for byte once the 905 names are mapped. ``m3`` was not taken
further.

2. Trial ``m2_ct2``: the tree changes on ``m2``'s placement
==========================================================

The tree stage of commit d1612aa (leaf move, macro branches 50 ps ahead) from ``m2``'s placement,
beside ``m2_ct1`` (leaf move alone, ``runs/m2e.rst`` section 4):

==============================================  =====================  =====================
Figure                                          ``m2_ct1``             ``m2_ct2``
==============================================  =====================  =====================
Leaf buffers moved                              85                     85
Tree repair, setup at SS                        -61.8 ps, 1,429 ep.    -122.5 ps, 2,064 ep.
Tree repair, TNS at SS                          -29.8 ns               -76.0 ns
Hold cells of the tree stage                    ..                     4,487
==============================================  =====================  =====================

The macro lead moves the write data's setup by the same amount: the worst paths of ``m2_ct2`` are
``u_match.valid_2`` into the macros' write data (-122.5 ps). On ``m2``'s sign-off timing, 458
macro inputs were under the repair's 10 ps hold margin at FF; with a 35 ps lead 34 would be, and
with 50 ps none, while the worst write-data setup at SS would go from -199.0 ps to -234.0 ps and
-249.0 ps. Commit 2119bbb sets the lead to 35 ps.

3. Run ``m3b``: names in place
==============================

``make layout`` of commit 2119bbb, whose synthesis wrote the element names into the netlist in
place; its netlist equals ``m2``'s byte for byte once the 905 names are mapped, in the same order.
Its placement equals ``m3``'s: legalised HPWL 957,822 um again. Global placement from the same
floorplan (the skip-IO placement was identical to ``m2``'s for all 70,441 instances) diverged from
``m2``'s at the first iteration of its initial placement, so the placer's result depends on the
instance names. Since commit a21324a the flow places the netlist as synthesized and renames the
flip-flops at the start of the tree stage.

4. Run ``m3c``: names after placement
=====================================

``make layout`` of commit a21324a. Its synthesis, floorplan and placement equal ``m2``'s (the
netlist byte for byte), so they were taken from ``m2``'s build, and the run started at the tree
stage, which renamed the 905 flip-flops (FLW-0958). Its results are added here as its stages end.
