# ============================================================================
# picture.tcl    Cells, macros and clock trunk for the layout picture
# ============================================================================

read_db $::env(BIE_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 970 "No block in $::env(BIE_ODB)."
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc bie_box {box} {
  global micron
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
            [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

proc bie_pin {iterm} {
  global micron
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [format "%.3f %.3f" [expr {$x / $micron}] [expr {$y / $micron}]]
}

set out [open $::env(BIE_OUT) w]
puts $out "database $::env(BIE_ODB)"
puts $out "die [bie_box [$block getDieArea]]"
puts $out "core [bie_box [$block getCoreArea]]"

# Placed instances
set cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [bie_box [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  puts $out "cell [$inst getId] [$inst getName] [bie_box [$inst getBBox]]"
  incr cells
}

# Signal nets by instance, driver first, for the unit of unnamed cells
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [[$iterm getInst] getId]
    } else {
      lappend loads [[$iterm getInst] getId]
    }
  }
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    continue
  }
  puts $out "net $driver $loads"
  incr nets
}

# Clock nets with their driver and load pins
set clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [[$iterm getInst] getName] [bie_pin $iterm]
    } else {
      lappend loads [bie_pin $iterm]
    }
  }
  if {[llength $driver] != 2 || [llength $loads] == 0} {
    continue
  }
  puts $out "clock [$net getName] [join $driver] [join $loads]"
  incr clocks
}
puts $out "end $cells $nets $clocks"
close $out
puts "Picture dump: $cells cells, $nets signal nets, $clocks clock nets to $::env(BIE_OUT)"
