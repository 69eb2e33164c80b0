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
# Cells at via markers that a new route does not clear
# ----------------------------------------------------------------------------

# The V1.S.2 marker of runs n1, n1e and rel1 came back at the same place
# after every net was routed again: the clock pin of a bank clock gate sits
# one site off the same pin of the gate in the next row. The cell whose pin
# lies under such a marker is shifted along its row by the first free
# offset of two to six sites, and its nets are then routed again.
set move_rules    {}
set moved_markers {}
if {[info exists ::env(BIE_ECO_DRC_MOVE_RULES)] && [info exists ::env(BIE_ECO_DRC_RULES)]} {
  foreach rule $::env(BIE_ECO_DRC_MOVE_RULES) {
    if {$rule in $::env(BIE_ECO_DRC_RULES)} {
      lappend move_rules $rule
    }
  }
}
if {[llength $move_rules] > 0} {
  set dbu    [$block getDefUnits]
  set margin [expr {round(0.05 * $dbu)}]
  set site   [[lindex [$block getRows] 0] getSite]
  set step   [$site getWidth]
  set core   [$block getCoreArea]
  set stream [open $::env(BIE_ECO_DRC)]
  set movers {}
  while {[gets $stream line] >= 0} {
    lassign $line rule x0 y0 x1 y1
    if {$rule ni $move_rules} {
      continue
    }
    set mx0 [expr {round($x0 * $dbu) - $margin}]
    set my0 [expr {round($y0 * $dbu) - $margin}]
    set mx1 [expr {round($x1 * $dbu) + $margin}]
    set my1 [expr {round($y1 * $dbu) + $margin}]
    set found {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} {
        continue
      }
      if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          set pin_box [lindex $geometry 1]
          if {[$pin_box xMax] >= $mx0 && [$pin_box xMin] <= $mx1
              && [$pin_box yMax] >= $my0 && [$pin_box yMin] <= $my1} {
            lappend found [$inst getName]
          }
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
      utl::error FLW 986 "No cell pin under the $rule marker at ($x0, $y0) um."
    }
    lappend movers [lindex $found 0]
    lappend moved_markers [list $rule $x0 $y0 $x1 $y1]
  }
  close $stream

  foreach name [lsort -unique $movers] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    set placed 0
    foreach offset {-2 2 -3 3 -4 4 -5 5 -6 6} {
      set nx [expr {$x + $offset * $step}]
      set lo [expr {[$box xMin] + $offset * $step}]
      set hi [expr {[$box xMax] + $offset * $step}]
      if {$lo < [$core xMin] || $hi > [$core xMax]} {
        continue
      }
      set free 1
      foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]
            && [$obox xMin] < $hi && [$obox xMax] > $lo} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setLocation $nx $y
        utl::info FLW 987 "Cell $name moved by $offset sites for a via marker."
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 988 "No free place within six sites for $name."
    }
  }
}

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

# Hold buffers crowd the macros' write-data pins. With every other cell
# locked 304 of them found no site, and with none locked still 47 (run m2e).
# The locks then come off, the padding is dropped and the search window
# doubled, so that the whole placement is legalised again; the cells that
# move are counted below, so their nets are routed again.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 989 "Placement of the new cells alone failed, so every cell may move: $message"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {1000 200}
}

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
# Nets at sign-off's DRC markers
# ----------------------------------------------------------------------------

# The router can end with no violation while sign-off's deck still marks a
# cut or wire (run n1: one V1 corner spacing on a clock-trim net). Every
# net with a shape on the rule's layer within 50 nm of a marker of the
# listed rules is routed again. A listed rule without a marker, or a marker
# without a net, stops the round.
proc bie_eco_shape_on_layer {shape layer} {
  if {![$shape isVia]} {
    return [expr {[[$shape getTechLayer] getName] eq $layer}]
  }
  foreach box [[$shape getTechVia] getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return 1
    }
  }
  return 0
}

set drc_rules [expr {[info exists ::env(BIE_ECO_DRC_RULES)] ? $::env(BIE_ECO_DRC_RULES) : ""}]
if {[llength $drc_rules] > 0} {
  set drc_file $::env(BIE_ECO_DRC)
  if {![file exists $drc_file]} {
    utl::error FLW 982 "No DRC markers: $drc_file is missing."
  }
  set dbu     [$block getDefUnits]
  set margin  [expr {round(0.05 * $dbu)}]
  set markers {}
  set seen    {}
  set stream [open $drc_file]
  while {[gets $stream line] >= 0} {
    lassign $line rule x0 y0 x1 y1
    if {$rule ni $drc_rules} {
      continue
    }
    lappend seen $rule

    # A moved cell's nets are already routed again, so its marker has no wire.
    if {[list $rule $x0 $y0 $x1 $y1] in $moved_markers} {
      continue
    }
    lappend markers [list $rule [lindex [split $rule .] 0] \
      [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  close $stream
  foreach rule $drc_rules {
    if {$rule ni $seen} {
      utl::error FLW 983 "No marker of rule $rule in $drc_file."
    }
  }

  set marked [dict create]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        set box   [$shape getBox]
        foreach marker $markers {
          lassign $marker rule layer x0 y0 x1 y1
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
          }
          if {[bie_eco_shape_on_layer $shape $layer]} {
            dict lappend marked $marker [$net getName]
          }
        }
      }
    }
  }
  foreach marker $markers {
    if {![dict exists $marked $marker]} {
      utl::error FLW 984 "No net at the [lindex $marker 0] marker at\
        ([expr {([lindex $marker 2] + $margin) / double($dbu)}],\
        [expr {([lindex $marker 3] + $margin) / double($dbu)}]) um."
    }
    foreach name [lsort -unique [dict get $marked $marker]] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 985 "Net $name routed again for [lindex $marker 0]."
    }
  }
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

global_route -end_incremental

# With "all", every signal wire is destroyed and the route starts from the
# guides, as the flow's own route does.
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
