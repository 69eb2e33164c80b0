# ============================================================================
# clock.tcl    Constraints and timing repair on the built clock tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the committed constraints are read again
# before repair. The tree's own settings come with the clock plan.
set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
