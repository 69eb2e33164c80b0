# ============================================================================
# views.tcl    Hand-off views, one corner a session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set view   $::env(BIE_VIEW)
set corner $::env(BIE_CORNER)
set out    $::env(BIE_OUT)
set stem   $out/$::env(DESIGN_NAME)
set spef   ${stem}_$corner.spef
file mkdir $out

# ----------------------------------------------------------------------------
# Database and one corner
# ----------------------------------------------------------------------------

# With both corners loaded, the fast model gets the slow clock-to-output,
# which hides hold misses at the top, so each session holds one corner.
read_db $::env(BIE_ODB)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}

set stage [file rootname [file tail $::env(BIE_ODB)]]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
utl::info FLW 970 "$stage: $routed nets with detailed routing"

# The platform has one set of extraction rules, so every corner gets the
# same resistances and capacitances. Before routing there is no SPEF, and
# the model rests on placement estimates.
if {$view eq "timing"} {
  file delete $spef
  if {$routed > 0} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
}

if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  utl::warn FLW 971 "$stage is not routed: parasitics are placement estimates."
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read once the parasitics are in.
read_sdc $::env(BIE_SDC)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$view eq "timing"} {
  file mkdir $out/reports
  set report $out/reports/clock_$corner.rpt
  set file [open $report w]
  puts $file [format "%s at %s: mean clk arrival at the registers %.1f ps" \
    $stage $corner [mean_clock_arrival clk]]
  close $file
  report_clock_latency -digits 1 >> $report
  report_clock_skew -digits 1 >> $report

  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    -cell_name $::env(DESIGN_NAME) ${stem}_$corner.lib
}

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_verilog -remove_cells [find_physical_only_masters] $stem.v
  write_sdc -no_timestamp $stem.sdc
}

# ----------------------------------------------------------------------------
# Supply pin layers
# ----------------------------------------------------------------------------

# The abstract obstructs every occupied layer in full, which also covers the
# M9 supply pins. Each layer that holds a supply pin keeps its pins alone.
if {$view eq "layout"} {
  set pin_layers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  utl::info FLW 972 "Supply pins on $pin_layers, left out of the obstructions"

  set file [open $stem.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $pin_layers}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $stem.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
