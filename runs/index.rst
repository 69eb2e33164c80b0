.. ============================================================================
.. index.rst    Table of runs
.. ============================================================================

====================
Nsanje-BIE Run Table
====================

Every run of the flow that decided something is listed below, with a record of its own. Timing is
at SS 0.63 V 100 C (setup) and FF (hold) with 5% OCV, 30 ps setup and 10 ps hold uncertainty, scan
flip-flops and clock gates, and ideal clocks before the clock tree. Overflow and DRC count are
empty until a run reaches global and detailed routing.

===============  ==============  ========  ========  ===========  ========  =========  ============================
Run              Stage reached   WNS (ps)  TNS (ns)  Hold (ps)    Overflow  DRC count  Area
===============  ==============  ========  ========  ===========  ========  =========  ============================
``synth_e48``    synthesis       ..        ..        ..           ..        ..         89,101 cells, 14,883 um2
``synth_e32``    synthesis       ..        ..        ..           ..        ..         71,773 cells, 12,500 um2
``place_e48``    placement       -801.8    -3,281.2  -1.7 (FF)    ..        ..         core 143.4 x 218.2 um
``synth_e32b``   synthesis       ..        ..        ..           ..        ..         71,978 cells, 12,646 um2
``place_e32``    placement       -241.9    -524.2    -6.2 (FF)    ..        ..         core 133.5 x 203.0 um
``place_e32r``   placement       -24.8     -0.80     -12.8 (FF)   ..        ..         core 133.5 x 203.0 um
``place_scan``   placement       -16.3     -1.06     -10.3 (FF)   ..        ..         71,969 cells, util. 55.0%
``grid_drop``    floorplan       ..        ..        ..           ..        ..         drop 3.21% at macro 4
``cong_grt1``    global route    ..        ..        ..           555       ..         M6 east column 92.9%
``cts_r1``       clock tree      -198.5    -228.7    -89.3 (FF)   ..        ..         stopped, +10.1% in hold
``cts_tree``     clock tree      -199.2    -128.2    -100.1 (FF)  ..        ..         skew 168.7 ps at SS
``grt_tree``     global route    ..        ..        ..           ..        ..         overflow, stopped at 80 min
``full1``        global route    -240.0    -536.4    -56.3 (FF)   16,695    ..         stopped in the route stage
``pg_oldpdn``    placement       -80.8     ..        ..           ..        ..         old grid, four threads
``cts_sefix``    clock tree      -150.7    -318.0    -42.2 (FF)   ..        ..         skew 97.3 ps at SS
``route_sefix``  detailed route  -369.1    -582.2    -110.0 (FF)  0         51,718     first pass, not finished
``full2``        global route    ..        ..        ..           0         ..         equal to ``p2``, stopped
``gds1``         GDS, sign-off   -440.2    -778.4    -110.0 (FF)  0         16,132     util. 60%, SIGNOFF FAIL
``rtlfix2``      placement       -119.0    -154.5    ..           ..        ..         71,363 cells, new RTL
``rty_pins``     global route    -31.8     ..        ..           0         ..         control pins at mid-edge
``rty_pinspad``  global route    -22.9     ..        ..           0         ..         and one-site padding
``clocktree_d``  global route    -200.8    ..        ..           0         ..         designed tree, no repair
``full3``        global route    -483.1    -493.1    -299.8 (FF)  0         ..         71,372 cells, stopped
``ck4``          global route    -414.2    ..        -125.3 (FF)  0         ..         designed tree, split gates
``fence1``       placement       ..        ..        ..           ..        ..         GPL-0305 in the row fence
``ck4b``         global route    -530.4    ..        -168.2 (FF)  0         ..         and a trunk for each side
``ck4c``         clock tree      ..        ..        ..           ..        ..         stock tree, split gates
``wr4b``         global route    -266.8    -208.7    -90.4 (FF)   0         ..         M2, M3 at 0.35, 0.25
``wr4c``         global route    -140.6    -92.0     -90.4 (FF)   0         ..         and repair after the route
``full4``        GDS, sign-off   -404.2    -504.5    -134.7 (FF)  0         9,612      util. 60%, SIGNOFF FAIL
``n5``           global route    -131.5    -238.1    -100.5 (FF)  0         ..         split gates, repair
``ck5``          global route    ..        ..        ..           0         ..         stopped in its repair
``full5``        GDS, sign-off   -193.2    -381.1    -109.6 (FF)  0         9,265      util. 60%, SIGNOFF OPEN
``nim``          placement       ..        ..        ..           ..        ..         72,486 cells, sides fail
``nim2``         placement       ..        ..        ..           ..        ..         sides 60.7%, 56.6% at GPL
``nim3``         placement       -128.7    -225.0    -0.9 (FF)    ..        ..         stopped after placement
``grid_drop2``   floorplan       ..        ..        ..           ..        ..         drop 3.19% at sign-off load
``ir3``          global route    -166.1    -151.3    -138.5 (FF)  0         ..         trial grid, 21 of 30 rounds
``ck6a``         global route    -131.5    -238.1    -100.5 (FF)  0         ..         stock tree, as ``n5``
``ck6c``         global route    -132.9    -181.6    -48.0 (FF)   0         ..         designed tree, trimmed
``ck6``          GDS, partial    -196.3    -363.9    -61.3 (FF)   0         9,169      reg_clk left without tree
``grid_drop3``   floorplan       ..        ..        ..           ..        ..         1.94% VDD, macros 5.5 mW
``rs_a``         clock tree      -68.8     ..        -40.2        ..        ..         18,431 hold buffers
``rs_b``         clock tree      -72.2     ..        +10.0        ..        ..         chains in leaf order, 10,278
``rtlfix3``      placement       -54.5     -17.0     -0.6 (FF)    ..        ..         71,791 cells, arm RTL
``full7``        global route    -155.0    -317.1    +10.0 (FF)   737       ..         10,614 hold buffers, stopped
``full7p``       global route    -158.2    -319.6    +10.0 (FF)   ..        ..         padded wide gates, stopped
``pt_a``         clock tree      -153.3    ..        ..           ..        ..         port roots, 10,229 hold buf.
``pt_b``         clock tree      -153.3    ..        ..           ..        ..         45 ps lead, skew 115.8 ps
``full8``        global route    -56.3     -67.7     +10.0 (FF)   860       ..         new RTL, stopped
``hb1``          global route    -56.3     -67.7     +10.0 (FF)   600       ..         4,314 HB cells, stopped
``hb2``          global route    ..        ..        ..           415       ..         no M6 held back, stopped
``full9``        global route    -151.7    -61.8     +5.4 (FF)    131       ..         10 um gaps, stopped
``gap8``         sign-off        -392.6    -571.6    -41.5 (FF)   0         0          91,114 cells, util. 61.8%
``gap8e``        ECO route       -187.1    -348.6    +10.0 (FF)   ..        33,321     stopped in its second pass
``gap8e2``       ECO route       -292.5    -474.5    +5.7 (FF)    ..        0          all wires routed again
``grid_drop4``   floorplan       ..        ..        ..           ..        ..         1.64% VSS at 8 VSS bumps
``c11``          global route    ..        ..        ..           ..        ..         EST-0104 after the trim
``c12``          sign-off        -392.5    -571      -42.9 (FF)   0         0          clean checkout, 4 h 27 min
``r1``           global route    -121.1    -100.5    -56.5 (FF)   0         ..         RTL of 2fbea65, stopped
``synth_zw0``    synthesis       -310.9    -6.08     ..           ..        ..         71,782 cells, no wires
``synth_zw7``    synthesis       -26.5     -0.24     ..           ..        ..         71,401 cells, no wires
``clk_b``        global route    ..        ..        ..           0         ..         r1's tree, skew 105.3 ps
``clk_n``        global route    ..        ..        ..           0         ..         trunk rule, 360.0 ps
``clk_t``        global route    ..        ..        ..           0         ..         trim alone, 364.3 ps
``clk1n``        global route    ..        ..        ..           555       ..         leaf level, slew 81.9 ps
``clk1t``        global route    ..        ..        ..           555       ..         and trim, 337.1, 121.9 ps
``n1``           sign-off        -216.2    -235      -70.2 (FF)   0         1          clean checkout, 3 h 52 to GDS
``n1e_t``        ECO route       -115.2    -140.4    -23.5 (FF)   ..        9,258      kept wires, stopped
``n1e``          sign-off        -219.7    -212.1    -18.8 (FF)   ..        1          make eco on n1, from guides
``clk2``         global route    -144.6    -49.8     -70.9 (SS)   1         ..         rule, late trim, 416.0 ps
``rel1``         detailed route  ..        ..        ..           0         0          clean clone, 3 h 22 to GDS
``grid_drop5``   floorplan       ..        ..        ..           ..        ..         2.24% VDD, shared 50 um array
``m1``           global route    -137.0    -131.0    +4.0 (FF)    2,580     ..         mended RTL, 73,502 cells
``m1_gpad``      clock tree      -72.0     ..        ..           ..        ..         GPL padding, DPL-0036
``m1_d55``       global route    -91.3     ..        ..           3,483     ..         density 0.55, stopped
``m1_notd``      global route    -486.7    ..        ..           0         ..         timing-driven GPL off
``m1_ctl``       global route    -42.4     ..        ..           0         ..         RTL of c94f0ce, control
``m1_x1``        placement       ..        ..        ..           ..        ..         use_grt, GPL stopped (SIGFPE)
``m1_x2``        global route    -334.6    ..        ..           4         ..         GPL buffers not kept, stopped
``m1_x3``        placement       ..        ..        ..           63        ..         net weight 1.4, probe route
``m1_x4``        placement       -57.9     ..        ..           0         ..         AO222x2 left out, 72,610 cells
``m2``           sign-off        -269.6    -255.7    -38.9 (FF)   0         0          mended RTL, ir 2.16%, rtl fails
``m2_ct1``       clock tree      -61.8     -29.8     ..           ..        ..         leaf buffers moved, not kept
``m2e``          detailed route  -177.2    -179.1    +10.0 (FF)   ..        99,400     eco round, route stopped
``rtl_fp``       sign-off rtl    ..        ..        ..           ..        ..         m2 floorplan odb, rtl passes
``rtl_ren``      sign-off rtl    ..        ..        ..           ..        ..         m2 final, names mended, passes
``m3``           clock tree      -137.0    -173.1    +5.3 (SS)    ..        ..         names in Yosys, HPWL +3.3%
``m2_ct2``       clock tree      -122.5    -76.0     +7.3 (SS)    ..        ..         leaf move, macros 50 ps early
``m3b``          clock tree      -135.8    -158.5    +5.7 (SS)    ..        ..         names in place, HPWL +3.3%
``m3c``          detailed route  -329.9    -390.5    -57.3 (FF)   0         0          names after placement, rtl passes
===============  ==============  ========  ========  ===========  ========  =========  ============================

The records are ``synth_first.rst`` (the first syntheses and the choice of ``ENTRIES``),
``place_e48.rst`` (the first placement, whose long paths led to the registered response heads and
the delayed HIT arm), ``place_e32.rst`` (the placement of that RTL at 32 entries) and
``place_e32r.rst`` (the same with setup repair on the legal placement, the current result).
``synth_e32b`` is the synthesis step of ``place_e32``.

The runs of commit d7f02f5 and after have their own records: ``place_scan.rst`` (placement with the
scan chains stitched), ``grid_drop.rst`` (the grid-only drop run before placement),
``congestion_grt1.rst`` (run ``cong_grt1``, the first global route of that placement, which
overflowed), ``cts_r1.rst`` (the first clock tree and its repair, stopped without a database) and
``cts_tree.rst`` (the tree measured without hold repair) and ``grt_tree.rst`` (the global route
of that tree, stopped in its third round of congestion iterations). Hold in the rows of ``cts_r1`` and
``cts_tree`` is after and before hold repair. No run has reached detailed routing yet, so the DRC
count is empty in every row.

Runs of this RTL (commit abad12d, the RTL frozen in the specification's section 11) have their own
records: ``full1.rst`` (``make signoff`` from a clean clone, which stopped in its global-route
stage; its figures are after the tree, with the route's overflow), ``cts_sefix.rst`` (the same
netlist with ``scan_en`` false for setup in the flow, through the tree, with ``pg_oldpdn`` for
comparison) and ``route_sefix.rst`` (that tree through global routing, with the own checks there, and the first pass
of its detailed route). The timing of ``route_sefix`` uses global-route parasitics, and its DRC count
is the detailed router's violation count after its first pass.

The runs after commit f81d0fc have their own records: ``gds1.rst`` (the detailed route, GDS and whole
sign-off run on the global route of ``route_sefix``, with ``full2``, the ``make signoff`` of a clean
clone that rebuilt the same databases through global route), ``rty_pins.rst`` (the cause of the
routing violations and the pin plan that answers it, with ``rty_pinspad``), ``clocktree_d.rst`` (the
designed clock tree) and ``rtlfix2.rst`` (the placement of the RTL changes of the specification's
section 11). The timing of ``gds1`` is sign-off's, on extracted parasitics; its DRC count is the
detailed router's. ``rty_pins``, ``rty_pinspad`` and ``clocktree_d`` started from the floorplan or
placement of ``p2``; their overflow comes from global-route estimates (``rty_*`` with M2 and M3 held
back to 0.45 and 0.35) and their WNS from placement (``rty_*``) or from the tree before repair
(``clocktree_d``). Run ``full3`` (``full3.rst``) is ``make signoff`` in a clean clone of commit
b21b062, stopped after its global route; its figures use global-route parasitics.

The runs after commit 6e9e1bb have their own records: ``ck4.rst`` (the clock gates split at the
macro columns, with ``ck4b`` and ``ck4c``), ``wr4.rst`` (the wire model and route margins at
global route, with ``wr4b`` to ``wr4d``, on the databases of ``full3``), ``full4.rst`` (``make
signoff`` in a clean clone of 6e9e1bb, the first to reach GDS and sign-off by itself),
``n5.rst`` (the split gates and the repair after global route on the placement of ``full4``), with
``ck5.rst`` (the causes of the skew of ``n5``, and two tree changes whose run was stopped). The
timing of ``full4`` is sign-off's, on extracted parasitics, and its DRC count is the detailed
router's; the other runs use global-route parasitics.

Run ``full5`` (``full5.rst``) is ``make signoff`` in a clean clone of 83456be, the first detailed
route of the split gates and the repair after global route; its timing is sign-off's. Runs ``nim``
to ``nim3`` (``nim2.rst``) synthesized the RTL without memory inference, before and after the
macro columns were set for the cells that placement puts in the channel, and placed the second;
their timing uses placement parasitics with ideal clocks.
Runs ``grid_drop2`` and ``ir3`` (``grid_drop2.rst``) loaded the grid-only drop run as sign-off
loads the macros and took a stronger trial grid through global route.
Runs ``ck6a`` to ``ck6c`` and ``ck6`` (``ck6.rst``) took the placement of ``full5`` through the
designed tree with a trim on global-route wires, and ``ck6`` through the detailed route and
sign-off's timing checks; its timing is sign-off's.
Run ``grid_drop3`` (``grid_drop3.rst``) is the grid-only drop run at the macro load of the present
limits. Runs ``rs_a`` and ``rs_b`` (``scan_leaf.rst``) took the placement of ``full5`` through the
designed tree and an uncapped hold repair, with the scan chains in placement order and in
clock-leaf order; their figures are the repair's own, with placement parasitics.
``drt_map.rst`` maps the detailed-route violations of ``full5`` and ``ck6`` by place and cause
(``full5_violations.png``); it ran no flow stage.
Run ``rtlfix3`` (``rtlfix3.rst``) placed the RTL of commits 3ef29f3 and d388a9a with the flow of
run ``full7``; its timing uses placement parasitics with ideal clocks.
Runs ``full7`` and ``full7p`` (``full7.rst``) are ``make signoff`` in a clean clone of 67ad3b9 and
the same flow with padded gates of four or more inputs (commit 05ef37d), both stopped in their
global-route stage; their WNS and TNS are those after the tree, with placement parasitics. The
overflow of ``full7`` is the route's after 30 rounds, and ``full7p`` was stopped after 21.
Runs ``pt_a`` and ``pt_b`` (``porttree.rst``) took the placement of ``full7`` through the designed
tree with the port gates on roots of their own and the port branches balanced 25 ps and 45 ps ahead
of the others, in a working copy of the flow that was not kept; their figures use placement
parasitics.
Runs ``full8`` and ``hb1`` (``full8.rst``) took the RTL of commits 3ef29f3 and d388a9a through
global route, ``hb1`` from the placement of ``full8`` with the HB delay cells in the hold repair;
their WNS and TNS are those after the tree, with placement parasitics, and their overflow the
route's after 30 rounds. ``hb2`` repeated the route of ``hb1`` with no M6 capacity held back.
Runs ``full9`` and ``gap8`` (``gap8.rst``) widened the gaps between the macros to 10 um and 8 um
and kept them free of cells; ``full9``'s figures are those after the tree, with placement
parasitics, and its overflow the route's after 20 rounds, when it was stopped. ``gap8`` is the
first run whose detailed route converged; its timing is sign-off's and its DRC count the router's.
``gap8e`` is the ``make eco`` round on ``gap8``; its WNS, TNS and hold are the repair's on sign-off's
parasitics before any reroute, and its DRC count the router's after the second pass, when it was
stopped.
Run ``fence1`` (``fence1.rst``) held the P-vector rows in a fence for global placement, from the
synthesis of ``gap8``; the placer stopped before any figure.
Run ``gap8e2`` (``gap8e2.rst``) is the ``make eco`` round on ``gap8`` with the route in a session of
its own from the guides; its WNS, TNS and hold are the round's own extraction on the new wires.
Run ``grid_drop4`` (``grid_drop4.rst``) is the grid-only drop run with 8 VSS bumps over the block.
Run ``c11`` (``c11.rst``) is ``make signoff`` in a clean clone of 4227ad5; it stopped in its
global-route stage before any figure.
Runs ``synth_zw0`` to ``synth_zw7`` (``synth_zw.rst``) are ``make synth`` and ``make
synth-timing`` of the RTL of commit 99da787 and of the steps to commit 2fbea65, timed at SS
without wires; the intermediate runs are listed in the record.
Run ``c12`` (``c12.rst``) is ``make signoff`` in a clean clone of 99da787, the first whole run
with the clock pads of the trim on the supplies; its timing is sign-off's and its DRC count the
router's.
Run ``r1`` (``r1.rst``) is ``make grt`` in a clean clone of 09cd0e8, the RTL of commit 2fbea65;
its WNS, TNS and hold are the stage's timing report on global-route parasitics.
Runs ``clk_b`` to ``clk1t`` (``clk1.rst``) are global routes of the tree databases of ``r1`` and
``clk1`` in sessions of their own, without the stage's repair; their figures are the clock check's
at SS.
Run ``n1`` (``n1.rst``) is ``make signoff`` in a clean clone of 13a773c, the first routed run of
the RTL of commit 2fbea65; its timing is sign-off's and its DRC count the router's. The power by
unit of runs ``c12`` and ``n1`` is in ``c12_power.rst``.
Runs ``n1e_t`` and ``n1e`` (``n1e.rst``) are the ``make eco`` round on ``n1``: ``n1e_t``'s timing is
the repair's on sign-off's parasitics of ``n1`` and its DRC count the router's when it was stopped;
``n1e`` is the same repaired database routed from the guides, with sign-off's timing and DRC.
Run ``clk2`` (``clk2.rst``) is the global-route stage with the trunk rule and the trim after the
repair, on ``n1``'s tree database; its timing is the stage report on global-route parasitics.
Run ``rel1`` (``rel1.rst``) is ``make signoff`` in a clean clone of 1c01e93, resumed at f872069; its
layout equals ``n1``'s, and it was stopped in its round when the machine ended its runs, so its later steps have no
results.
Run ``grid_drop5`` (``grid_drop5.rst``) is the grid-only drop on the shared 50 um bump array of
the requirements. Run ``m1`` (``m1.rst``) is the first layout of the mended RTL of commit 6d160be,
stopped at global route; its timing is the stage report after the tree, on placement parasitics.
Runs ``m1_gpad``, ``m1_d55``, ``m1_notd`` and ``m1_ctl`` are in ``m1.rst``: three placement
settings for the mended RTL and the RTL before the mends as a control; their timing is the tree's
repair.
Runs ``m1_x1`` to ``m1_x4`` are the trials of ``m1.rst`` section 5, judged by a ten-round global
route of the placement before the tree (its overflow is given for ``m1_x3`` and ``m1_x4``, and
``m1_x2``'s is the flow's global route when it was stopped); their timing is the tree's repair.
Run ``m2`` (``m2.rst``) is the layout and ``make signoff`` of the mended RTL with the flow of commit
0cfc228; its timing, drop and DRC are sign-off's.
Run ``m2e`` (``m2e.rst``) is ``make signoff``'s repair round on ``m2``; its timing is the round's
own on sign-off's parasitics after repair, and its DRC count the router's after the third
iteration, when it was stopped. Run ``m2_ct1``, in the same record, is the tree stage alone from
``m2``'s placement with the leaf buffers moved to their registers; its timing is that of the
tree stage's database on placement parasitics.
Probes ``rtl_fp`` and ``rtl_ren`` (``rtl_names.rst``) are sign-off's ``rtl`` check alone on
databases of ``m2``: its floorplan database, and its final database with the array flip-flops
renamed to their element names.
Runs ``m3``, ``m2_ct2``, ``m3b`` and ``m3c`` (``m3.rst``) lay out ``m2``'s RTL again with the
element names, the leaf move and the macro clock lead; ``m3c`` names the flip-flops after
placement. The timing of ``m3``, ``m2_ct2`` and ``m3b`` is the tree stage's on placement
parasitics, with hold at SS from the same report; that of ``m3c`` is the flow's report on its final
database (OpenRCX parasitics), before any repair round, and its DRC count the router's.
