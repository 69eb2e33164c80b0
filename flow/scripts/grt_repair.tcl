# ============================================================================
# grt_repair.tcl    Repair with global-route parasitics
# ============================================================================

# The placement estimate misses the detours of the congested route, so the
# long nets that the router bends round are repaired here, on the routed
# wires. Each step reroutes only the nets that it changed.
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
global_connect
estimate_parasitics -global_routing

# The stage wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
