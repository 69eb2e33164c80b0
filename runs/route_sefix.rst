.. ============================================================================
.. route_sefix.rst    Route, GDS and sign-off of the run cts_sefix tree
.. ============================================================================

==========================================
Run route_sefix: routed, GDS and sign-off
==========================================

This run took the tree database of run ``cts_sefix`` (synthesis of run ``full1``, flow of commit
564208e, run directory ``p2``) through the flow's global and detailed route, fill, the final report
and GDS with the route settings of commit 3070a83, and then judged the layout with a whole
``signoff run signoff/nsanje_bie.toml -D variant=p2``. It is not ``make signoff`` from a clean clone:
the stages ran one by one from the flow's own make targets in the working build folder, global
route on four threads and the later stages on six.

Global route
============

The stage took the double-spacing rule off 455 clock nets and routed in 26 minutes with no overflow
on any layer, 1,383,124 um of wire for 88,983 nets, and found no antenna violation::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              640066        350062           54.69%             0 /  0 /  0
    M3              914987        597802           65.33%             0 /  0 /  0
    M4              700584        314976           44.96%             0 /  0 /  0
    M5              738982        344462           46.61%             0 /  0 /  0
    M6              609457        240504           39.46%             0 /  0 /  0
    M7              588846        184517           31.34%             0 /  0 /  0
    Total          4192922       2032323           48.47%             0 /  0 /  0

Over the east column M6 carries 1,633 wires against 2,007 usable tracks (81.4%, worst cut 83.1%),
with a tenth of M5 to M7 in reserve, and no gcell of any region is over its capacity
(``make congestion``, table ``columns.rpt``). Finding R9 of the Nsanje-BIE Design Review is
therefore met on this placement.

.. image:: route_sefix_congestion.png
   :width: 300

.. image:: route_sefix_congestion_m6.png
   :width: 300

The left map shows the worst usage over M2 to M7 in each gcell, the right one M6 alone.

Timing at global route
======================

With parasitics estimated from the global route, the paths into the P-vector rows lose another
200 ps against the placement estimate of run ``cts_sefix``, mostly in wire::

    slow  setup WNS   -369.1 ps  TNS  -582197.1 ps   hold WNS    -98.5 ps  TNS   -58981.9 ps
    fast  setup WNS     59.3 ps  TNS        0.0 ps   hold WNS   -110.0 ps  TNS  -110522.5 ps
    violating endpoints: setup 3753, hold 7232

      slack    data lvl buf paths  start group -> end group
     -369.1  1183.8  15  10  1409  u_snoop.next_bits[*][*] -> u_snoop.g_row[*].row[*]
     -327.6  1107.2  13   9   633  u_intake.alloc_addr[*] -> u_snoop.g_row[*].row[*]
     -304.5  1122.4  13   7    64  u_intake.alloc_addr[*] -> u_snoop.g_channel[*].nonempty[*]
     -233.0   914.5  13   6     1  u_intake.alloc_addr[*] -> u_intake.u_tail_gate.u_icg
     -227.6  1030.4  13   7   219  u_intake.alloc_addr[*] -> u_collect.count[*][*]

The flow does no repair after the tree (``SKIP_INCREMENTAL_REPAIR``), so these are the figures that
go into detailed routing.
