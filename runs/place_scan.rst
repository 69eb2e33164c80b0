.. ============================================================================
.. place_scan.rst    Placement with stitched scan chains
.. ============================================================================

=============================================
Run place_scan: placement with scan chains
=============================================

This run built commit d7f02f5 from synthesis (71,969 cells, 15,571 flops, 222 clock gates, run
directory ``base``) through detailed placement. It differs from run place_e32r in two ways: the
sixteen scan chains are stitched by location after global placement, and the flow leaves
``scan_en`` free from the floorplan on, so that repair sees the shift paths.

.. image:: place_scan.png
   :width: 300

::

    [INFO FLW-0907] Scan chains: 16 stitched, lengths 973 974, 1 lock-up latch in chain 7, 57 reg_clk flops.

    slow  setup WNS    -16.3 ps  TNS    -1059.5 ps   hold WNS     -9.8 ps  TNS      -16.6 ps
    fast  setup WNS    170.3 ps  TNS        0.0 ps   hold WNS    -10.3 ps  TNS     -158.8 ps
    violating endpoints: setup 304, hold 243

      slack    data lvl buf paths  start group -> end group
      -16.3   957.8  14   7    19  u_collect.head_select[*][*] -> u_collect.g_entry[*].added[*]
      -15.8   949.5  14   8     6  u_collect.g_entry[*].added[*] -> u_collect.write_needed[*]
      -13.5   933.5  12   8     9  u_match.live[*] -> u_vbuf.g_macro[*].u_sram.u_macro
      -11.2   944.9  15   5     1  u_collect.head_entry[*][*] -> u_collect.write_needed[*]
       -8.9   942.0  12   9     3  u_collect.g_entry[*].added[*] -> u_snoop.g_row[*].row[*]

The table below compares it with run place_e32r.

==============================  ==============  ==============
Figure                          place_e32r      place_scan
==============================  ==============  ==============
Setup WNS at SS                 -24.8 ps        -16.3 ps
Setup TNS at SS                 -0.80 ns        -1.06 ns
Hold WNS at FF (ideal clocks)   -12.8 ps        -10.3 ps
Utilization after placement     54.5%           55.0%
Sides, west and east            62.7%, 52.8%    57.3%, 54.9%
SLVT share                      20.0%           21.3%
==============================  ==============  ==============

Placed setup slack stays inside the -50 ps allowed before routing. The side balance now passes at
global placement as well (57.4% and 54.9%), where it missed by 0.9 point before, so its pending
entry is closed. The floorplan check passes every rule on this database, the chains included: 16
chains of 973 and 974 flops, each ending at its own ``scan_out`` port, with one lock-up latch.

The placement checks of CI (every mode) and ``signoff run --early`` pass on the global placement
of this run (sdc, constrained, exceptions and taps; 99,852 timed endpoints).

The clock-gate enables have little margin with ideal clocks: the worst are the P-vector rows
(``u_snoop.g_row[*].u_row_gate``, -1.7 ps), the memory-write output gates (3.6 ps) and the tag
gates (8.2 ps). Run cts_r1 shows what the built tree does to them.
