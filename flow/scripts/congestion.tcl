# ============================================================================
# congestion.tcl    Global-route demand and capacity by gcell
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl
read_db $::env(BIE_ODB)

set layers {M2 M3 M4 M5 M6 M7}

# The router keeps a grid of each layer's gcells in the database after every
# route. At a gcell, capacity is the layer's full track count and usage its
# wires plus the tracks lost to derating, macros and straps, both for the edge
# to the next gcell east on a horizontal layer or north on a vertical one.
proc grid_values {layers} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 920 "[file tail $::env(BIE_ODB)] holds no global-route grid."
  }
  set values [dict create x [$grid getGridX] y [$grid getGridY]]
  set columns [llength [dict get $values x]]
  set rows    [llength [dict get $values y]]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set tracks {}
    set usage  {}
    for {set y 0} {$y < $rows} {incr y} {
      for {set x 0} {$x < $columns} {incr x} {
        lappend tracks [expr {int([$grid getCapacity $layer $x $y])}]
        lappend usage  [expr {int([$grid getUsage $layer $x $y])}]
      }
    }
    dict set values $name tracks $tracks
    dict set values $name usage $usage
  }
  return $values
}

# ----------------------------------------------------------------------------
# Routed grid
# ----------------------------------------------------------------------------

set routed [grid_values $layers]

# ----------------------------------------------------------------------------
# Blocked grid
# ----------------------------------------------------------------------------

# An incremental pass in a fresh session builds the router's capacities from
# the same database but carries none of the loaded routes into the edges, so
# the usage it writes back is the lost tracks alone.
global_route -start_incremental
global_route -end_incremental
set blocked [grid_values $layers]

foreach axis {x y} {
  if {[dict get $routed $axis] ne [dict get $blocked $axis]} {
    utl::error FLW 921 "The gcell grid in $axis changed between the routed and blocked passes."
  }
}
set wires 0
foreach name $layers {
  if {[dict get $routed $name tracks] ne [dict get $blocked $name tracks]} {
    utl::error FLW 922 "The $name track counts changed between the routed and blocked passes."
  }
  set wires [expr {$wires + [tcl::mathop::+ {*}[dict get $routed $name usage]]
                          - [tcl::mathop::+ {*}[dict get $blocked $name usage]]}]
}
if {$wires <= 0} {
  utl::error FLW 923 "The blocked pass kept the routes, so demand cannot be told from blockage."
}

# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

set out $::env(BIE_OUT)
file mkdir $out
set dump [open $out/gcells.txt w]

puts $dump "database $::env(BIE_ODB)"
puts $dump "die [bie::die_box]"
puts $dump "core [bie::core_box]"
puts $dump "gridx [lmap value [dict get $routed x] {bie::um $value}]"
puts $dump "gridy [lmap value [dict get $routed y] {bie::um $value}]"

foreach {index inst} [bie::macros] {
  set column [expr {$index in $bie::west_column ? "west" : "east"}]
  set box [$inst getBBox]
  puts $dump "macro $index $column [bie::um [$box xMin]] [bie::um [$box yMin]]\
    [bie::um [$box xMax]] [bie::um [$box yMax]]"
}

foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  puts $dump "layer $name [string tolower [$layer getDirection]] [bie::um [$layer getPitch]]"
}

# One line a gcell and layer: tracks, routed usage, blocked usage
set columns [llength [dict get $routed x]]
foreach name $layers {
  set index 0
  foreach tracks [dict get $routed $name tracks] usage [dict get $routed $name usage] \
          lost [dict get $blocked $name usage] {
    puts $dump "g $name [expr {$index % $columns}] [expr {$index / $columns}] $tracks $usage $lost"
    incr index
  }
}
puts $dump "end"
close $dump
puts "Gcell dump written to $out/gcells.txt"
