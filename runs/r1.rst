.. ============================================================================
.. r1.rst    Run r1, the setup RTL placed and routed globally
.. ============================================================================

=======================================================
Run r1: the setup RTL through global route
=======================================================

Run ``r1`` is ``make grt`` in a clean clone of commit 09cd0e8, whose RTL is that of commit 2fbea65
(the Nsanje-BIE Specification, section 11) and whose flow is that of run ``c12``. It ran on four
threads beside the sign-off of ``c12`` and was stopped after its global route, as planned, to judge
the RTL before a whole run.

Result
======

The RTL change holds up under placement. The repair in each stage starts and ends well ahead of
that of ``c12``, on the same flow and the same thread count, and the global route needs 3% less
wire. The figures below are the repair's own table lines on the parasitics of each stage.

==============================================  ====================  ====================
Figure                                          ``c12``               ``r1``
==============================================  ====================  ====================
Setup at SS after placement repair              -41.4 ps, 1,131 ep.   +0.0 ps, 0 ep.
Setup at SS after the tree's repair             -74.1 ps, 3,280 ep.   -42.4 ps, 940 ep.
Setup at SS ahead of the global-route repair    -694.7 ps, 3,995 ep.  -205.2 ps, 2,979 ep.
Setup at SS after the global-route repair       -293.5 ps, 3,948 ep.  -115.8 ps, 2,416 ep.
Global-route wire                               1,611,816 um          1,563,722 um
Global-route overflow                           0                     0
==============================================  ====================  ====================

The timing report of the stage (``make grt``, global-route parasitics) gives::

    slow  setup WNS   -121.1 ps  TNS  -100456.6 ps   hold WNS    -20.9 ps  TNS     -171.5 ps
    fast  setup WNS    128.6 ps  TNS        0.0 ps   hold WNS    -56.5 ps  TNS   -12594.5 ps
    violating endpoints: setup 2392, hold 1270

Its worst groups are the collector's entry flags into the macro write data and the HIT row and
fill arms into the entry flags, each with 11 to 13 levels and 80 to 175 ps of wire::

     -121.1   942.5  13   9     6  u_collect.g_entry[*].added[*] -> u_vbuf.g_macro[*].u_sram.u_macro
     -115.1   953.5  12   8     3  u_match.live[*] -> u_vbuf.g_macro[*].u_sram.u_macro
     -107.5   959.0  16   4    29  u_snoop.next_valid[*] -> u_snoop.next_bits[*]
     -101.6  1020.8  15  10    21  u_collect.fill_arm_row[*] -> u_collect.write_needed[*]
      -98.8  1016.5  11  11    42  u_match.hit_arm_row[*] -> u_collect.g_entry[*].added[*]

The global-route stage took 62 minutes at a peak of 7.2 GB, against 38 minutes for ``c12``, while
the sign-off of ``c12`` and a CI run shared the machine.

Not checked
===========

``r1`` has no detailed route, extraction or sign-off, and its hold at FF (-56.5 ps on global-route
parasitics) was not compared with that of ``c12``, whose layout ran no report at that stage. The
figures after the detailed route remain to be seen in the first ``make signoff`` of the new RTL.
