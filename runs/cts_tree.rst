.. ============================================================================
.. cts_tree.rst    Clock tree measured without hold repair
.. ============================================================================

=========================================
Run cts_tree: the clock tree measured
=========================================

This run built the tree of run cts_r1 again on the placement of run place_scan (flow of commit
d33fe67, run directory ``tree``), with the same bounded setup repair and without hold repair
(``BIE_HOLD_REPAIR=0``), so that the tree itself could be measured. It took 17 minutes.
``scripts/check_clock_tree.py`` measured the latency of ``clk`` from its port to every register
clock pin and to the 18 macro clock pins, one corner per session, with parasitics estimated from
the placement (no route existed yet).

::

    slow (SS): 15515 register and 18 macro clock pins
      insertion max   447.8 ps (cap 350) at u_vbuf.g_macro[3].u_sram.u_macro/wclk
      insertion mean  329.6 ps (target 300)
      insertion min   279.1 ps at u_vbuf.g_raw[3].raw_word[60]$_DFF_P_/CLK
      macro pins      362.1 to 447.8 ps
      skew            168.7 ps (target 60, cap 80); 151.1 ps over late arrivals alone
    fast (FF): 15515 register and 18 macro clock pins
      insertion max   282.9 ps (cap 350) at u_vbuf.g_macro[3].u_sram.u_macro/wclk
      insertion mean  205.8 ps (target 300)
      skew            110.0 ps (target 60, cap 80)
    FAIL  check_clock_tree: insertion at most 447.8 ps (slow), skew at most 168.7 ps (slow)

The table below splits the late arrivals at SS by kind of sink.

==================  ======  ============  ============  ============
Sinks               Count   Earliest      Latest        Mean
==================  ======  ============  ============  ============
Register pins       15,515  296.7 ps      437.2 ps      339.7 ps
Macro pins          18      377.6 ps      447.8 ps      412.3 ps
==================  ======  ============  ============  ============

The tree misses both caps at SS. Two causes are visible. The macro clock pins arrive about 70 ps
after the registers' mean, because each hangs on a leaf net that already drives its cluster and
then runs 5 to 27 um to the macro's pin edge. They need a branch of their own at the leaf level,
built to the leaves' latency. The registers spread over 140 ps (90 ps between the first and the
99th percentile), which comes from the separate trees below the 222 clock gates that the builder
balances only by delay buffers at their roots. The root buffer also came out as the SLVT
BUFx16f, against the plan of LVT clock cells.

Timing after the tree, with estimated wires, is the same as in run cts_r1::

    slow  setup WNS   -199.2 ps  TNS  -128216.8 ps   hold WNS   -137.8 ps  TNS  -168896.7 ps
    fast  setup WNS    111.3 ps  TNS        0.0 ps   hold WNS   -100.1 ps  TNS  -176841.1 ps
    violating endpoints: setup 2851, hold 10663

      slack    data lvl buf paths  start group -> end group
     -199.2   892.1  14  11    24  u_vbuf.read_hit_1 -> u_snoop.g_row[*].u_row_gate.u_icg
     -189.0   898.6  12   7     8  u_collect.head_entry[*][*] -> u_snoop.g_row[*].u_row_gate.u_icg
     -119.9   844.1  11  12    32  u_vbuf.read_hit_1 -> u_match.g_tag[*].u_tag_gate.u_icg
      -89.6   910.4  14   9  1422  u_vbuf.read_hit_1 -> u_snoop.g_row[*].row[*]

Not measured: the tree on routed wires, and the insertion window of 250 ps to 350 ps at the slow
corner that the specification sets against the slice clock.

Own checks on this database
===========================

The project's own sign-off scripts ran on the tree database of this run, with wires estimated from
the placement, since no SPEF exists yet. Their results are below.

================  ==========================================================================  ======
Check             Result                                                                      Verdict
================  ==========================================================================  ======
SLVT share        18,343 of 83,720 cells, 21.9% (fill, taps and macros left out)              passes
Clock tree        insertion 447.8 ps and skew 168.7 ps at SS, 282.9 ps and 110.0 ps at FF     fails
Power ratio       virus 33.83 mW over workload 24.31 mW of standard-cell power at TT, 1.39    passes
X check           no unknown on the 12 control output bits after both resets (Icarus)         passes
Scan shift        16 chains of 973 and 974 flops shift a pattern through, chain 7 by its      passes
                  lock-up latch, the odd chains inverting
================  ==========================================================================  ======

The power figures rest on zero-delay gate-level activity of the two bench runs (Verilator) over
fixed windows of each run, without glitches and without the macros, which have no characterized
power. None of these checks has run on a routed database.
