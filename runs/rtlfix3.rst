.. ============================================================================
.. rtlfix3.rst    Placement of the fill-arm and held-test RTL
.. ============================================================================

======================================================
Run rtlfix3: collector head select and snoop held test
======================================================

Commits 3ef29f3 and d388a9a change the RTL for the paths that the placement of the unpacked netlist
(run ``nim3``) and the sign-off of run ``full5`` reported, and for the held test of the snoop arms
(specification, section 11). Run ``rtlfix3`` synthesized that RTL without memory inference and
placed it on four threads (``make synth floorplan place``). Detailed placement ran with the
settings of commit 67ad3b9, without the two-site padding of wide gates, so that the run uses the
flow of run ``full7``, which placed the RTL before the change. Timing comes from
``flow/scripts/report_timing.tcl`` with placement parasitics and ideal clocks, on ``3_place.odb`` of
both runs.

Cause
=====

The collector's one-hot head entry drove both its own reductions over all entries and the snoop
issuer's row lookups, 64 gates for every bit of a lookup. Placement put the reductions behind the
buffer tree of that net, and the FILLPEND arm's valid, formed by one of those reductions, then fanned
out to every P-vector row::

     -128.7  1061.7  13   8   128  u_collect.fill_arm_row[*] -> u_collect.fill_arm_column[*]
     -125.9  1073.2  18   7    96  u_collect.fill_arm_row[*] -> u_collect.outstanding[*]
     -117.1  1063.1  11  11  1916  u_collect.fill_arm_row[*] -> u_snoop.g_row[*].row[*]

The held test of each arm selected the stage bits by the arm's core and sent the result to every
row ahead of the row select.

Fix
===

The head entry is held in a second register (``arm_select``, named ``fill_arm_row`` in the netlist)
that drives the issuer, and each P-vector row forms its FILLPEND arm from its own entry's flags. The
held test compares the arm's entry with each stage's entry and masks the stage bits into the arm's
one-hot column. Both changes leave every port cycle as it was.

The table below compares the two placements.

==================================  ===================  ===================
Figure                              ``full7``            ``rtlfix3``
==================================  ===================  ===================
Synthesized cells                   72,495               71,791
Cell area after synthesis           12,674 um2           12,688 um2
Flip-flops                          15,679               15,743
Setup WNS at SS                     -128.7 ps            -54.5 ps
Setup TNS at SS                     -225.0 ns            -17.0 ns
Violating setup endpoints           3,461                1,194
Hold WNS at FF                      -0.9 ps              -0.6 ps
==================================  ===================  ===================

The worst groups of ``rtlfix3`` are the arm counts, which still select a row of P by the arm's
one-hot entry and add the result into every entry's count, and the HIT arm's row into the macros::

      -54.5  1001.2  12   8    55  u_collect.fill_arm_row[*] -> u_collect.g_entry[*].added[*]
      -43.4   990.5  13   9    23  u_collect.fill_arm_row[*] -> u_collect.write_needed[*]
      -35.7   955.7  12  10     9  u_match.hit_arm_row[*] -> u_vbuf.g_macro[*].u_sram.u_macro
      -22.1   968.5  13  11   294  u_match.hit_arm_row[*] -> u_snoop.g_row[*].row[*]
      -21.3   967.4  12   6    15  u_snoop.next_bits[*] -> u_snoop.g_row[*].row[*]

Placements of one netlist differ by about 24 ps, so the gain of 74 ps in WNS and the fall from
3,461 to 1,194 failing endpoints are well beyond that spread. The floorplan check passes every rule
on this placement (sides at 60.2% and 56.9%).

Not checked
===========

The runs have no tree or route. The flow's present detailed placement, with the two-site padding of
wide gates, was not used, because it stopped at its own placement check in run ``full7p``.
The power-ratio script of ``make check-own`` ran on both placements, with their netlists written from
``3_place.odb`` without tap cells and placement parasitics, in 13 and 14 minutes. Both gave 1.05
(virus 147.3 mW over workload 140.2 mW here, 138.4 mW over 131.6 mW in ``full7``). The script
propagates the clock, which before the tree is one unbuffered net, so the flip-flops' internal power
(110.5 mW and 102.6 mW of the workload figures) follows the slew of that net in each placement. The
figures therefore neither compare with a routed run nor isolate the RTL change, and the power effect
of the change is not measured.
