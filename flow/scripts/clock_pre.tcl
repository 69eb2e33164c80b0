# ============================================================================
# clock_pre.tcl    Clock wire model, macro pins and trunk before the tree
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# Trunk and branches are routed on M5 and above, so the builder estimates
# clock wires with M5's resistance instead of the platform's average.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder would give the 18 macro clock pins a tree of their own and
# clock them ahead of the flops. They leave the clock net here and join the
# nearest leaf of the register tree once it is built.
set ::bie_macro_clock_pins {}
dict for {index inst} [bie::macros] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::bie_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "Macro clock pins held out of the tree: [llength $::bie_macro_clock_pins]"

# ----------------------------------------------------------------------------
# Clock gates across the macro columns
# ----------------------------------------------------------------------------

# The builder moves each gate to the middle of its registers. A gate with
# registers on both sides of a macro column then sits at the column, and its
# branch nets cross the macros on M5 to M7 beside the buses. At global route
# they detoured to four times their length, and the intake slot registers
# came up to 280 ps after the mean (run full3). Such a gate gets a copy for
# each side, on the same clock, enable and test enable. A register above or
# below a column is not cut off by it and joins the nearest side.
set block   [ord::get_db_block]
set macros  [bie::macros]
set columns {}
foreach names [list $bie::west_column $bie::east_column] {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach index $names {
    set box [[dict get $macros $index] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend columns [list [expr {($x_min + $x_max) / 2}] $y_min $y_max]
}
lassign $columns west east

proc bie_column_side {x y west east} {
  lassign $west west_x west_low west_high
  lassign $east east_x east_low east_high
  if {$x < $west_x} {
    return [expr {$y >= $west_low && $y <= $west_high ? "west" : ""}]
  }
  if {$x > $east_x} {
    return [expr {$y >= $east_low && $y <= $east_high ? "east" : ""}]
  }
  return channel
}

set gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

set split  0
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sides [dict create]
  set open  {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    set side [bie_column_side $x $y $west $east]
    if {$side eq ""} {
      lappend open [list $load $x $y]
    } else {
      dict lappend sides $side [list $load $x $y]
    }
  }
  if {[dict size $sides] < 2} {
    continue
  }

  # Registers off the column band join the side of their nearest register
  foreach load $open {
    lassign $load iterm x y
    set nearest ""
    set nearest_distance 1e30
    dict for {side loads} $sides {
      foreach other $loads {
        set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $side
          set nearest_distance $distance
        }
      }
    }
    dict lappend sides $nearest $load
  }

  # The largest side stays on the gate
  set largest ""
  dict for {side loads} $sides {
    if {$largest eq "" || [llength $loads] > [llength [dict get $sides $largest]]} {
      set largest $side
    }
  }
  dict for {side loads} $sides {
    if {$side eq $largest} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
    set net  [odb::dbNet_create $block "[$gated getName]_$side"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    $copy setLocation [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split
}
utl::info FLW 939 "Clock gates with registers across a macro column: $split, copies added: $copies"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

if {$::env(BIE_CLOCK_TREE) eq "designed"} {
  source $::env(BIE_ROOT)/flow/scripts/clock_trunk.tcl
}
