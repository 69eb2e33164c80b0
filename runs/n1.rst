.. ============================================================================
.. n1.rst    Run n1, make signoff of the setup RTL from a clean clone
.. ============================================================================

=======================================================
Run n1: the setup RTL from a clean checkout to sign-off
=======================================================

Run ``n1`` is ``make signoff`` in a clean clone of commit 13a773c. It is the first routed run of
the RTL of commit 2fbea65 (the Nsanje-BIE Specification, section 11) and the first ``make
signoff`` whose views time each output again at the loads of its tables (commit cfb5b51). The
flow is that of run ``c12``.

Layout
======

Synthesis gave 71,410 cells. Every stage up to the global-route repair matched run ``r1`` (the same
commit's RTL and flow, stopped after global route): the tree's repair ended at -42.4 ps on 940
endpoints, the global-route repair at -115.8 ps on 2,416 endpoints, with 1,563,722 um of wire and
no overflow. The detailed route converged to 0 violations in 20 iterations::

    [INFO DRT-0199]   Number of violations = 60881.
    [INFO DRT-0199]   Number of violations = 19976.
    [INFO DRT-0199]   Number of violations = 19961.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It left 1,365,154 um of routed wire, against 1,425,271 um in ``c12``.

Sign-off
========

The sign-off never ended: the clock check, the constraint audits (``sdc``, ``constrained``,
``exceptions``), the fault check and the goals were still running after 100 minutes (they took 61
minutes in ``c12``) when the machine stopped every run, so none of them reported and
``runs/signoff.csv`` was not written by this run. Of the checks that reported, ``drc`` failed on one marker that is not on the pending list,
so the verdict cannot be a pass. ``power``, ``ir``, ``slack`` and ``electrical`` are open, and every
other check passed. The lines below are from the sign-off's log::

    FAIL  drc          3 of 4 items passed, 1351 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a
                 5 nm M2 end-cap : 23nm' at (127.01, 84.95) in nsanje_bie; stock blocks have none
    OPEN  slack        41 of 54 items passed, 789 s
            fail setup/func/SS: -0.21619 ns (at least 0), u_match.hit_entry[3]$_DFF_P_/QN to
                 u_vbuf.g_macro[3].u_sram.u_macro/wdata_in[20]; 3329 of 32562 endpoints miss, by 234.9 ns
            fail hold/func/FF: -0.070191 ns (at least 0), u_mwrite.g_slot[2].g_word[0].slot_word[48]$_DFF_P_/QN
                 to u_mwrite.g_output[0].output_word[48]$_DFF_P_/D; 901 of 32554 endpoints miss, by 9.122 ns

The DRC marker sits at the east edge of the core, and one of its two V1 cuts is on the clock-trim
net ``clknet_pad_805``. The router had reported no violation there. A ``nsanje_bie:drc`` row now
holds it until an ECO stage routes the two nets again.

The worst setup path runs from the HIT entry register to the write data of macro 3. It is launched
from an east register leaf at 427.6 ps, behind two trim pads, while the macro's clock arrives at
327.7 ps, so 100 ps of skew stand against it, and its 1,043 ps of data path pass a buffer with 57
loads and an OR5 of 184.7 ps. Setup is met at TT (+1.6 ps) and FF (+94.3 ps).

The table compares the run with ``c12``.

==============================================  ====================  ====================
Figure                                          ``c12``               ``n1``
==============================================  ====================  ====================
Setup at SS (sign-off)                          -392.5 ps, 4,156 ep.  -216.2 ps, 3,329 ep.
Setup TNS at SS                                 -571 ns               -235 ns
Setup at TT, FF                                 -210.5, -128.4 ps     +1.6, +94.3 ps
Output setup at SS (``mw_data``)                -244.8 ps, 9 outputs  -111.2 ps, 7 outputs
Hold at FF                                      -42.9 ps, 61 ep.      -70.2 ps, 901 ep.
Hold at TT, SS                                  -20.7, -4.3 ps        -40.7, -18.4 ps
Slew over the limit at SS, TT, FF (pins)        1,590, 296, 229       1,242, 212, 172
Capacitance over the limit (pins)               4                     3
Insertion and skew at SS (own check)            431.2, 142.2 ps       436.8, 164.2 ps
Insertion and skew at FF (own check)            289.6, 102.0 ps       311.5, 138.4 ps
Utilization of the final database               61.8%                 61.6%
Virus to workload standard-cell power (TT)      1.23                  1.24 (45.675 / 36.765 mW)
Detailed-route iterations to 0 violations       17                    20
DRC markers beyond a stock block's              0                     1
==============================================  ====================  ====================

The bench on the final netlist (24 of 24, the memory BIST among them), coverage, mutants (29 of
30 and 20 of 20, the known survivor in the reset of ``u_collect.outstanding``), LVS, routing, the
grid and the netlist against the RTL passed. The views passed ``make check-views`` and, for the
first time, ``make check-liberty-ports``: clock-to-output within 0.3 ps at SS and 0.2 ps at FF
of the block's own timing, setup and hold within 0.1 ps. The power and drop checks stopped again
on the locked macro power of 0.0.


Own checks
==========

The own checks ran on the final database beside the sign-off, with the targets of ``make
check-own`` and ``make check-floorplan``. The SLVT share (13.4%), the four-state check (0 unknown
samples), the scan shift through all 16 chains (986 and 987 flip-flops, 15,778 in all) and the
shift-exception proof passed. The clock-tree check failed (436.8 ps and 164.2 ps at SS, 311.5 ps
and 138.4 ps at FF, the extremes again P-vector row registers, ``u_snoop.g_row[20]`` latest and
``u_snoop.g_row[18]`` earliest at SS), and so did the power ratio (45.675 mW over 36.765 mW, 1.24)
and the floorplan check on utilization alone (61.6% against at most 60%).

Time
====

The layout took 3 hours 52 minutes (synthesis 3 minutes, placement 13, tree 38, global route and
repair 56, detailed route 107 at a peak of 39.7 GB on 12 threads, final report 6). Other work
shared the machine throughout, and the tree and the detailed route took 25 and 23 minutes longer
than in ``c12``. The views took 36 minutes. The sign-off ran for more than 100 minutes and did not end.

Not checked
===========

The sign-off's clock, constraint and fault checks and the goals never reported, since the run was
stopped first, and its whole-run figures were not written. For the same reason the own checks of
``make signoff`` itself did not run after its sign-off. The own checks above ran beside it, on the
same database.
