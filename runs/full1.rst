.. ============================================================================
.. full1.rst    First full pass, make signoff from a clean clone
.. ============================================================================

==========================================
Run full1: the first pass to GDS
==========================================

This run is ``make signoff`` started in a clean clone of commit abad12d on eight threads. Before its
global route began, the clone was fast-forwarded to commit f69c6ef, which changed the route hook
(``flow/scripts/route_pre.tcl``), the bench and documents only, so the stages already run had the
same inputs in both commits. The later commits 564208e and after are not in this run.

Synthesis and floorplan
=======================

Synthesis gave 70,124 cells (62,564 without buffers and ties), with 15,571 flip-flops and 222
clock gates, and 25.2% of the cells in SLVT. The outline is the one of run ``place_scan``, computed
again from the synthesized area: die 137.808 um by 207.360 um, core 133.488 um by 203.040 um, 51.7%
utilization. All 15,571 flip-flops became scan flip-flops, and 16 chains of 973 and 974 flip-flops
were stitched after global placement, with one lock-up latch in chain 7 where its 57 ``reg_clk``
flip-flops begin.

Placement
=========

After placement and repair the worst setup slack at SS was -188.6 ps (TNS -414.3 ns, 3,732
endpoints), against -16.3 ps for the RTL before the gate-enable change in run ``place_scan``. Hold
at FF was -9.7 ps before the tree. The worst paths are the allocation path, from the intake head's
address through the compare with all 32 tags to the P-vector rows and the entry counts::

      slack    data lvl buf    cell   wire   fo  start -> end
     -188.6  1122.5  13   7   889.9  232.6   24  u_intake.alloc_addr[7] -> u_snoop.g_row[16].row[58]

The same path took 947.7 ps in run ``place_scan``, and it is the wires that grew. The units did
not keep to the regions of the plan: the intake's flip-flops lie at x = 28.6 um with a spread of
35.0 um (9.0 um and 12.9 um in run ``place_scan``), and the P-vector rows stretch over the whole
height of the core. A placement of the same netlist with the grid of run ``place_scan`` on four
threads (``pg_oldpdn``, not a flow of any commit) ended the same repair at -80.8 ps. Between the two
the grid's M7 straps over the macros, the thread count and the placer's own spread all differ, so
the run does not show which of them moved the units.

Clock tree
==========

The builder took 82 seconds. Each macro got a leaf-level buffer of its own, and none of the 2,305
clock cells needed a swap to LVT. Bounded setup repair ended at -239.5 ps with 10,607 endpoints
failing. Hold repair found 16,704 endpoints failing and stopped at its cap of 4,457 buffers (+2.0%
of area) with -68.5 ps left against its 10 ps margin. With wires estimated from the placement,
timing after the tree was::

    slow  setup WNS   -240.0 ps  TNS  -536385.3 ps   hold WNS    -81.8 ps  TNS  -107777.8 ps
    fast  setup WNS    126.2 ps  TNS        0.0 ps   hold WNS    -56.3 ps  TNS  -145671.3 ps
    violating endpoints: setup 3878, hold 9451

The clock-gate enables of the P-vector rows and the tags no longer appear among the worst paths.
The worst groups are these::

      slack    data lvl buf paths  start group -> end group
     -240.0  1067.6  14   8  1710  u_snoop.next_bits[*][*] -> u_snoop.g_row[*].row[*]
     -218.7   915.6  12   5     1  u_match.g_tag[*].address[*] -> u_intake.u_head_gate.u_icg
     -216.8  1071.2  15   8   142  u_match.g_tag[*].address[*] -> u_collect.count[*][*]
     -205.7  1076.8  15  11    22  u_mbist.bist_active -> u_snoop.g_row[*].row[*]
     -202.0  1099.2   3  12    42  u_mwrite.read_pointer[*] -> u_mwrite.g_output[*].output_word[*]
     -201.8   918.9  12   5     9  u_match.g_tag[*].address[*] -> u_intake.g_head_bank[*].u_bank_gate.u_icg

The worst hold endpoint at FF is the first flip-flop of a chain, fed from ``scan_in[5]`` through
one hold buffer (-56.3 ps); the cap left it with one buffer.

``scripts/check_clock_tree.py`` measured the tree on this database with wires estimated from the
placement::

    slow (SS): insertion max 445.9 ps, mean 388.9 ps, min 319.3 ps, skew 126.6 ps
               macro pins 391.5 to 431.9 ps
    fast (FF): insertion max 274.1 ps, mean 235.1 ps, min 194.7 ps, skew 79.4 ps
               macro pins 230.5 to 262.5 ps

The macro pins now arrive with the registers (run ``cts_tree``: 70 ps after their mean), and skew
fell from 168.7 ps to 126.6 ps at SS. Insertion rose, and the cap of 350 ps is missed at SS by
95.9 ps.

Logic checks on the tree database
=================================

Sign-off's logic checks ran on the tree database of this run, with its synthesized netlist
(``signoff run --only gatesim,size,equiv,rtl,structure,crossings``, configuration of commit
0906dce pointed at these files). ``size`` passed, ``equiv`` (synthesized against final netlist,
6 of 6) passed in 410 s, and ``gatesim`` (the bench on the synthesized and the final netlist, 24 of 24
runs) passed in 726 s. ``structure`` found 11 read-data bits of the register port that are zero in
every register and 30 write-data bits that no register takes, and ``crossings`` found the end of
chain 7, a ``reg_clk`` flip-flop, driving ``scan_out[7]``, which is timed on ``clk``. Both are what
the design intends; they are listed in ``signoff/nsanje_bie.toml`` since commit 6b6fb06, and both
checks passed on the same database with those entries.

``rtl`` failed after 1,222 s: 10 of 1,212 outputs, 4,132 of 15,116 registers and 693 of 1,296 macro
inputs differed from the RTL. Synthesis had inferred each register array as a memory, widened it and
mapped it into words of up to 112 flip-flops named after the word, so the check paired flip-flops of
different entries. A netlist of the same RTL synthesized with ``--no-implicit-memories`` passed every
item of the check (1,212 of 1,212 outputs, all 1,296 macro inputs, no difference in 64 random runs),
so nothing of the difference was functional. The option was in the flow from commit 0c0a936 to
ffe89a9 and taken out again, because on the frozen outline the placement of that netlist missed the
floorplan check's side balance (64.2% against 52.6% at global placement, CI of commit 4c3ae12).

Global route
============

The global route took the double-spacing rule off the 457 clock nets that carried it and routed with
the reserves of ``flow/scripts/route_pre.tcl``. After 30 congestion iterations (95 minutes) it went on
with overflow left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              640274        473103           73.89%             6 /  0 / 2622
    M3              914987        794086           86.79%             1 /  3 / 162
    M4              700584        540599           77.16%             7 /  0 / 6159
    M5              738982        571689           77.36%             2 /  3 / 293
    M6              609457        405812           66.59%             8 /  2 / 7254
    M7              588846        265650           45.11%             2 /  3 / 205
    Total          4193130       3050939           72.76%            26 / 11 / 16695

The wire length was 2,162,169 um. The stage then stopped at its incremental route after power
recovery, which runs without ``-allow_congestion`` (GRT-0116), so no database of the route was
written and ``make signoff`` ended after 3 hours 29 minutes with ``signoff: no GDS, so no sign-off
run``. The route hook now passes the option to those incremental routes too (commit 3070a83).

The demand is half again that of run ``cts_sefix``, whose placement routed with no overflow at all
(2,032,323 tracks of demand, ``runs/route_sefix.rst``), so the scattered placement of this run, and
not the grid or the routing layers, is what overflowed.

Outcome
=======

``make signoff`` from a clean clone reached neither detailed routing nor GDS in this run, and no
whole sign-off run was made on it. Its synthesis, placement and tree are the RTL-freeze baseline of
the specification's section 11.
