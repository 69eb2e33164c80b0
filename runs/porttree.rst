.. ============================================================================
.. porttree.rst    Port registers ahead of the mean clock arrival
.. ============================================================================

========================================================
Runs pt_a and pt_b: port registers on roots of their own
========================================================

The change below was made in a working copy of the flow and is not in the repository, because it
took the hold buffers down by 4% and 6% only and put the skew over its cap. Both runs took the
placement of run ``full7`` (``3_place.odb`` of commit 67ad3b9) through the tree
stage alone (``do-4_1_cts``, four threads). The clone's flow pads wide gates at every legalisation
(commit 7dc8b05), which the placement of ``full7`` did not, so the legalisations inside the tree
stage differ from those of ``full7``. ``pt_a`` balances the port branches 25 ps ahead of the others
(``BIE_PORT_LEAD``), ``pt_b`` 45 ps. Clock figures come from ``scripts/check_clock_tree.py`` with
placement parasitics on ``4_cts.odb``; repair figures are the stage's own.

Cause
=====

The inputs are constrained from the mean clock arrival with a minimum input delay of 0. A register
that an input port reaches through buffers alone (a port register) then needs hold delay on its
input unless it is clocked well before that mean. The intake and collector slot banks are such
registers, 6,027 of them, behind 94 bank and slot gates. The builder gave the gate roots a tree of
three levels, because its clusters of 20 um hold only one or two gates, and the intake bank gates
behind that tree were the latest branches of all (393.5 ps at the balance). The balance pads every
other branch up to them, so the port registers were clocked at the mean or after it, up to 24 ps
after it at FF, and 5,916 of them had hold buffers on their data input in ``full7``.

Change
======

``bie::port_registers`` finds the flops whose D pin an input port reaches through buffers and
inverters, leaving out the clock and scan ports. A gate whose registers are mostly port registers is
a port gate. The port gates of each side hang on a root of their own, off the side trunk, with one
buffer for each group of up to eight gates within 25 um along the side, in place of the builder's
tree. Their branches came out of the tree at 288 to 326 ps, against 384 to 399 ps for the latest
other branches. The balance then takes its target from the other branches alone and pads branches
of mostly port registers to the port lead ahead of it. The trim after global route uses the same
lead.

Results
=======

The figures of both runs are set against the tree stage of ``full7``, which used the same placement.

=============================================  ======================  ======================  ======================
Figure                                         ``full7``               ``pt_a`` (25 ps)        ``pt_b`` (45 ps)
=============================================  ======================  ======================  ======================
Port gates, their group buffers                none                    94, 16                  94, 16
Port branches at the balance (SS)              up to 393.5 ps          288.4 to 325.6 ps       288.4 to 325.6 ps
Balance target (SS)                            393.5 ps                399.4 ps                399.4 ps
Insertion max, SS                              374.7 ps                385.5 ps                385.5 ps
Insertion mean, SS                             341.0 ps                338.1 ps                329.2 ps
Skew, SS (cap 80 ps)                           71.2 ps                 84.9 ps                 115.8 ps
Insertion max, FF                              258.7 ps                267.0 ps                267.0 ps
Insertion mean, FF                             221.7 ps                222.1 ps                217.2 ps
Skew, FF (cap 80 ps)                           60.2 ps                 68.2 ps                 84.4 ps
Intake slot banks from the mean, FF            +9.1 ps, max +24.4      -13.0 ps, max -9.1      -18.4 ps, max -12.0
Collector slot banks from the mean, FF         -4.5 ps, max +3.0       -10.9 ps, max -4.3      -19.4 ps, max -12.7
All port registers from the mean, SS           +1.6 ps                 -13.3 ps                -27.5 ps
Setup WNS, TNS after the stage's repair        -155.0 ps, -165.0 ns    -153.3 ps, -163.5 ns    -153.3 ps, -161.9 ns
Setup endpoints failing after repair           3,673                   3,625                   3,617
Hold endpoints before repair                   8,197                   8,805                   8,849
Hold WNS, TNS before repair                    -70.6 ps, -209.0 ns     -66.2 ps, -138.8 ns     -72.1 ps, -88.4 ns
Hold buffers (FLW-0948)                        10,614                  10,229                  9,986
Hold buffers at x below 25 um, above 105 um    4,740, 5,197            4,482, 5,012            4,732, 4,401
Hold chains that start at an input port        1,889                   1,900                   1,886
Port registers with hold buffers on D          5,916                   5,930                   5,887
=============================================  ======================  ======================  ======================

The input paths were timed at SS with the placement estimate, the constraints of each database and
their derates:

=============================================  ======================  ======================  ======================
Worst setup slack                              ``full7``               ``pt_a``                ``pt_b``
=============================================  ======================  ======================  ======================
``vic_addr`` to ``u_match.slot_match``         -61.9 ps                -47.7 ps                -29.5 ps
East inputs (``mw_ready`` to a gate enable)    -95.0 ps                -139.6 ps               -120.5 ps
Outputs                                        +281.2 ps               +281.2 ps               +281.2 ps
=============================================  ======================  ======================  ======================

The path from ``mw_ready`` ends at the enable of a memory-write output gate, which is no port gate.
Its gate is clocked 16 ps later in ``pt_a`` than in ``full7``, but the setup repair of ``pt_a`` left
three cells of the path in slower flavours (``input651``, ``_069720_``, ``place25584``), which cost
about 60 ps.

Arrivals from the mean are the midpoint of the early and late arrival of each register against the
mean of those midpoints, the measure of the clock check. The log lines of ``pt_a``::

    [INFO FLW-0926] Port gates west: 20 on 6 group buffers
    [INFO FLW-0926] Port gates east: 74 on 10 group buffers
    [INFO FLW-0927] Balance pass 0: 96 port branches from 288.4 to 325.6 ps, target 399.4 ps, theirs 374.4 ps
    [INFO RSZ-0046] Found 8805 endpoints with hold violations.
    [INFO FLW-0948] Hold repair added 10229 cells, 11.2% of 91517.

Against the mean at SS the port registers moved 15 ps earlier in ``pt_a`` and 29 ps in ``pt_b``
(at FF the intake banks 22 ps and 28 ps, the collector banks 6 ps and 15 ps). The hold TNS before
repair fell by a third in ``pt_a`` and by 58% in ``pt_b``, but the hold buffers fell by 4% and 6%. Nearly every
port register still has a hold chain on its input. Its hold check compares the late arrival of its
own clock with the early arrival of the reference register at the mean, and no common path is
credited between the two, so at FF about 35 ps of derate and slew difference, 10 ps of uncertainty,
4 ps of hold time and the repair's 10 ps margin stand against the 20 to 25 ps of the port's driver
and input buffer. A port register about 40 ps ahead of the mean at FF would need no hold buffer,
which is more than the skew cap leaves.

The balance target rose by 6 ps in both runs. The trunk net of the west side now also feeds the
port root, about 110 um up the side, and the builder's repair of long clock nets put a buffer
(``wire32906``) behind the side trunk, which delays every west branch by about 9 ps net. The four
memory-write slot gates of word 6 hang on a leaf of the west gate tree with twelve gates (57 fF,
58.7 ps slew at SS) and arrive about 14 ps after the next branch, so they set the target and the
insertion maximum, and the skew at SS rose above its cap in ``pt_a``. In ``pt_b`` the port
branches themselves spread the skew to 115.8 ps.

Decision
========

The port registers cannot be clocked far enough ahead of the mean to go without hold delay, so the
tree is left as it was. The delay that the inputs need is now built from the HB delay cells, which
the flow frees for the hold repair (commit 8e2a8d0), in place of chains of buffers.

Not checked
===========

Neither run went on to global route, so the trim with the port lead (``clock_trim.tcl``) has not
run, and the congestion of the hold buffers at the edges was not measured. The clock-pin slew at TT
was measured on the placement estimate at 86.0 ps on 110 pins in all three databases (snoop row 2),
above the 60 ps limit, and was not changed here. The hold repair of ``pt_b`` stopped 11.1 ps short
at a write-data pin of macro 2 (TNS -70.6 ps).
