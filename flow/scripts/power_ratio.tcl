# ============================================================================
# power_ratio.tcl    Power of one simulated run at the typical corner
# ============================================================================

foreach library $::env(BIE_LIBS) {
  read_liberty $library
}
read_db $::env(BIE_ODB)

set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $::env(BIE_PARASITICS) {
  spef {
    read_spef $::env(BIE_SPEF)
  }
  global_routing {
    if {![grt::have_routes]} {
      utl::error FLW 964 "No global routes in $::env(BIE_ODB) to estimate parasitics from."
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -global_routing
  }
  placement {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    utl::error FLW 962 "Unknown parasitics source $::env(BIE_PARASITICS)."
  }
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope $::env(BIE_SCOPE) $::env(BIE_SAIF)

set out $::env(BIE_OUT)
report_activity_annotation > $out.annotation.rpt
report_power -digits 6 > $out.power.rpt
puts "Power of $::env(BIE_SAIF) written to $out.power.rpt"
