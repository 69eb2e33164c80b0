# ============================================================================
# eco_common.tcl    Constraints and slack summary of the ECO round
# ============================================================================

# The port budgets count from the mean clock arrival on the wires that are
# read, so the constraints follow the parasitics. The flow keeps scan_en
# free, so that shift paths keep their hold repair.
proc bie_eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(BIE_SDC)
  set_propagated_clock [all_clocks]
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}

# Worst slack and failing endpoints at every corner
proc bie_eco_slack {when} {
  foreach {corner signoff_corner} $::env(BIE_ECO_CORNERS) {
    set scene [sta::find_scene $corner]
    set row "%-9s %-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps"
    utl::info FLW 965 [format $row $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  utl::info FLW 965 [format "%-9s failing endpoints: setup %d, hold %d" $when \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
