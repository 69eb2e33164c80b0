# ============================================================================
# views.tcl    Hand-off views, one corner or mode a session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set view $::env(BIE_VIEW)
set out  $::env(BIE_OUT)
set stem $out/$::env(DESIGN_NAME)
file mkdir $out

read_db $::env(BIE_ODB)

set stage [file rootname [file tail $::env(BIE_ODB)]]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
  write_verilog -remove_cells [find_physical_only_masters] $stem.v

  # The abstract writer obstructs every occupied layer in full, which would
  # cover the M9 supply pins. The M9 straps and the V8 vias below them are
  # found by query, each must lie inside a supply pin, and they are removed
  # from this session's copy of the block before the abstract is written.
  # M9 then carries the pins alone, and M8 stays obstructed by its straps.
  set block     [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer M9]

  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {$pin_boxes eq {}} {
    utl::error FLW 973 "No supply pin on M9."
  }

  set pin_shapes {}
  set strays     0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$layer ne $pin_layer} {
          continue
        }
        set inside 0
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {$inside} {
          lappend pin_shapes $box
        } else {
          incr strays
        }
      }
    }
  }
  if {$strays > 0} {
    utl::error FLW 974 "$strays M9 shapes lie outside the supply pins."
  }
  foreach box $pin_shapes {
    odb::dbSBox_destroy $box
  }
  utl::info FLW 972 "[llength $pin_boxes] supply pins on M9 hold [llength $pin_shapes] M9 shapes"

  write_abstract_lef -bloat_occupied_layers $stem.lef
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# With several corners loaded, the fast model gets the slow clock-to-output,
# which hides hold misses at the top, so each session holds one corner.
if {$view in {timing constraints ports}} {
  set corner    $::env(BIE_CORNER)
  set libraries [dict get {ss SLOW_LIB_FILES tt TYP_LIB_FILES ff FAST_LIB_FILES} $corner]
  define_corners $corner
  foreach library $::env($libraries) {
    read_liberty -corner $corner $library
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so every corner gets the
# same resistances and capacitances. Before routing there is no SPEF, and
# the model rests on placement estimates.
if {$view in {timing constraints ports}} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  utl::info FLW 970 "$stage: $routed nets with detailed routing"

  set spef ${stem}_$corner.spef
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

  # The port budgets count from the mean clock arrival, so the constraints
  # are read once the parasitics are in.
  read_sdc $::env(BIE_VIEWS_SDC)
}

# OpenSTA times a load that is set after the parasitics wrongly until they
# are read again, and the reference keeps the loads of the constraints.
if {$view eq "ports"} {
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  } else {
    estimate_parasitics -placement
  }
}

# A driving cell would be counted into every arc of the model, and the top
# supplies the loads.
if {$view in {timing ports}} {
  set file [open $::env(BIE_VIEWS_SDC)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_driving_cell} $text]} {
    utl::error FLW 975 "$::env(BIE_VIEWS_SDC) sets a driving cell."
  }
  if {$view eq "timing" && [regexp -line {^\s*set_load} $text]} {
    utl::error FLW 976 "$::env(BIE_VIEWS_SDC) sets a load."
  }
}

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

  # The model goes to the work folder, and liberty_outputs.py writes the
  # view from it and the table below.
  file mkdir $out/work
  set model $out/work/$::env(DESIGN_NAME)_$corner.lib
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    -cell_name $::env(DESIGN_NAME) $model
}

# ----------------------------------------------------------------------------
# Outputs at each load of the model
# ----------------------------------------------------------------------------

# write_timing_model times each output as its buffer driving the net's
# capacitance and the load as one lump, so the resistance of the wire to the
# pin is left out. Every output is timed again at no load and at each load
# index of the written tables, without derates, as the model is written.
if {$view eq "timing"} {
  set file [open $model]
  set text [read $file]
  close $file
  set loads {0}
  foreach {match axis} [regexp -all -inline \
      {lu_table_template\s*\([^)]*\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance\s*;\s*index_1\s*\(\s*"([^"]*)"} $text] {
    lappend loads {*}[string map {, " "} $axis]
  }
  set loads [lsort -real -unique $loads]
  if {[llength $loads] < 2} {
    utl::error FLW 982 "$model has no table over the output load."
  }

  unset_timing_derate
  set outputs [all_outputs]
  set table $out/reports/outputs_$corner.tsv
  set file [open $table w]
  puts $file "# $stage at $corner, parasitics from [expr {[file exists $spef] ? [file tail $spef] : {placement estimates}}], no derate"
  puts $file "# port\tload (fF)\trise (ps)\tfall (ps)\trise transition (ps)\tfall transition (ps)"
  foreach load $loads {
    # OpenSTA times a load that is set after the parasitics wrongly until
    # they are read again.
    set_load $load $outputs
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
    } else {
      estimate_parasitics -placement
    }

    foreach port $outputs {
      set pin    [sta::get_port_pin_error port $port]
      set row    [list [get_name $port] [format %.5f $load]]
      set timed  1
      foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e20} {
          set timed 0
        }
        lappend row $value
      }
      if {!$timed} {
        set row [list {*}[lrange $row 0 1] none none none none]
      }
      puts $file [join $row "\t"]
    }
    utl::info FLW 983 "[llength $outputs] outputs timed at $load fF"
  }
  puts $file "# end"
  close $file
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {$view eq "constraints"} {
  write_sdc -no_timestamp ${stem}_$::env(BIE_MODE).sdc
}

# ----------------------------------------------------------------------------
# Port timing of the flat block
# ----------------------------------------------------------------------------

# The reference for the model's port arcs. Every port is moved to the edge
# of its clock at the clk or reg_clk pin (reg_clk for the register port, as
# in the constraints), so that slack gives the port figures directly. Uncertainty and derates are the top's to apply and
# write_timing_model leaves them out, so they are taken off here too.
if {$view eq "ports"} {
  set clocked {}
  foreach port [all_inputs -no_clocks] {
    set clock [expr {[string match reg_* [get_name $port]] ? "reg_clk" : "clk"}]
    unset_input_delay $port
    set_input_delay 0 -clock $clock $port
    lappend clocked $port $clock
  }
  # An output goes by the clock of its launching registers where they share
  # one, which puts the end of the scan chain through the register port on
  # reg_clk.
  set launching {}
  foreach clock {clk reg_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend launching [get_full_name $cell] $clock
    }
  }
  foreach port [all_outputs] {
    set clocks {}
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      if {[dict exists $launching [get_full_name $cell]]} {
        lappend clocks {*}[dict get $launching [get_full_name $cell]]
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] == 1} {
      set clock [lindex $clocks 0]
    } else {
      set clock [expr {[string match reg_* [get_name $port]] ? "reg_clk" : "clk"}]
    }
    unset_output_delay $port
    set_output_delay 0 -clock $clock $port
    lappend clocked $port $clock
  }
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate

  # Ports with a path. The outputs come from one search, and an input has
  # paths when a timing endpoint lies in its fanout past the constants.
  set timed {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay min_max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    dict set timed [get_name [$end pin]] [$end min_max] 1
  }
  foreach port [all_inputs -no_clocks] {
    if {[get_fanout -from $port -endpoints_only -flat] ne {}} {
      dict set timed [get_name $port] max 1
      dict set timed [get_name $port] min 1
    }
  }

  set report $out/reports/ports_$corner.tsv
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file "# $stage at $corner, parasitics from [expr {[file exists $spef] ? [file tail $spef] : {placement estimates}}]"
  puts $file "# port\tdirection\tclock\tload (fF)\tsetup or latest output (ps)\thold or earliest output (ps)"
  foreach {port clock} $clocked {
    set direction [get_property $port direction]
    set period    [get_property [get_clocks $clock] period]
    set load      [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]

    # A port without a path still reads a slack.
    set first  none
    set second none
    if {[dict exists $timed [get_name $port] max]} {
      set first [format %.2f [expr {$period - [get_property $port slack_max]}]]
    }
    if {[dict exists $timed [get_name $port] min]} {
      set early  [get_property $port slack_min]
      set second [format %.2f [expr {$direction eq "input" ? -$early : $early}]]
    }
    puts $file [join [list [get_name $port] $direction $clock [format %.3f $load] $first $second] "\t"]
  }
  puts $file "# end"
  close $file
}
