.. ============================================================================
.. place_e32.rst    Placement of the restructured RTL, 32 entries
.. ============================================================================

==================================
Run place_e32: second placement
==================================

This run placed the RTL with registered response heads and the delayed HIT arm (commit 818f2e9) at
32 entries, with the flow settings of run place_e48. Synthesis gave 71,978 cells and 12,646 um2 in
10.5 minutes. The outline was 137.8 um by 207.4 um (core 133.5 um by 203.0 um), at 51.8% utilization
at floorplan. Global placement took 14.5 minutes on eight threads.

.. image:: place_e32.png
   :width: 360

The summary and worst path groups at SS (``timing_paths.py`` over ``paths_ss.rpt``) are below.

::

    slow  setup WNS   -241.9 ps  TNS  -524205.1 ps   hold WNS      9.2 ps
    fast  setup WNS    134.4 ps  TNS        0.0 ps   hold WNS     -6.2 ps
    violating endpoints: setup 3739, hold 214

      slack    data lvl buf paths  start group -> end group
     -241.9  1161.9  12  11     9  u_match.hit_arm_row[*] -> u_vbuf.g_macro[*].u_sram.u_macro
     -230.5  1172.2  13   9    58  u_match.hit_arm_row[*] -> u_collect.g_entry[*].added[*]
     -219.6  1170.4  13   9    31  u_match.hit_arm_row[*] -> u_collect.write_needed[*]
     -208.7  1150.8  16  12    96  u_match.hit_arm_row[*] -> u_collect.outstanding[*][*]
     -208.3  1147.7  15   8  2045  u_match.hit_arm_row[*] -> u_snoop.g_row[*].row[*]

The table below compares the two placements.

=====================  ==============  ==============
Figure                 place_e48       place_e32
=====================  ==============  ==============
Setup WNS at SS        -801.8 ps       -241.9 ps
Setup TNS at SS        -3,281 ns       -524 ns
Setup endpoints        5,771           3,739
Hold WNS at FF         -1.7 ps         -6.2 ps
Cells after synthesis  89,101          71,978
=====================  ==============  ==============

Cause. Every worst path now starts at the registered HIT arm. Its one-hot row is used in cycle 3 to
hold the entry not final, to treat D as cleared for the DIRTY hold and to gate the free, and these
terms reach the write-port request, the memory-write read grant and the macros' enables within the
same cycle, through 12 to 16 levels and 8 to 12 buffers. The P-vector set itself (2,045 paths) is
only 8 levels deep but drives 32 rows of 64 bits.

Not met. The target of -50 ps before routing is missed by 192 ps. The next step is to take the
cycle-3 hold terms out of the write and read grants (precompute them from the resolve registers a
cycle earlier) and to drive the P-vector set from per-row copies of the arm register. Hold at FF is
repaired only after the clock tree, which this flow stage does not build.

Also seen: the west side's cells fill 64.3% of its free area and the east side 52.3%, 12 points
apart against the floorplan check's 10 (a listed miss, ``floorplan_side_balance``).
