# ============================================================================
# column_crossings.tcl    Nets crossing each macro column, by height
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

read_db $::env(BIE_ODB)
set block [ord::get_db_block]
set macros [bie::macros]
if {[dict size $macros] != 9} {
  utl::error FLW 980 "Found [dict size $macros] of the nine macros in $::env(BIE_ODB)."
}

# Column keep-outs
set halo [bie::dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set band [bie::dbu 20.0]
set columns {}
foreach {side indices} [list west $bie::west_column east $bie::east_column] {
  set x0 {}
  set x1 {}
  foreach index $indices {
    set box [[dict get $macros $index] getBBox]
    lappend x0 [expr {[$box xMin] - $halo}]
    lappend x1 [expr {[$box xMax] + $halo}]
  }
  dict set columns $side [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
}

# Pin positions of a net
proc bie::net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Count by band
# A net crosses where its closest pair of pins on the two sides meets, at
# the mean height of that pair.
set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points [bie::net_points $net]
  dict for {side span} $columns {
    lassign $span x0 x1
    set left {}
    set right {}
    foreach point $points {
      if {[lindex $point 0] < $x0} {
        lappend left $point
      } elseif {[lindex $point 0] > $x1} {
        lappend right $point
      }
    }
    if {[llength $left] == 0 || [llength $right] == 0} {
      continue
    }
    set best {}
    foreach a $left {
      foreach b $right {
        set distance [expr {abs([lindex $a 1] - [lindex $b 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
        }
      }
    }
    dict incr counts "$side [expr {int([lindex $best 1] / $band)}]"
  }
}

# Report
set out [open $::env(BIE_OUT) w]
puts $out "database $::env(BIE_ODB)"
dict for {side span} $columns {
  lassign $span x0 x1
  puts $out [format "%s column, keep-out x %.2f to %.2f um" $side [bie::um $x0] [bie::um $x1]]
  set total 0
  set rows [expr {int([[$block getDieArea] yMax] / $band) + 1}]
  for {set row 0} {$row < $rows} {incr row} {
    set count [expr {[dict exists $counts "$side $row"] ? [dict get $counts "$side $row"] : 0}]
    puts $out [format "  y %5.0f to %5.0f um  %6d nets" [expr {20.0 * $row}] [expr {20.0 * ($row + 1)}] $count]
    incr total $count
  }
  puts $out [format "  total %24d nets" $total]
}
close $out
