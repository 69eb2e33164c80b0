.. ============================================================================
.. full7.rst    Runs full7 and full7p, stopped in global route
.. ============================================================================

=====================================================
Runs full7 and full7p: hold buffers at the port banks
=====================================================

Run ``full7`` is ``make signoff`` in a clean clone of commit 67ad3b9 on four threads: synthesis
without memory inference, the designed tree with its ``reg_clk`` tree, the scan chains in
clock-leaf order, hold repair without a buffer cap and the detailed route without a pass limit. It
stopped in its global-route stage, so it has no detailed route, GDS or sign-off run. Run
``full7p`` is a clean clone of commit 05ef37d, the same flow with two free sites each side of gates
of four or more inputs (``runs/drt_map.rst``), taken through global route on the same netlist and stopped in its 21st round of
congestion iterations, once its reports after 5 to 20 rounds had decided the comparison.

Results
=======

The figures of the placement and the tree come from the stages' own repair tables, with placement
parasitics, and those of the route from its congestion reports, which the router writes every five rounds
(the sum of their gcell overflows) and at its end (the layer table).

======================================  ======================  ======================
Figure                                  ``full7``               ``full7p``
======================================  ======================  ======================
Cells after synthesis                   72,495, 12,674 um2      72,495, 12,674 um2
Setup WNS after placement (SS)          -106.4 ps, 3,379        -109.0 ps, 3,426
Scan runs, leaf changes before, after   36, 13,286, 3,559       34, 13,324, 3,562
Hold endpoints before repair (FF)       8,197                   8,297
Hold buffers, share of instances        10,614, 11.6%           11,037, 12.0%
Hold WNS after repair                   +10.0 ps                +10.0 ps
Setup WNS after the tree (SS)           -155.0 ps, 3,673        -158.2 ps, 3,623
Overflow after 5, 10, 15, 20 rounds     1,815, 981, 696, 1,068  2,561, 1,505, 1,106,
                                                                1,459
Overflow after 30 rounds                737 (M6 650)            stopped after 21
Stage time, synthesis to route          1 h 30 min              ..
======================================  ======================  ======================

The worst placed paths of ``full7`` are those of run ``nim3`` (the collector's fill-arm rows into
``fill_arm_column`` and the P-vector rows), and after the tree the worst setup endpoint is a macro's
read enable (``u_vbuf.g_macro[7].u_sram.u_macro/ren_in``). The route's last congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              453525        289756           63.89%             2 /  0 / 14
    M3              762730        609231           79.88%             0 /  0 /  0
    M4              701966        458094           65.26%             2 /  0 / 54
    M5              739613        538056           72.75%             1 /  1 / 10
    M6              609821        388233           63.66%             4 /  0 / 650
    M7              605622        333806           55.12%             1 /  1 /  9
    Total          3873277       2617176           67.57%            10 /  2 / 737

The route went on with its overflow, as the flow allows, but the stage then stopped after its
antenna check::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Cause
=====

The hold buffers sit at the two edges that take the data inputs: 4,740 of them lie west of x = 25
um (the victim and lookup inputs) and 4,400 east of x = 105 um (the response inputs), and 1,889
hold chains start at an input port. Of the cells that the chains end on, 5,952 are register D
pins, 2,179 logic inputs and 1,863 scan inputs. The clock check on the tree's database
(``scripts/check_clock_tree.py`` with placement parasitics) names the cause::

    slow (SS): 15595 register and 18 macro clock pins
      insertion max   374.7 ps (cap 350) at u_intake.g_slot[1].g_bank[0].word[14]$_DFF_P_/CLK
      insertion mean  341.0 ps
      skew             71.2 ps (cap 80); 49.9 ps over late arrivals alone
    fast (FF): 15595 register and 18 macro clock pins
      insertion max   258.7 ps (cap 350) at u_intake.g_slot[1].g_bank[1].word[30]$_DFF_P_/CLK
      insertion mean  221.7 ps

The latest registers of the tree are the port registers behind the bank gates of the intake and the
collector, and the balance pass of the tree lists their gated branches as the late ones (390.6 ps
at ``u_intake.g_slot[0].g_bank[0].u_bank_gate``). The inputs' hold budget counts from the mean
arrival, so each of these registers needs its lateness plus the 10 ps hold uncertainty and the 10
ps repair margin as data delay, on more than a thousand input bits. The buffers and their nets add
to the wiring that already filled the worst layer from the west column to three quarters of the
width in run ``full5``, and the route did not clear the overflow over the east column (x 55 to 65
um, 178 of the 189 overflows in the stage's last report).

The wider padding of ``full7p`` left 37% to 55% more overflow after each of the four reports, so
it was taken out (commit 8632022). It answers pin access in the detailed route, which this route did not
reach.

Fix that follows
================

The tree must bring the port registers of the bank gates to the mean arrival or ahead of it, so
that the input paths meet hold without buffers. That is the tree change asked for by the targets of
the specification's section 8.5 (port registers within 50 ps of the mean arrival) and it is not yet
made.

Not checked
===========

Neither run reached the detailed route, so nothing of sign-off ran. The stop after the antenna
check (EST-0005) follows the overflow and was not traced into the tool. Setup after the tree was
not repaired further, since the flow repairs it on global-route wires.
