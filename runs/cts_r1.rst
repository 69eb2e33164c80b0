.. ============================================================================
.. cts_r1.rst    First clock tree on the placed netlist
.. ============================================================================

====================================
Run cts_r1: first clock tree
====================================

This run built the clock tree on the placement of run place_scan (commit d7f02f5, flow of commit
491e2f6). The tree is OpenROAD's builder with the project's settings: LVT buffers only (BUFx4 to
BUFx16f, BUFx16f at the root), leaf clusters of 24 flops within 40 um, clock wires estimated on
M5, and the 18 macro clock pins held out of the build and hung afterwards on the nearest leaf of
the ungated register tree (5 to 27 um from its driver). The builder made one tree over the 222
clock gates, one for the ungated registers (``clk_regs``), one below each gate and one for
``reg_clk``, and balanced them with 17 delay buffers. The constraints were then read again with the
tree built, so that the port budgets count from the mean arrival at the registers.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 222 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 17 delay buffers
    [INFO FLW-0943] Macro clock pins hung on the register tree: 18

Setup
=====

Right after the tree the worst setup slack at SS was -272.3 ps, with 3,528 endpoints failing and a
TNS of -363.6 ns. Every one of the worst endpoints is a clock-gate enable, first those of the
P-vector rows::

       0* | ... | -272.255 |  -363551.2 | ... |   3528 | u_snoop.g_row\[2\].u_row_gate.u_icg/ENA

A clock gate takes its clock ahead of the flops that it feeds, by its own delay and that of the
branch below it, while the enable is launched by flops at the leaves. With ideal clocks these
enables kept only -1.7 ps (rows), 3.6 ps (memory-write output) and 8.2 ps (tags) in run
place_scan, so once the tree exists they lose the whole branch delay. Full repair (every failing
endpoint) gained about 6 ps a minute and stood at -175.0 ps after 16 minutes, when it was stopped.
Bounded repair (5% of the endpoints, 967 cells resized, 6 buffers, 5 clones) ended at -198.5 ps
with 3,010 endpoints failing:

::

    final |       3 |     967 |        6 |      5 |    21 |    +0.0% | -198.515 |  -228746.0 |  -132548.2 |   3010 | u_snoop.g_row\[1\].u_row_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

Sizing cannot recover the branch delay, so the remedy is in the RTL. The P-vector row gates can
take an enable from registered state, because a row that the entry picker takes always has its
``nonempty`` flag set: allocation, an arm, or a pending half row then open the gate, and the row's
next state equals its present state whenever the gate opens without a change. The memory-write
output gates, the tag gates and the intake and collector bank gates need the same treatment, each
with its own argument. None of these changes is made yet.

Hold
====

With the tree built and ``scan_en`` free, 21,025 endpoints missed hold at FF before repair, most of
them scan inputs and ports, with a WNS of -138.6 ps (``u_match.core_1[0]``, from ``lkp_core``)
and a TNS of -193.6 ns. Hold repair with a 20 ps margin inserted 8,600 buffers (+4% area) in its
first 6,000 moves and brought TNS to -60 ns, but the worst endpoint stayed at -89.3 ps:

::

    5910 |       0 |    8603 |            0 |    +4.0% | -89.274 | -59993.234 | u_vbuf.g_macro[3].u_sram.u_macro/wdata_in[23]

The macro's write data needs 50 ps of hold (55 ps with the derate of its typical-only view), and
the same pins are setup-critical, because the write arbiter's select reaches all 576 data pins
through the write mux in the cycle of the write (-143 ps at SS before repair in run place_scan). The
repair cannot add delay on them without breaking setup. A write register in the channel ahead of
the macros would give both checks room. A second attempt with ``-max_iterations 8000`` was not
bounded by that option; after 19,760 moves (+10.1% area) its TNS stood at -35.4 ns with the same
worst endpoint, and it was stopped without a database.

Outcome
=======

No database of this run was kept. The RTL changes above are the work that the run calls for, so
RTL freeze is not declared yet. Run cts_tree measures the tree itself without hold repair.
