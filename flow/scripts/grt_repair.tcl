# ============================================================================
# grt_repair.tcl    Repair with global-route parasitics
# ============================================================================

# The placement estimate misses the detours of the congested route, so the
# long nets that the router bends round are repaired here, on the routed
# wires. Each step reroutes only the nets that it changed.
source $::env(BIE_ROOT)/flow/scripts/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The stage's constraints count the port budgets from the register that was
# nearest the mean clock arrival with placement wires. The committed ones are
# read again on the routed wires, as at sign-off, which put the reference
# 12 ps later at SS (run wr4c).
set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------

# The tree was balanced on the placement estimate, and the routed wires move
# its branches apart again, so it is trimmed here on the routed wires. With
# cells edited in the database directly and the parasitics estimated inside
# the incremental routes, the estimate after the second route failed
# (EST-0104, run ck6b), so the trim edits through the resizer and the
# parasitics are estimated between the routes.
set block [ord::get_db_block]
set kept  {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept [$inst getName]
    $inst setDoNotTouch 0
  }
}
source $::env(BIE_ROOT)/flow/scripts/clock_trim.tcl
foreach step {late early} {
  global_route -start_incremental
  bie_trim_$step
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match clkpad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance
repair_design -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup, bounded as after the tree
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 5 -max_iterations 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose

# Held cells are released for the supply connection, since global_connect
# skips an instance marked do-not-touch (ODB-0383): run gap8 left 177 clock
# pads with their supply pins on no net. Connecting them straight after the
# trim, with the repair still to come, stopped the stage on EST-0104 (run c11).
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
estimate_parasitics -global_routing

# The stage wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
