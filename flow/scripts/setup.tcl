# ============================================================================
# setup.tcl    Floorplan plan and shared queries
# ============================================================================

namespace eval bie {
  # Macro k holds data word k, macro 8 the check bits. Listed bottom to top,
  # the two columns interleave, so every macro has a level of its own and
  # each word's pins sit level with its macro.
  variable west_column {1 3 4 6}
  variable east_column {0 2 8 5 7}

  variable macro_master  fakeregfile_64x64
  variable macro_height  28.0
  variable channel_width $::env(BIE_CHANNEL_WIDTH)

  # Macro pitch in a column: the gap rounded up so that both columns, half a
  # pitch apart, keep the macros' M4 pins on the 0.048 um track grid.
  variable macro_pitch [expr {ceil(($macro_height + $::env(BIE_MACRO_GAP)) / 0.096) * 0.096}]

  # Units by side of the columns; the rest is shared out half and half.
  variable west_units {u_intake u_match}
  variable east_units {u_collect u_snoop u_mwrite}
}

proc bie::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bie::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bie::snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Macro k by its hierarchical name, u_vbuf.g_macro[k].u_sram.u_macro
proc bie::macros {} {
  variable macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    if {![regexp {^u_vbuf\.g_macro\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
      utl::error FLW 910 "Macro [$inst getName] does not follow u_vbuf.g_macro\[k\]."
    }
    dict set found $index $inst
  }
  if {[dict size $found] != 9} {
    utl::error FLW 911 "Expected nine $macro_master instances, found [dict size $found]."
  }
  return $found
}

# Centres of the west and east macro columns, in database units
proc bie::column_centres {} {
  variable west_column
  variable east_column
  set macros  [macros]
  set centres {}
  foreach names [list $west_column $east_column] {
    set x_min 1e12
    set x_max -1e12
    foreach index $names {
      set box [[dict get $macros $index] getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
    }
    lappend centres [expr {($x_min + $x_max) / 2}]
  }
  return $centres
}

# Side of the macro columns at x (database units), split at their centres
proc bie::column_side {x} {
  variable centres
  if {![info exists centres]} {
    set centres [column_centres]
  }
  lassign $centres west east
  if {$x < $west} {
    return west
  }
  if {$x > $east} {
    return east
  }
  return channel
}

proc bie::core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc bie::die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

proc bie::macro_width {} {
  variable macro_master
  return [um [[[ord::get_db] findMaster $macro_master] getWidth]]
}

proc bie::inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Standard-cell area by unit. Only registers keep their unit's name after
# flat synthesis, so each logic cell goes to the unit whose registers its
# output reaches first, walking back from every register's inputs at once.
proc bie::unit_areas {} {
  set unit_of {}
  set visited {}
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      dict set unit_of [$inst getName] [lindex [split [$inst getName] .] 0]
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $visited $net]} {
          continue
        }
        dict set visited $net 1
        foreach source [$net getITerms] {
          set driver [$source getInst]
          if {[$source isOutputSignal] && ![dict exists $unit_of [$driver getName]]
              && ![[$driver getMaster] isBlock]} {
            dict set unit_of [$driver getName] $unit
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }

  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "shared"}]
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [inst_area $inst]}]
  }
  return $areas
}

# Placed database with both corners and a committed constraint file
proc bie::load {odb sdc} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}
