.. ============================================================================
.. place_e48.rst    First placement, 48 entries
.. ============================================================================

=================================
Run place_e48: first placement
=================================

The first placement ran the RTL of the first unit drafts at 48 entries on the designed floorplan:
two facing macro columns (west MY, east R0, macro 8 in the middle of the east column), a 20 um
channel west of the core's middle, the grid up to M9, and scan flip-flops swapped in at floorplan.
The outline was 147.7 um by 222.5 um (core 143.4 um by 218.2 um), at 52.2% utilization at
floorplan and about 58% after the resizing of global placement.

.. image:: place_e48.png
   :width: 360

The worst setup paths at SS ran from the response collector into the snoop issuer's P vectors and
into the entry counts. The report excerpt below lists the worst path groups (``timing_paths.py``
over ``paths_ss.rpt``).

::

    slow  setup WNS   -801.8 ps  TNS -3281249.5 ps   hold WNS      9.3 ps
    fast  setup WNS   -114.6 ps  TNS   -62506.3 ps   hold WNS     -1.7 ps
    violating endpoints: setup 5771, hold 189

      slack    data lvl buf paths  start group -> end group
     -801.8  1742.0  15  16  2508  u_collect.read_slot[*][*] -> u_snoop.g_row[*].row[*]
     -746.0  1682.2  18  15   289  u_collect.read_slot[*][*] -> u_collect.count[*][*]
     -723.7  1664.6  14  12   564  u_match.hit_entry[*] -> u_snoop.g_row[*].row[*]
     -659.6  1594.8  20  12    47  u_match.hit_entry[*] -> u_collect.count[*][*]
     -621.3  1541.3  17  17     9  u_collect.read_slot[*][*] -> u_vbuf.g_macro[*].u_sram.u_macro

Cause. Each response was applied from the buffer head through a 4:1 slot mux and an entry decoder,
and the FILLPEND arm then looked the P bit up and set it, with one decoded signal fanning out to
every row. The HIT arm took the same route from the resolve stage in the same cycle. Half of each
path was buffering of that fanout.

Fix. Each response channel got a head register with one-hot entry and core, and the HIT arm, its N
increment and the D clear now act one cycle after the resolve, with the entry held not final and
not freeing in between. The bench passed again on the new RTL. The placement of the new RTL at 32
entries is the next run.

Also seen: 409 cells inside the 2 um macro keep-outs after global placement, and the floorplan
check's SLVT rule read no cells at all (a fault of the check on that database). Neither was fixed in
this run. Hold at FF missed by 1.7 ps before any hold repair, which the flow only does after the
clock tree.
