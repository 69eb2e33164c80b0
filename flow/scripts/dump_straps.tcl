# ============================================================================
# dump_straps.tcl    Die and top supply straps, as JSON
# ============================================================================

read_db $::env(BIE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um_list {values} {
  global units
  return "\[[join [lmap value $values {format %.4f [expr {double($value) / $units}]}] ,]\]"
}

proc box_list {box} {
  return [um_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Top layer of the grid
# ----------------------------------------------------------------------------

# The bumps land on the highest layer that holds stripes of both supplies.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
if {[llength $nets] != 2} {
  utl::error FLW 920 "Expected one power and one ground net, found [llength $nets]."
}

set top_level 0
foreach net $nets {
  set level 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
        set level [expr {max($level, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$level == 0} {
    utl::error FLW 921 "Net [$net getName] has no stripes."
  }
  if {$top_level == 0 || $level < $top_level} {
    set top_level $level
  }
}
set top_layer [[ord::get_db_tech] findRoutingLayer $top_level]

# ----------------------------------------------------------------------------
# Straps of each net on that layer
# ----------------------------------------------------------------------------

set entries {}
foreach net $nets {
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_layer
          && [$wire getWireShapeType] eq "STRIPE"} {
        lappend straps [box_list $wire]
      }
    }
  }
  lappend entries "\"[$net getName]\": {\"use\": \"[$net getSigType]\", \"straps\": \[[join $straps ,]\]}"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open $::env(BIE_OUT) w]
puts $out "{"
puts $out "\"database\": \"$::env(BIE_ODB)\","
puts $out "\"die\": [box_list [$block getDieArea]],"
puts $out "\"core\": [box_list [$block getCoreArea]],"
puts $out "\"layer\": \"[$top_layer getName]\","
puts $out "\"direction\": \"[$top_layer getDirection]\","
puts $out "\"nets\": {[join $entries ,]}"
puts $out "}"
close $out

utl::info FLW 922 "Wrote the [$top_layer getName] straps of [llength $nets] nets to $::env(BIE_OUT)."
