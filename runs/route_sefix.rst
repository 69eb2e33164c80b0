.. ============================================================================
.. route_sefix.rst    Route of the run cts_sefix tree
.. ============================================================================

===========================================
Run route_sefix: the route of that tree
===========================================

This run took the tree database of run ``cts_sefix`` (synthesis of run ``full1``, flow of commit
564208e, run directory ``p2``) into the flow's global and detailed route, with the route settings of
commit f69c6ef (the later commits up to 0c0a936 change nothing these stages read). It is not ``make
signoff`` from a clean clone: the stages ran one by one from the flow's own make targets in the
working build folder, global route on four threads and detailed route on six.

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

Where the global route loses time
=================================

The latest clock sink at SS, ``u_intake.alloc_addr[36]``, shows both losses on one path. The clock
port, with the driver of the constraints, takes 90.8 ps into 27.0 fF with a 178 ps slew, and the
leaf net below the intake head's clock gate takes 147.5 ps for 15 loads and 14.4 fF::

     Fanout     Cap    Slew   Delay    Time   Description
          2   27.03  178.43   90.77   90.77 ^ clk (in)
          2   19.92   32.97   50.13  140.91 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
          ...
          1    2.60   20.32   28.97  295.31 ^ u_intake.u_head_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
          ...
         15   14.42   29.58  147.49  504.17 ^ clkbuf_3_7__f_u_intake.head_clk/Y (BUFx16f_ASAP7_75t_L)
                  45.43   11.93  516.10 ^ u_intake.alloc_addr[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A delay that large at so small a load is wire resistance: leaf nets route on the signal layers,
where the tree was built against M5's resistance (``set_wire_rc -clock -layer M5``). Data nets show
the same, with 164.6 ps on one buffer of the allocation path into the P-vector rows. The stock
global route assigns layers without regard to resistance (``ENABLE_RESISTANCE_AWARE`` is off), and
the port net of ``clk`` carries 27 fF. These are the causes to treat before the next route; none is
changed in this run.

Own checks at global route
==========================

The project's own scripts ran on the global-route database, with parasitics estimated from the
global route (no SPEF exists before detailed routing) and a netlist written from that database
without its taps.

===========  ===========================================================================  =======
Check        Result                                                                       Verdict
===========  ===========================================================================  =======
SLVT share   15,571 of 87,806 standard cells, 17.7% (fill, taps and macros left out)      passes
Clock tree   insertion 491.5 ps and skew 149.6 ps at SS, 333.7 ps and 127.0 ps at FF      fails
X check      no unknown on the 12 control outputs after both resets (Icarus)              passes
Scan shift   16 chains of 973 and 974 flip-flops (15,571 in all) shift a pattern through  passes
Power ratio  virus 38.311 mW over workload 27.553 mW of standard-cell power at TT, 1.39   passes
===========  ===========================================================================  =======

With global-route wires the tree is slower and wider than with the placement estimate of run
``cts_sefix`` (410.9 ps and 97.3 ps at SS): the latest sink is ``u_intake.alloc_addr[36]`` in the west
region, and the macro pins span 400.3 ps to 484.7 ps. The clock wires were estimated at M5's
resistance when the tree was built, while the global route gives each net its own layers.

Detailed route
==============

Detailed routing ran on six threads with the flow's cap of 30 rounds. Pin access and the first pass
took 48 minutes and up to 30 GB of memory, and the first pass ended with 51,718 violations. The
second pass had run for 50 minutes (34 GB) without a report when the run was stopped, so it has no
routed database, no GDS and no sign-off run, and its DRC count is the router's count after the first
pass.
