# ============================================================================
# route_dump.tcl    Cells, nets, pins, straps and gcells for violation maps
# ============================================================================

read_db $::env(BIE_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 970 "No block in $::env(BIE_ODB)."
}
set units [$block getDbUnitsPerMicron]

proc um {value} {
  global units
  return [format %.4f [expr {double($value) / $units}]]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set out [open $::env(BIE_OUT) w]
puts $out "database $::env(BIE_ODB)"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# ----------------------------------------------------------------------------
# Instances and macro pins
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "i [$inst getName] [$master getName] [$master getType] [box_text [$inst getBBox]]"
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    puts $out "mp [$inst getName] [[$iterm getMTerm] getName] [[$geometry getTechLayer] getName] [box_text [$iterm getBBox]]"
  }
}

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "p [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply wires
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      puts $out "s [$net getName] [[$wire getTechLayer] getName] [$wire getWireShapeType]\
        [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]"
    }
  }
}

# ----------------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------------

# One line a net: name, type, rule, then instance:pin of each terminal
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "PIN:[$bterm getName]"
  }
  puts $out "n [$net getName] [$net getSigType] $rule_name [join $terms { }]"
}

# ----------------------------------------------------------------------------
# Global-route gcells
# ----------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 971 "[file tail $::env(BIE_ODB)] holds no global-route grid."
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "gridx [lmap value $grid_x {um $value}]"
puts $out "gridy [lmap value $grid_y {um $value}]"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts $out "layer $name [string tolower [$layer getDirection]] [um [$layer getPitch]]"
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      puts $out "g $name $x $y [expr {int([$grid getCapacity $layer $x $y])}]\
        [expr {int([$grid getUsage $layer $x $y])}]"
    }
  }
}
puts $out "end"
close $out
puts "Route dump written to $::env(BIE_OUT)"
