# ============================================================================
# eco_route.tcl    Detailed route of the repaired database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BIE_ROOT)/flow/scripts/eco_common.tcl

read_db $::env(RESULTS_DIR)/6_eco_repaired.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 980 "6_eco_repaired.odb holds no global route."
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the round did not touch. The wires of the nets on that pin's
# instance are destroyed too and the route runs again. Where the messages
# name neither a net nor a pin, or after a third stop, every signal wire is
# destroyed and the guides are kept.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* "$message $output"] || $attempt == 4} {
    utl::error FLW 975 "Detailed route failed: $message"
  }

  set stuck {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$output"] {
    foreach {match name} [regexp -all -inline {net (\S+)} $line] {
      set net [$block findNet [string trimright $name .]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend stuck $net
      }
    }
    foreach {match name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not} $line] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
          lappend stuck $net
        }
      }
    }
  }
  set stuck [lsort -unique $stuck]
  if {[llength $stuck] == 0 || $attempt == 3} {
    set stuck {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        lappend stuck $net
      }
    }
  }
  foreach net $stuck {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 968 "DRT-1231 on attempt $attempt: wires of [llength $stuck] more nets destroyed."
}
set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
utl::info FLW 969 "Detailed-route violations: $violations, antenna violations: $antennas"

filler_placement $::env(FILL_CELLS)
check_placement

# global_connect skips an instance marked do-not-touch (ODB-0383), so those
# with a supply pin on no net are released for it and held again.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      lappend held $inst
      break
    }
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 979 "Supply pins joined on [llength $held] do-not-touch instances."

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Slack on the new wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach {corner signoff_corner} $::env(BIE_ECO_CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
bie_eco_constraints
bie_eco_slack routed
