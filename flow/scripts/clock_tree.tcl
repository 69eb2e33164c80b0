# ============================================================================
# clock_tree.tcl    Clock arrival at every clk sink, one corner
# ============================================================================

# One corner a session: with both corners loaded, the fast corner's clock
# arrivals mix in slow-corner slews.
foreach library $::env(BIE_LIBS) {
  read_liberty $library
}
read_db $::env(BIE_ODB)

set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
set_propagated_clock [all_clocks]

# The tree is measured as built, so the OCV derates of the constraints are
# taken off.
unset_timing_derate
set_cmd_units -time ps

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $::env(BIE_PARASITICS) {
  spef {
    read_spef $::env(BIE_SPEF)
  }
  global_routing {
    if {![grt::have_routes]} {
      utl::error FLW 963 "No global routes in $::env(BIE_ODB) to estimate parasitics from."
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
    utl::error FLW 961 "Unknown parasitics source $::env(BIE_PARASITICS)."
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set out $::env(BIE_OUT)
file mkdir [file dirname $out]
set table [open $out w]
puts $table "# corner $::env(BIE_CORNER), parasitics $::env(BIE_PARASITICS), database $::env(BIE_ODB)"

# Loads of the clk port net, for the share of the driver in the constraints
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $table "port\t[get_full_name $pin]\t$cell\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}

set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "fakeregfile_64x64"} {
    continue
  }
  puts $table "register\t[get_full_name $pin]\t$cell\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  incr registers
}

set macros 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  foreach name {wclk rclk} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == $name"]
    puts $table "macro\t[get_full_name $pin]\tfakeregfile_64x64\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    incr macros
  }
}
close $table

report_clock_latency -clock clk > [file rootname $out].latency.rpt
puts "Clock sinks written: $registers register and $macros macro clock pins to $out"
