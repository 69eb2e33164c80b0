.. ============================================================================
.. rty_pins.rst    Routability of the gds1 placement and the pin move
.. ============================================================================

==============================================
Runs rty_pins and rty_pinspad: control pins
==============================================

The detailed route of run ``gds1`` left 16,132 violations after two passes, most of them on M2 and
M3. Its global route has no overflow, so these runs looked for the cause in the global route of the
same placement (variant ``p2``) and judged remedies at placement and global route only. No detailed
route was run here.

Cause
=====

Only the vertical layers are full. In the global route of ``p2``, 23,457 gcells of M3 (13,689 of
them at exactly 100%), 10,076 of M5 and 3,733 of M7 sit at 90% of their capacity or more, and the
placement's wire is 540k um vertical against 391k um horizontal. The 5 um bins where at least 40% of
the M3 or M5 gcells are above 90% form a band over 34% of the core: a strip in the channel, a strip
east of the east column and a blob further east. Mean usage in that band against the rest of the
core:

=====  ======  ======
Layer  Band    Rest
=====  ======  ======
M2     66.0%   56.1%
M3     88.4%   54.6%
M4     54.9%   41.0%
M5     81.8%   28.9%
M6     55.2%   31.2%
M7     58.6%   15.2%
=====  ======  ======

Cell density is lower in the band (0.515) than outside it (0.571), and pin density is about the
same (13.4 against 12.1 pins per um2), so the band is not crowded with cells. It is the units' own
wiring: of its vertical wire, 49% is driven from ``u_snoop``, 22% from ``u_collect``, 12% from
``u_match`` and 6% from the clock tree, and only 4% is on nets with no pin in the band. The P-vector
rows of ``u_snoop`` span the core from y = 13 um to 195 um on both sides of the east column, and the
tags of ``u_match`` form the blob. The snoop issuer and the collector serve both channels, and the
pin plan put channel 0's control pins below the columns and channel 1's above them, so the placer
stretched both units over the core height.

Fix and effect
==============

The control pins of both channels and of the memory write moved into the band of macro 8, at the
middle of the east edge, and the intake control joined the lookup control there on the west edge
(``pins.tcl``). The runs started from the floorplan database of ``p2`` and placed on one thread; a
one-thread copy of ``p2`` reproduced its placement exactly (-76.0 ps). Global routes are estimates
by ``flow/scripts/grt_estimate.tcl`` on the placed database, without the tree and the stage's pin
access; on the tree database of ``p2`` it gave 1,378,359 um of wire against the flow's 1,383,124 um.

==================  ===========  ========  ===========  ===========  ==========  ============
Run                 M2/M3 kept   Overflow  M3 above 90  Wire (um)    Band M3     Setup after
                    back                                                         placement
==================  ===========  ========  ===========  ===========  ==========  ============
``p2``              0.25/0.25    0         21,070       1,314,001    87.1%       -76.0 ps
``p2``              0.45/0.35    753       0            1,377,765    73.2%       ..
``rty_pins``        0.25/0.25    0         17,743       1,238,202    74.6%       -31.8 ps
``rty_pins``        0.45/0.35    0         0            1,296,576    65.7%       ..
``rty_pinspad``     0.25/0.25    0         17,463       1,250,215    74.9%       -22.9 ps
``rty_pinspad``     0.45/0.35    0         0            1,308,174    66.0%       ..
==================  ===========  ========  ===========  ===========  ==========  ============

With the pins moved, vertical placement wire fell by 18%, and the global route holds M2 and M3 back
to 0.45 and 0.35 of their tracks with no overflow, which on the old pin plan overflowed 753 times on
M6. ``rty_pinspad`` adds one free site on each side of every cell at detailed placement (mean
displacement 0.3 um). Commit b21b062 takes the pin plan, the two adjustments and the padding into
the flow.

A fence around ``u_snoop`` (variant ``rty_region``) raised global placement wire by 26% and stopped
detailed placement (DPL-0036), because the placer kept every other cell out of the region and
packed the rest to 66% density.

What is not shown
=================

The routes ran on the placed database, without the tree and its 4,400 hold buffers, which added 5%
of wire and about 9% more hot gcells on M2 and M3 in ``p2``. The two zero-overflow routes needed 25
and 22 of their 30 congestion rounds, so their margin after the tree is thin. The tree of
``rty_pins`` did not finish (it was stopped for memory while ``gds1`` routed), so the 44 ps gained at
placement is not shown to survive the tree. The tags of ``u_match`` remain the hottest spot on M3
after the pin move. Each variant is one placement.
