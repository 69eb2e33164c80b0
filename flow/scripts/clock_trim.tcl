# ============================================================================
# clock_trim.tcl    Delay buffers out of late branches, pads on early ones
# ============================================================================

proc bie_trim_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc bie_trim_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Output of a clock cell, or "" for a sink or any other cell
proc bie_trim_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|CKBUF|HB)} $master]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return ""
}

# Clock cells from the clk port down, parents ahead of their children,
# with the late arrivals of the sinks below each of them
proc bie_trim_tree {} {
  set block [ord::get_db_block]
  set order {}
  set children [dict create]
  set sinks    [dict create]
  set registers [dict create]
  set queue {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
  while {[llength $queue] > 0} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [bie_trim_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend order $inst
    dict set children $inst {}
    dict set sinks $inst {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[bie_trim_is_sink $load]} {
        set arrival [get_property [bie_trim_pin $load] arrival_max_rise]
        if {$arrival ne ""} {
          dict lappend sinks $inst $arrival
        }
        if {![[[$load getInst] getMaster] isBlock]} {
          dict set registers $inst 1
        }
      } elseif {[bie_trim_output [$load getInst]] ne ""} {
        dict lappend children $inst [$load getInst]
        lappend queue [$load getInst]
      }
    }
  }

  # Earliest and latest sink below each cell, children first
  set range [dict create]
  foreach inst [lreverse $order] {
    set low  1e9
    set high -1e9
    foreach arrival [dict get $sinks $inst] {
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    foreach child [dict get $children $inst] {
      if {[dict exists $registers $child]} {
        dict set registers $inst 1
      }
      if {[dict exists $range $child]} {
        lassign [dict get $range $child] child_low child_high
        set low  [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
      }
    }
    if {$high > -1e9} {
      dict set range $inst [list $low $high]
    }
  }
  set ::bie_trim_sinks $sinks
  # Cells with a register below them; the others drive macro clock pins only
  set ::bie_trim_registers $registers
  return [list $order $children $range]
}

proc bie_trim_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [list $x $y]
}

# Late arrival below which the given share of the sinks lies
proc bie_trim_quantile {sinks share} {
  set all {}
  dict for {inst arrivals} $sinks {
    lappend all {*}$arrivals
  }
  set all [lsort -real $all]
  return [lindex $all [expr {min([llength $all] - 1, int($share * [llength $all]))}]]
}

proc bie_trim_delay {inst} {
  set input  [get_property [bie_trim_pin [$inst findITerm A]] arrival_max_rise]
  set output [get_property [bie_trim_pin [bie_trim_output $inst]] arrival_max_rise]
  return [expr {$output - $input}]
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

# The tree was balanced with delay buffers or pads on the placement estimate.
# Where every sink below such a buffer stays inside the window without it,
# the buffer is taken out and its loads go to its input net. The caller
# estimates the parasitics.
proc bie_trim_late {} {
  lassign [bie_trim_tree] order children range
  set earliest 1e9
  set latest  -1e9
  dict for {inst bounds} $range {
    set earliest [expr {min($earliest, [lindex $bounds 0])}]
    set latest   [expr {max($latest, [lindex $bounds 1])}]
  }
  set top   [bie_trim_quantile $::bie_trim_sinks $::env(BIE_TRIM_SHARE)]
  set floor [expr {$top - $::env(BIE_TRIM_WINDOW)}]
  utl::info FLW 951 [format "Clock sinks from %.1f to %.1f ps before the trim, %.1f ps at the share" \
    $earliest $latest $top]

  set removed 0
  set below  [dict create]
  set forced [dict create]
  foreach inst $order {
    if {![dict exists $range $inst]} {
      continue
    }

    # Delay already taken out above this cell
    set input_net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    set above 0.0
    if {[dict exists $forced $inst]} {
      set above [dict get $forced $inst]
    } else {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $below [$iterm getInst]]} {
          set above [dict get $below [$iterm getInst]]
        }
      }
    }
    dict set below $inst $above
    if {![regexp {^(delaybuf_|clkpad_)} [$inst getName]]} {
      continue
    }
    lassign [dict get $range $inst] low high
    set delay [bie_trim_delay $inst]
    if {$low - $above - $delay < $floor} {
      continue
    }
    # Without the buffer its loads hang on the input net, which must stay
    # short. Upper clock nets across the macro columns routed up to four
    # times their length and came 50 to 116 ps late (run ck6b).
    set output_net [[$inst findITerm Y] getNet]
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach net [list $input_net $output_net] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [bie_trim_location $iterm] x y
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
      }
    }
    if {[bie::um [expr {$x_max - $x_min + $y_max - $y_min}]] > $::env(BIE_TRIM_SPAN)} {
      continue
    }
    foreach child [dict get $children $inst] {
      dict set forced $child [expr {$above + $delay}]
    }
    remove_buffers [get_cells [string map {\\ {}} [$inst getName]]]
    incr removed
  }
  utl::info FLW 952 "Clock trim: $removed delay buffers taken out of late branches"
}

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------

# Pads go ahead of the highest cell whose sinks all lie early, so that one
# pad serves a whole branch. A branch of macro clock pins alone aims
# BIE_MACRO_EARLY ahead of the target, as in the balance at the tree stage.
proc bie_trim_early {} {
  set block [ord::get_db_block]
  lassign [bie_trim_tree] order children range
  set target [expr {[bie_trim_quantile $::bie_trim_sinks $::env(BIE_TRIM_SHARE)] - $::env(BIE_TRIM_TOLERANCE)}]
  lassign $::env(BIE_TRIM_PAD) pad_cell pad_step
  set padded 0
  set pads   0
  set index  0
  set added [dict create]
  foreach inst $order {
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set above 0.0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [dict exists $added [$other getInst]]} {
        set above [dict get $added [$other getInst]]
      }
    }
    dict set added $inst $above
    if {![dict exists $range $inst]} {
      continue
    }
    lassign [dict get $range $inst] low high
    set goal $target
    if {![dict exists $::bie_trim_registers $inst]} {
      set goal [expr {$target - $::env(BIE_MACRO_EARLY)}]
    }
    set count [expr {int(floor(($goal - $high - $above) / $pad_step))}]
    if {$count <= 0} {
      continue
    }
    set box [$inst getBBox]
    for {set i 0} {$i < $count} {incr i} {
      while {[$block findInst "clkpad_$index"] ne "NULL" || [$block findNet "clknet_pad_$index"] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $pad_cell -load_pins [bie_trim_pin $iterm] \
        -location [list [bie::um [$box xMin]] [bie::um [$box yMin]]] \
        -buffer_name clkpad_$index -net_name clknet_pad_$index
      [$iterm getNet] setSigType CLOCK
      incr pads
    }
    dict set added $inst [expr {$above + $count * $pad_step}]
    incr padded
  }
  utl::info FLW 953 [format "Clock trim: %d early branches padded with %d %s up to %.1f ps" \
    $padded $pads $pad_cell $target]
}
