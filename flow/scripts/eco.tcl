# ============================================================================
# eco.tcl    Timing repair round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set routed_odb $::env(BIE_ECO_ODB)
read_db $routed_odb
set block [ord::get_db_block]
remove_fillers

# ----------------------------------------------------------------------------
# Sign-off parasitics and constraints
# ----------------------------------------------------------------------------

# Routing layers and capacity as at global route
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# The resizer estimates the nets that it changes on the global-route wires
# kept in the database, so that estimate is made first and sign-off's
# parasitics then replace it on every net. With no estimate, buffering
# stopped with RSZ-0074. A net that a move touches keeps the estimate even
# where the move is undone.
global_route -start_incremental
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# Each flow corner reads sign-off's extraction of this database. A file that
# is missing, older than the database or written for another one stops the
# round, because repair on estimated wires would chase other paths than
# sign-off times. Sign-off writes every variant's parasitics to one folder.
utl::teeStringBegin
foreach {corner signoff_corner} $::env(BIE_ECO_CORNERS) {
  set spef $::env(BIE_ECO_SPEF)/$signoff_corner.spef
  if {![file exists $spef]} {
    utl::error FLW 973 "No parasitics for corner $corner: $spef is missing."
  }
  if {[file mtime $spef] < [file mtime $routed_odb]} {
    utl::error FLW 974 "$spef is older than $routed_odb."
  }
  read_spef -corner $corner $spef
}
set unmatched [regexp -all {STA-165[01]} [utl::teeStringEnd]]
utl::redirectStringBegin
report_parasitic_annotation
if {![regexp {Found (\d+) partially unannotated} [utl::redirectStringEnd] -> partial]} {
  utl::error FLW 978 "No count of partly annotated drivers in report_parasitic_annotation."
}
if {$unmatched > 0 || $partial > 0} {
  utl::error FLW 977 "Parasitics in $::env(BIE_ECO_SPEF) do not fit $routed_odb:\
    $unmatched names unmatched, $partial drivers partly annotated."
}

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

bie_eco_constraints
set_dont_use $::env(DONT_USE_CELLS)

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

# Master, location and signal nets of every instance
proc bie_eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

bie_eco_slack signoff

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [bie_eco_cells]

repair_design -verbose

# Setup first, bounded as after the tree, then hold, which inserts no buffer
# that would cause a setup violation. Removing a buffer would merge two
# routed nets and take a cell out of the frozen placement, so buffers are
# only added.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 5 \
  -max_iterations 100 -skip_buffer_removal -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
              -max_buffer_percent $::env(BIE_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 976 "Hold repair stopped: $message"
}

bie_eco_slack repaired

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

source_env_var_if_exists PRE_DETAIL_PLACE_TCL
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

# A net is rerouted when a cell on it was added, resized, moved or removed,
# or when one of its pins changed nets. Old and new nets both count.
set after   [bie_eco_cells]
set added   0
set resized 0
set moved   0
set rewired 0
set touched [dict create]
dict for {name cell} $after {
  lassign $cell master location nets
  if {![dict exists $before $name]} {
    incr added
    foreach net [dict values $nets] {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_nets
  if {$master ne $old_master || $location ne $old_location} {
    if {$master ne $old_master} {
      incr resized
    } else {
      incr moved
    }
    foreach net [concat [dict values $old_nets] [dict values $nets]] {
      dict set touched $net 1
    }
    continue
  }
  set changed 0
  foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $nets]]] {
    set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
    set net     [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
    if {$net ne $old_net} {
      dict set touched $old_net 1
      dict set touched $net 1
      set changed 1
    }
  }
  incr rewired $changed
}
set removed 0
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net [dict values [lindex $cell 2]] {
      dict set touched $net 1
    }
  }
}
utl::info FLW 966 "Cells added $added, resized $resized, moved $moved, reconnected $rewired, removed $removed."

set rerouted 0
foreach name [dict keys $touched] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 967 "Nets rerouted: $rerouted"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the round did not touch. The wires of the nets on that pin's
# instance are destroyed too and the route runs again. Where the messages
# name neither a net nor a pin, every signal wire is destroyed and the
# guides are kept. In run gap8 the message named a pin alone, and the
# whole block was routed again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* "$message $output"] || $attempt == 3} {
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
  if {[llength $stuck] == 0} {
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
