.. ============================================================================
.. grt_tree.rst    Global route of the clock-tree database
.. ============================================================================

=========================================
Run grt_tree: global route after the tree
=========================================

This run took the database of run cts_tree (no hold repair) into the flow's global route, with the
clock's upper branches on M5 to M7 and the reserve of M5 to M7 cut from a quarter to a tenth of the
tracks (``flow/scripts/route_pre.tcl``, flow of commit d33fe67). Pin access took 9 minutes. The
router's resources were these::

    Layer     Direction    Original      Derated      Resource
    M2         Horizontal     887595        637613          28.16%
    M4         Horizontal     939493        699675          25.53%
    M5         Vertical       889446        742596          16.51%
    M6         Horizontal     696683        612271          12.12%
    M7         Vertical       692544        610225          11.89%
    [INFO GRT-0019] Found 2355 clock nets.

The route did not clear its overflow in 30 congestion iterations. It then took the double-spacing
rule off one clock net and started another 30, twice::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_snoop.g_row\[2\].row_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_match.g_tag\[16\].tag_clk

It was stopped after 80 minutes in the third round, without a database, so its overflow was not
reported. The tree gives each of its 2,355 clock nets the double-spacing rule, and the builder's
trees below the 222 clock gates add their own branches in the crowded east half. The next route
builds the tree without the rule on its leaf branches (``-apply_ndr``) and starts from the placement
with the grid change of run grid_drop, which moves the M7 straps.
