# ============================================================================
# report_timing.tcl    Setup and hold of a placed or routed database
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# From the clock tree on, clocks are propagated and the port budgets count
# from the mean arrival. Parasitics come from the global route once it exists,
# and from the extracted SPEF of the final database, read for each corner.
set stage [file rootname [file tail $::env(BIE_ODB)]]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
bie::load $::env(BIE_ODB) $::env(SDC_FILE)
set spef [file rootname $::env(BIE_ODB)].spef
if {[string index $stage 0] >= 6 && [file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival on these wires, as in
# sign-off, so the constraints are read again once the parasitics exist.
read_sdc $::env(SDC_FILE)

set out $::env(BIE_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
    $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $summary [format "violating endpoints: setup %d, hold %d" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
close $summary

# ----------------------------------------------------------------------------
# Paths at the slow corner
# ----------------------------------------------------------------------------

# The worst path to each endpoint: every failing one, and at least a hundred
report_checks -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack -fields {input_pin fanout cap slew} -digits 1 > $out/paths_ss.rpt
report_checks -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pin fanout cap slew} -digits 1 >> $out/paths_ss.rpt
report_checks -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1 > $out/endpoints_ss.rpt
report_checks -scenes fast -path_delay min -group_path_count 50 -fields {fanout} \
  -digits 1 > $out/paths_ff_hold.rpt

puts [exec cat $out/summary.rpt]
