# ============================================================================
# dump_floorplan.tcl    Floorplan facts of a database, as JSON
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(BIE_ODB)

set block [ord::get_db_block]

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return [json_list [list [bie::um [$box xMin]] [bie::um [$box yMin]] \
                          [bie::um [$box xMax]] [bie::um [$box yMax]]]]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set registers 0
set scan_registers 0
set others {}
set scan_enable_open {}
set flavours {}
set register_flavours {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [bie::inst_area $inst]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string $name],\
      \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]],\
      \"box\": [json_box [$inst getBBox]]}"
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr flavours $flavour
  if {[regexp {^(SDF|DFF|ICG)} $name]} {
    dict incr register_flavours $flavour
  }
  set box [$inst getBBox]
  lappend cells "\[[bie::um [$box xMin]],[bie::um [$box yMin]],[bie::um [$box xMax]],[bie::um [$box yMax]]\]"

  if {[regexp {^SDF} $name]} {
    incr registers
    incr scan_registers
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      lappend scan_enable_open [json_string [$inst getName]]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr registers
    lappend others [json_string "[$inst getName] $name"]
  }
}

# ----------------------------------------------------------------------------
# Rows, pins and supplies
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lappend rows [json_box [$row getBBox]]
}

set pins {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "{\"name\": [json_string [$bterm getName]],\
        \"signal\": [json_string [$bterm getSigType]],\
        \"layer\": [json_string [[$box getTechLayer] getName]], \"box\": [json_box $box]}"
      set placed 1
    }
  }
  if {!$placed} {
    lappend pins "{\"name\": [json_string [$bterm getName]],\
      \"signal\": [json_string [$bterm getSigType]], \"layer\": null, \"box\": null}"
  }
}

# Layers that carry each supply's special wires
set supplies {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  lappend supplies "[json_string [$net getName]]: [json_list [lmap layer [dict keys $layers] {json_string $layer}]]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from each scan_in port through SI pins to scan_out,
# across the buffers and HB delay cells of repair and the lock-up latch.
# Repair can split a flop's loads over several buffers, so every net of the
# buffer tree below a scan output is searched for the next SI pin.
proc bie_buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
    continue
  }
  set length 0
  set latches 0
  set output ""
  set net [$bterm getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set next "NULL"
    foreach tree_net [bie_buffer_tree $net] {
      foreach port [$tree_net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> end]} {
          set output $end
        }
      }
      foreach iterm [$tree_net getITerms] {
        set pin    [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          incr length
          set next [[[$iterm getInst] findITerm QN] getNet]
        } elseif {$pin eq "D" && [regexp {^DLL} $master]} {
          incr latches
          set next [[[$iterm getInst] findITerm Q] getNet]
        }
      }
    }
    set net $next
  }
  lappend chains "{\"input\": $number, \"length\": $length, \"latches\": $latches, \"output\": [json_string $output]}"
}

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

set settings {}
foreach variable {BIE_UTILIZATION BIE_ASPECT BIE_CHANNEL_WIDTH BIE_MACRO_GAP BIE_SCAN_CHAINS BIE_SCAN_STITCH
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO MACRO_ROWS_HALO_X
                  MACRO_ROWS_HALO_Y ASAP7_USE_VT} {
  if {[info exists ::env($variable)]} {
    lappend settings "[json_string $variable]: [json_string $::env($variable)]"
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open $::env(BIE_OUT) w]
puts $out "{"
puts $out "\"database\": [json_string $::env(BIE_ODB)],"
puts $out "\"die\": [json_box [$block getDieArea]],"
puts $out "\"core\": [json_box [$block getCoreArea]],"
puts $out "\"area\": {\"cells\": $cell_area, \"taps\": $tap_area, \"macros\": $macro_area},"
puts $out "\"registers\": $registers, \"scan_registers\": $scan_registers,"
puts $out "\"flavours\": {[join [lmap {key value} $flavours {format {"%s": %d} $key $value}] ,]},"
puts $out "\"register_flavours\": {[join [lmap {key value} $register_flavours {format {"%s": %d} $key $value}] ,]},"
puts $out "\"registers_without_scan\": [json_list $others],"
puts $out "\"scan_enable_open\": [json_list $scan_enable_open],"
puts $out "\"chains\": [json_list $chains],"
puts $out "\"macros\": [json_list $macros],"
puts $out "\"rows\": [json_list $rows],"
puts $out "\"pins\": [json_list $pins],"
puts $out "\"supplies\": {[join $supplies ,]},"
puts $out "\"settings\": {[join $settings ,]},"
puts $out "\"cells\": [json_list $cells]"
puts $out "}"
close $out
puts "Floorplan facts written to $::env(BIE_OUT)"
