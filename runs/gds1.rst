.. ============================================================================
.. gds1.rst    First GDS and the first whole sign-off run
.. ============================================================================

===========================================
Run gds1: the first GDS and sign-off run
===========================================

This run took the global-route database of run ``route_sefix`` (variant ``p2``: the synthesis of run
``full1``, RTL of commit abad12d) through detailed routing, fill, the final report and GDS with the
settings of commit f81d0fc: two detailed-route passes on twelve threads and no antenna rerun after
them. ``signoff run`` then ran every check on the result (``-D variant=p2``), and the project's own
checks ran on the final database.

A ``make signoff`` in a clean clone of commit f81d0fc (run ``full2``) rebuilt the databases of
``p2`` bit for bit (the same MD5 sums for the floorplan, the global and detailed placement, the tree
and the global route). It was stopped at the start of its detailed route, to leave memory to the
sign-off run, so the route, GDS and sign-off of ``gds1`` stand for it from that database on.

.. image:: gds1.png
   :width: 300

Detailed route
==============

Pin access took 9 minutes. The first pass ended with 51,718 violations after 42 minutes and the
second with 16,132 after 52 minutes, at up to 37.7 GB of memory. The wire is 1,189,281 um, and
``check_antennas`` found no violation. Violations after the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    472      0    376      0     41      0     29      0
    EOL                  0    719      0    539      0    348      0    109      0      9      0      0
    Metal Spacing      412    310      0   2195      0    407      0     98      0      9      0      0
    Recheck              9    307      0    235      0     32      0      1      0      0      0      0
    Short                0    821     58    954      8    491     13    130      3     32      0      4
    eolKeepOut           0   3135      0   1712      0   1562      0    504      0     48      0      0

The violations gather in the band over the channel and east of the east column where the global
route had filled M3 and M5 (run ``rty_pins`` gives the cause and the pin plan that followed).

Sign-off
========

The whole run took 2 hours and ended in SIGNOFF FAIL. Checks that passed: lock, design, placement,
size, structure, equiv, macros, coverage, crossings, bench, parasitics, corners, power, gatesim (24
of 24 on the final netlist), mutants and goals. Antenna is N/A, since the kit has no antenna rules.
The four constraint audits (sdc, exceptions, constrained and clocks) could not run: OpenROAD had not
finished them after 60 minutes, the time-out at the default patience of 3, on a machine that was
also running three other flows. The configuration now sets a patience of 6. The figures that the
run recorded are in ``runs/signoff.csv`` (written by ``signoff run --record``).

==========  ======================================================================================
Check       Result
==========  ======================================================================================
slack       setup -440.2 ps at SS (``u_snoop.next_bits[0][8]`` to ``u_snoop.g_row[20].row[28]``),
            3,814 endpoints; -143.3 ps at TT; hold -110.0 ps at FF (``u_intake.g_head_bank[1]`` to
            the write data of macro 1), 8,066 endpoints; shift hold -334.7 ps at SS from
            ``u_regs.counter_select`` to ``u_regs.core_select``
electrical  522 pins over the slew limit at SS (worst 688.5 ps against 320 ps); 19 scan ports with
            no buffer
grid        4,320 supply pins of the 2,160 clock buffers on no net
ir          cannot run, for the same clock buffers
lvs         860 shorts, from the routing violations
routing     the detailed router's own violations, 31 of 35 rules failing
drc         12 rules with misses that stock blocks do not have, among them M4 spacing near the
            north edge, V4 spacing, and M7 width over the macros (1.0 um against at most 0.64 um)
audits      sdc, exceptions, constrained and clocks could not run (time-out of the constraint audits)
rtl         10 of 1,212 outputs and 9,266 of 13,857 registers not matched to the RTL, because
            synthesis packed register arrays into memories under new names
==========  ======================================================================================

The worst hold path shows the macro clock: one leaf buffer drove both clock pins of each macro,
50.4 fF through 112 ps, so the macro captured 123 ps after the launching flop::

     Fanout     Cap    Slew   Delay    Time   Description
         10   71.27   12.1    20.5   236.4 ^ clkbuf_3_1__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
          2   50.39   33.7   112.0   348.3 ^ clkbuf_macro_1/Y (BUFx16f_ASAP7_75t_L)
                      29.7     7.7   356.0 ^ u_vbuf.g_macro[1].u_sram.u_macro/wclk (fakeregfile_64x64)
                                     -109.9   slack (VIOLATED)

The worst setup path runs from the arm lookup into the P-vector rows, 15 levels with 940.8 ps of
cells and 316.1 ps of wire.

Fixes that followed
===================

==========================================  ==========  ==================================================
Miss                                        Commit      Change
==========================================  ==========  ==================================================
Clock-buffer supplies on no net             21fead5     dont-touch lifted around global_connect
Scan ports without buffers                  30e2cf2     a buffer at each scan port after stitching
M7 straps over the macros too wide          30e2cf2     0.544 um, centres kept
Macro clock 112 ps behind its leaf          f21cadf     a leaf-level buffer for each macro clock pin
Routing violations, M3 full over a third    b21b062     control pins at mid-edge, M2 and M3 held back,
of the core                                             one-site padding
Setup into the P-vector rows                e2d8257     RTL changes of specification section 11
==========================================  ==========  ==================================================

None of these has been through a routed run yet. The timing of the shift mode between the register
port's flops and the core's, the slew misses, the rtl names and the hold repair's cap are open.
