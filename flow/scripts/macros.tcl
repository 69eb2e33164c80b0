# ============================================================================
# macros.tcl    Macro columns facing the datapath channel
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

lassign [bie::core_box] core_x0 core_y0 core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]
set macros      [bie::macros]
set macro_width  [bie::um [[[dict get $macros 0] getMaster] getWidth]]
set macro_height [bie::um [[[dict get $macros 0] getMaster] getHeight]]
set halo         [lindex $::env(MACRO_PLACE_HALO) 0]

# ----------------------------------------------------------------------------
# Channel position
# ----------------------------------------------------------------------------

# The sides, from the core's edges to the channel and without the macros and
# their halos, are filled alike. Each holds its own units and half of the
# rest. The victim buffer counts half to each side too, since its corrected
# data leaves by both edges.
set west_area   0.0
set east_area   0.0
set shared_area 0.0
dict for {unit area} [bie::unit_areas] {
  if {$unit in $bie::west_units} {
    set west_area [expr {$west_area + $area}]
  } elseif {$unit in $bie::east_units} {
    set east_area [expr {$east_area + $area}]
  } else {
    set shared_area [expr {$shared_area + $area}]
  }
}
set west_cells [expr {$west_area + $shared_area / 2.0}]
set east_cells [expr {$east_area + $shared_area / 2.0}]

set blocked_each [expr {($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set west_blocked [expr {[llength $bie::west_column] * $blocked_each}]
set east_blocked [expr {[llength $bie::east_column] * $blocked_each}]
set sides_width  [expr {$core_x1 - $core_x0 - $bie::channel_width}]
set free_total   [expr {$sides_width * $core_height - $west_blocked - $east_blocked}]

# Global placement also fills the channel, to about 0.7 of the sides' fill,
# with P-vector rows and collector logic from the east side. The channel's
# area therefore counts at that weight, and the east side gives up its cells.
set channel_weight 0.7
set channel_free   [expr {$bie::channel_width * $core_height}]
set fill [expr {($west_cells + $east_cells) / ($free_total + $channel_weight * $channel_free)}]

set west_width [expr {($west_cells / $fill + $west_blocked) / $core_height}]
set channel_x  [bie::snap [expr {$core_x0 + $west_width + $bie::channel_width / 2.0}] 0.432]

utl::info FLW 905 [format "Cells west %.0f um2, east %.0f um2, channel centre at x = %.3f um" \
  $west_cells $east_cells $channel_x]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# The east column is centred on the core; the west column sits half a pitch
# up, level with the east column's gaps. Pitches keep the pins on M4 tracks.
set stack_height [expr {4 * $bie::macro_pitch + $macro_height}]
set stack_y      [bie::snap [expr {($core_y0 + $core_y1 - $stack_height) / 2.0}] 0.048]
set west_x       [expr {$channel_x - $bie::channel_width / 2.0 - $macro_width}]
set east_x       [expr {$channel_x + $bie::channel_width / 2.0}]

proc bie::place_column {macros indices x y orientation} {
  foreach index $indices {
    set inst [dict get $macros $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + $bie::macro_pitch}]
  }
}

# West macros are mirrored so that their pins face the channel.
bie::place_column $macros $bie::east_column $east_x $stack_y R0
bie::place_column $macros $bie::west_column $west_x \
  [expr {$stack_y + $bie::macro_pitch / 2.0}] MY

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Cells stay clear of each macro by its halo, in global placement as in rows.
set margin [bie::dbu $halo]
dict for {index inst} $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $margin}] \
    [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  utl::info FLW 906 [format "Macro %d %-40s %-3s at (%.3f, %.3f)" $index [$inst getName] \
    [$inst getOrient] [bie::um [$box xMin]] [bie::um [$box yMin]]]
}

# The gaps between the macros of a column stay free of cells. Over a macro
# only M6 runs across, so the gaps are the only other way over a column, on
# M2 and M4.
foreach column [list $bie::west_column $bie::east_column] {
  set boxes {}
  foreach index $column {
    lappend boxes [[dict get $macros $index] getBBox]
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    odb::dbBlockage_create [ord::get_db_block] [expr {[$lower xMin] - $margin}] [$lower yMax] \
      [expr {[$lower xMax] + $margin}] [$upper yMin]
  }
}

source $::env(BIE_ROOT)/flow/scripts/pins.tcl
