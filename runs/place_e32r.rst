.. ============================================================================
.. place_e32r.rst    Placement with setup repair, 32 entries
.. ============================================================================

=========================================
Run place_e32r: placement with repair
=========================================

This run placed the same RTL as run place_e32 (commit 818f2e9, 32 entries, 71,969 cells after
synthesis) with one change to the flow: setup repair on the legal placement
(``flow/scripts/place_repair.tcl``, ``repair_timing -setup -repair_tns 10`` with ideal clocks,
then detailed placement again), which took 11 minutes. A second run gave the same figures.

.. image:: place_e32r.png
   :width: 360

::

    slow  setup WNS    -24.8 ps  TNS     -798.5 ps   hold WNS      9.7 ps
    fast  setup WNS    156.7 ps  TNS        0.0 ps   hold WNS    -12.8 ps
    violating endpoints: setup 184, hold 179

      slack    data lvl buf paths  start group -> end group
      -24.8   955.8  13   8     2  u_intake.alloc_addr[*] -> u_snoop.g_row[*].u_row_gate.u_icg
      -24.6   975.0  12   8    17  u_match.g_tag[*].address[*] -> u_snoop.g_row[*].row[*]
      -12.5   952.2  12   8     5  u_intake.alloc_addr[*] -> u_snoop.g_channel[*].nonempty[*]
       -8.3   949.8  16   7     5  u_snoop.row_busy[*] -> u_snoop.g_row[*].row[*]
       -8.1   928.1  11   9     8  u_collect.count_zero[*] -> u_vbuf.g_macro[*].u_sram.u_macro

The table below compares it with run place_e32.

=====================  ==============  ==============
Figure                 place_e32       place_e32r
=====================  ==============  ==============
Setup WNS at SS        -241.9 ps       -24.8 ps
Setup TNS at SS        -524 ns         -0.80 ns
Setup endpoints        3,739           184
Hold WNS at FF         -6.2 ps         -12.8 ps
=====================  ==============  ==============

Placed setup slack is now inside the -50 ps allowed before routing. The remaining paths end in the
P-vector rows and their clock gates, 12 to 16 levels with about 180 ps of wire and 7 to 9 fanout
buffers. Hold at FF is repaired only after the clock tree, which this stage does not build. The
sides fill 62.7% (west) and 52.8% (east) of their free area at detailed placement, inside the
10-point rule by 0.1 point.

Not run here: global routing, so the congestion map over the columns is still missing.
