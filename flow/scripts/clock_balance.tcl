# ============================================================================
# clock_balance.tcl    Delay buffers ahead of early clock branches
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc bie_sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc bie_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# The builder's dummy loads are buffers that drive nothing.
proc bie_is_dummy {iterm} {
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 1
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Register and macro clock pins below a net, through buffers only
proc bie_cone_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[bie_is_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $sinks
}

# Branches: each clock gate with its registers, and each buffer of the
# ungated tree that drives no further buffer or gate, found from the clk
# port down. The builder's dummy loads on a leaf net do not count.
proc bie_branches {} {
  set branches {}
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [bie_is_sink $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend branches [list $iterm [bie_cone_sinks $gated]]
        }
        continue
      }
      if {![string match BUF* $name]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set sinks {}
      set pure 1
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[bie_is_sink $load]} {
          lappend sinks $load
        } elseif {[regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]] && ![bie_is_dummy $load]} {
          set pure 0
        }
      }
      if {$pure && [llength $sinks] > 0} {
        lappend branches [list $iterm $sinks]
        continue
      }
      # A clock pin on a net that also feeds buffers is padded on its own.
      foreach sink $sinks {
        lappend branches [list $sink [list $sink]]
      }
      lappend queue $output
    }
  }
  return $branches
}

# A branch whose sinks are all macro clock pins
proc bie_is_macro_branch {sinks} {
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return [expr {[llength $sinks] > 0}]
}

proc bie_latest {sinks} {
  set latest -1e9
  foreach iterm $sinks {
    set arrival [get_property [bie_sta_pin $iterm] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set ::bie_pad_count 0
proc bie_pad {iterm count master} {
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  set box   [$inst getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "clkpad_$::bie_pad_count"]
    set output [odb::dbNet_create $block "clknet_pad_$::bie_pad_count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr ::bie_pad_count
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Arrivals are the slow corner's, with clock wires at M5. Each pass pads a
# branch by whole buffers towards the latest branch of the first pass, less
# the tolerance, and never past it. The last pass pads with a faster cell
# for the remainder. Macro branches aim BIE_MACRO_EARLY ahead of that
# target: the macros' inputs need 50 ps of hold at every corner, and
# padded to the target like the registers, the macros were the latest sinks
# after the route (455.3 ps at SS in run m2, 140 ps after the gated write-data
# registers), so that the repair round put 5,717 delay cells at their pins.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set tolerance $::env(BIE_BALANCE_TOLERANCE)
set macro_early $::env(BIE_MACRO_EARLY)
set passes    3
for {set pass 0} {$pass < $passes} {incr pass} {
  estimate_parasitics -placement
  set branches [bie_branches]
  set latencies {}
  set latest_branch -1e9
  foreach branch $branches {
    set latest [bie_latest [lindex $branch 1]]
    lappend latencies $latest
    set latest_branch [expr {max($latest_branch, $latest)}]
  }
  if {$pass == 0} {
    set target $latest_branch
  }
  set order [lsort -real -decreasing -indices $latencies]
  foreach index [lrange $order 0 9] {
    set pad [lindex $branches $index 0]
    utl::info FLW 935 [format "  late branch %.1f ps at %s (%s)" [lindex $latencies $index] \
      [[$pad getInst] getName] [[[$pad getInst] getMaster] getName]]
  }
  if {$pass < $passes - 1} {
    lassign $::env(BIE_PAD) cell step
  } else {
    lassign $::env(BIE_FINE_PAD) cell step
  }
  set master [$db findMaster $cell]
  set padded 0
  set before $::bie_pad_count
  set earliest 1e9
  foreach branch $branches latest $latencies {
    set earliest [expr {min($earliest, $latest)}]
    set goal $target
    if {[bie_is_macro_branch [lindex $branch 1]]} {
      set goal [expr {$target - $macro_early}]
    }
    set count [expr {int(floor(($goal - $latest - $tolerance) / $step))}]
    if {$count > 0} {
      bie_pad [lindex $branch 0] $count $master
      incr padded
    }
  }
  utl::info FLW 934 [format "Balance pass %d: %d branches from %.1f to %.1f ps, %d padded with %d buffers" \
    $pass [llength $branches] $earliest $latest_branch $padded [expr {$::bie_pad_count - $before}]]
}
estimate_parasitics -placement
