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
===========================================================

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
flip-flops at the start of the tree stage. With the 35 ps macro lead, ``m3b``'s tree repair ended
at -135.8 ps, TNS -158.5 ns, 3,074 endpoints (4,355 hold cells); it was stopped in its global
route.

4. Run ``m3c``: names after placement
=====================================

``make layout`` of commit a21324a. Its synthesis, floorplan and placement equal ``m2``'s (the
netlist byte for byte), so they were taken from ``m2``'s build, and the run started at the tree
stage, which renamed the 905 flip-flops (FLW-0958).

==============================================  =====================  =====================
Tree stage (placement parasitics, SS)           ``m3b``                ``m3c``
==============================================  =====================  =====================
Legalised HPWL after placement                  957,822 um             927,444 um
Leaf buffers moved                              90                     85
Setup WNS                                       -135.8 ps              -92.6 ps
Setup TNS                                       -158.5 ns              -52.1 ns
Endpoints under 0                               3,074                  1,865
Hold cells of the tree stage                    4,355                  4,487
==============================================  =====================  =====================

The worst paths of ``m3c`` are ``u_match.valid_2`` into the macros' write data (-92.6 ps, against
-122.5 ps with the 50 ps lead of ``m2_ct2``), ``u_collect.count_zero`` into the macros (-79.8 ps)
and the snoop pointers into the P-vector rows (-71.2 ps). ``m2``'s tree stage ended at -57.9 ps on
1,143 endpoints without the lead and the leaf move.

The run went on through global and detailed route to the final database and GDS (``make
layout``, detailed route on twelve threads):

==============================================  =====================  =====================
Figure                                          ``m2``                 ``m3c``
==============================================  =====================  =====================
Clock sinks at SS before the trim (global rte)  324.7 to 487.1 ps      332.8 to 432.1 ps
Trim: early branches padded up to               455.4 ps               398.0 ps
Global-route overflow                           0                      0
Setup at SS after the global-route repair       -155.0 ps, 2,753 ep.   -245.2 ps, 3,521 ep.
Detailed-route violations, by iteration         52,137 / 12,079 / ...  52,315 / 11,593 / ...
Iterations to 0 violations                      10                     15
Detailed route, elapsed                         69 minutes             102 minutes
==============================================  =====================  =====================

The worst path after the global-route repair, ``u_match.hit_arm_row[27]`` to
``u_collect.write_needed[31]``, has one wire stage of 208.5 ps (a BUFx16f driving 55.7 fF, 626 ps
of slew at the next input), and the clock reaches its capture register 52 ps before its launch.

On the final database the flow's own report (OpenRCX parasitics, ``make place-timing
FLOW_STAGE=6_final``) gives setup at SS of -329.9 ps on 4,001 endpoints (TNS -390.5 ns), the worst
again ``u_match.hit_arm_row`` into ``u_collect.write_needed``, hold at FF of -57.3 ps on 323
endpoints, and output setup down to -169.5 ps on ``mw_data``, where a memory-write output register
drives 47 fF through 607 ps of slew without a buffer. These are before the ``make eco`` round,
which repairs slew, setup and hold on sign-off's extraction; ``m2``'s report of this kind was not
kept, so the comparison with ``m2`` is sign-off's, which has not run on ``m3c``.

Sign-off's ``rtl`` and ``equiv`` checks ran alone on the final database (signoff 1.6d):

- ``rtl`` (272 s): the same port bits, 1,212 of 1,212 outputs, 15,756 of 15,784 registers' next
  states, every clock, reset and set, and 1,296 of 1,296 macro inputs proved equal to the RTL,
  and 0 differences in 64 random runs of 20,000 cycles; the 28 registers left to the random runs
  are the SECDED stage registers of ``u_vbuf``. The one failure was the pending row of the check,
  which had no failure under it.
- ``equiv`` (43 s): ports, 1,212 outputs, 15,778 registers' next states, clocks, resets and
  1,296 macro inputs proved equal to the synthesized netlist (``1_2_yosys_named.v``).

Sign-off's extraction and DRC of the final database, which ``make signoff`` runs ahead of its
repair round (``signoff run --only parasitics,drc`` into ``build/signoff_base``), ran too: the
extraction passed its 3 items (424 s), and DRC (546 s, 59 of 294 windows) found one marker of
V1.S.2 at (126.25, 76.85) that stock blocks do not have; 75,937 markers in 17 rules that stock
blocks break too are not judged. The round's rule list from that report is V1.S.2.

The layout picture is ``m3c.png``. ``m3c`` has not been through ``make signoff``: its repair round
and the whole sign-off are the next step, in the same clone, from these databases.
