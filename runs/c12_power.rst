.. ============================================================================
.. c12_power.rst    Standard-cell power of run c12 by unit and clock gate
.. ============================================================================

===================================================
Run c12: standard-cell power by unit and clock gate
===================================================

The own power check of run ``c12`` gave 38.310 mW of standard-cell power under the sustained
workload and 47.175 mW under the virus, at TT on the final database with its extracted parasitics,
a ratio of 1.23 against at least 1.3. ``make power-breakdown`` read the same database, parasitics
and activity (cycles 1,000 to 4,800 of ``+test=workload`` and 800 to 2,600 of ``+test=virus``) and
split that power by instance. It ran no flow stage. Every register and clock cell is given to the
clock gate that clocks it, or to the ungated tree, and every other cell to the unit whose loads it
drives.

Cause
=====

The groups below are listed by their power under the workload. A gated bank counts its gate, the
clock buffers behind it and its flip-flops.

==================================================  ======  ===========  ========  =====
Group                                               Cells   Workload mW  Virus mW  Ratio
==================================================  ======  ===========  ========  =====
Response slot banks (``u_collect``)                 5,757   5.220        6.088     1.17
Combinational, ``u_vbuf``                           11,013  4.408        5.609     1.27
Ungated clock tree, trim pads                       905     4.179        4.179     1.00
Ungated clock tree, buffers and loads               292     4.060        4.060     1.00
Combinational, ``u_mwrite``                         6,089   2.555        3.075     1.20
Intake slot banks (``u_intake``)                    1,435   2.337        0.998     0.43
Combinational, ``u_collect``                        19,689  2.102        3.303     1.57
Combinational, ``u_snoop``                          23,359  1.576        2.197     1.39
Memory-write queue slots (``u_mwrite``)             2,534   1.485        1.751     1.18
Raw read registers (``u_vbuf``)                     708     1.410        2.385     1.69
Ungated flip-flops, ``u_collect``                   988     1.305        1.337     1.02
Memory-write output stage (``u_mwrite``)            645     1.260        1.321     1.05
Corrector stage registers (``u_vbuf``)              703     1.217        2.048     1.68
Other groups                                        16,997  5.196        8.824     1.70
All standard cells                                  91,114  38.310       47.175    1.23
==================================================  ======  ===========  ========  =====

By kind, the ungated clock tree takes 8.239 mW in both runs, the ungated flip-flops 2.868 mW and
3.056 mW, the gated banks 14.534 mW and 17.785 mW, and the combinational cells 12.668 mW and
18.094 mW. A third of the workload's power is therefore clocked at the same rate in both runs:
the ungated tree with its trim pads, the ungated flip-flops and the memory-write output stage
(12.367 mW and 12.616 mW). The response slot banks come close to that, and the intake slot banks
draw more under the workload than under the virus.

A monitor bound into the bench outside the project counted the gates in the same windows. The
banks of each response channel were open in all 3,800 cycles of the workload and all 1,800 of the
virus, for 488 and 463 DIRTY responses in the workload and 513 and 545 in the virus. The intake
slots were open in 3,673 workload cycles for 1,900 handovers, and in the 741 virus cycles that
each had a handover. Both response channels held a credit and snoops were outstanding in every
cycle of the workload window, so no register can tell a cycle without a transfer.

Estimates
=========

The figures below are estimates on the database of ``c12``, not runs of their RTL.

Gating the banks on a DIRTY capture and the intake slots on a handover needs ``rspK_valid``,
``rspK_kind`` and ``vic_valid`` at the gate enables, which the Nsanje-BIE Specification, section 8.5, forbids.
With the clock activity of those gates and their branches set to the transfers and all other
activity kept, the power is 34.093 mW and 44.243 mW, a ratio of 1.30. The data of the banks would
also toggle less, which this leaves out.

Gates on the lookup's one-hot core, tried on a branch of the RTL and not taken, stop 128 flip-flops that drew 0.166 mW
under the workload and 0.175 mW under the virus, in which they stay clocked in 1,659 of 1,800
cycles. With their clock pins (0.49 fF each) off the ungated tree and two closed gates at about
1.3 uW each, the workload loses about 0.19 mW and the virus about 0.02 mW, for a ratio of 1.24.

Without its 905 trim pads, which add 4.179 mW to both runs, the ratio of ``c12`` would be 1.26.

Run n1
======

``make power-breakdown`` on the final database of run ``n1`` (the RTL of commit 2fbea65), with the
activity that its own power check left, gives the split below by kind. The totals equal that
check's figures.

==================  ======  ===========  ========  =====
Kind                Cells   Workload mW  Virus mW  Ratio
==================  ======  ===========  ========  =====
Gated banks         16,793  14.538       17.807    1.22
Combinational       70,751  12.246       17.694    1.44
Ungated clock tree  972     7.076        7.076     1.00
Ungated registers   2,213   2.905        3.098     1.07
All standard cells  90,729  36.765       45.675    1.24
==================  ======  ===========  ========  =====

The response slot banks draw 5.224 mW and 6.101 mW (1.17), the trim pads of the tree 3.021 mW in
both runs (695 cells), and the intake slot banks 2.321 mW and 0.992 mW, as in ``c12``.

Not checked
===========

The monitor that counted the gate openings was bound into the bench for this analysis and is not
part of the repository. No RTL change of the estimates above has been placed or routed, and the
lookup-core gates are not in the RTL.
