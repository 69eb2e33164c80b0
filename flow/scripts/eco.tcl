# ============================================================================
# eco.tcl    Timing repair round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BIE_ROOT)/flow/scripts/eco_common.tcl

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

bie_eco_constraints
set_dont_use $::env(DONT_USE_CELLS)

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
# Guides
# ----------------------------------------------------------------------------

global_route -end_incremental

# With the wires of the untouched nets kept, the router stopped on a pin
# without an access point (DRT-1231) in its first pass and again in its
# third (runs gap8e and gap8e2), and each stop starts the route over. Its
# first pass routes the whole block in either case, so every signal wire
# is destroyed here and the route starts from the guides, as the flow's own
# route does.
if {$::env(BIE_ECO_REROUTE) eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 981 "Wires of all $destroyed routed nets destroyed."
}

# The route runs in a session of its own, without the parasitics of this
# one, whose 4 GB took the router past the machine's memory (run gap8e2).
write_db  $::env(RESULTS_DIR)/6_eco_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_repaired.sdc
