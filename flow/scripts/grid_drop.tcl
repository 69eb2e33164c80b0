# ============================================================================
# grid_drop.tcl    Static drop of the bare grid from bumps
# ============================================================================

# Liberty is read for its units alone. Only the macro's view is loaded, so
# the unplaced standard cells draw nothing and the powers set below are the
# whole load.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR)
                    : "$::env(FLOW_HOME)/platforms/asap7"}]
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(BIE_ODB)
set block [ord::get_db_block]

# Before placement only the macros and the taps have their places. The logic
# cells are unplaced, or stacked at the core edge in the case of the tie cells,
# and would fail the connectivity check (PSM-0039), so their supply pins are
# cut in this session. The database is never written back.
set cut 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
  incr cut
}
utl::info FLW 933 "Supply pins of $cut logic cells cut for the analysis."

# ----------------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance (PSM-0021). They take the value
# that sign-off's drop check reads, 0.4 ohm a square, which is 12 to 19%
# above the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

set scale    $::env(BIE_SCALE)
set macro_mw [expr {$::env(BIE_MACRO_MW) * $scale}]
set cells_mw [expr {$::env(BIE_CELLS_MW) * $scale}]

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
    incr macros
  }
}

# The taps and end caps are the only cells in the rows yet. Each carries the
# cells of its row between the midpoints to its neighbours, so the cell
# current is spread evenly over the row area.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set carriers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend carriers [$box yMin] [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}

set shares {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box dy] / $micron}]
  set row_area [expr {$row_area + [$box dx] / $micron * $height}]
  if {![dict exists $carriers [$box yMin]]} {
    continue
  }
  set inside [lsort -integer -index 0 [lmap carrier [dict get $carriers [$box yMin]] {
    if {[lindex $carrier 0] < [$box xMin] || [lindex $carrier 0] > [$box xMax]} continue
    set carrier
  }]]
  set count [llength $inside]
  for {set i 0} {$i < $count} {incr i} {
    set left  [expr {$i == 0 ? [$box xMin]
                     : ([lindex $inside $i-1 0] + [lindex $inside $i 0]) / 2.0}]
    set right [expr {$i == $count - 1 ? [$box xMax]
                     : ([lindex $inside $i 0] + [lindex $inside $i+1 0]) / 2.0}]
    dict set shares [lindex $inside $i 1] [expr {($right - $left) / $micron * $height}]
  }
}

set carried 0.0
foreach area [dict values $shares] {
  set carried [expr {$carried + $area}]
}
if {abs($carried - $row_area) > 0.01 * $row_area} {
  utl::error FLW 930 [format "Carriers cover %.0f um2 of %.0f um2 of rows." $carried $row_area]
}
dict for {inst area} $shares {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cells_mw * 1e-3 * $area / $carried}]
}

utl::info FLW 931 [format "Load: %d macros at %.3f mW, cells %.3f mW over %d carriers and %.0f um2 of rows, scale %.2f" \
  $macros $macro_mw $cells_mw [dict size $shares] $carried $scale]

# ----------------------------------------------------------------------------
# Analysis from the bumps
# ----------------------------------------------------------------------------

file mkdir $::env(BIE_OUT)
set_pdnsim_net_voltage -net VDD -voltage $::env(BIE_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  utl::info FLW 932 "Net $net fed from $::env(BIE_SOURCES)/$net.vsrc"
  analyze_power_grid -net $net -vsrc $::env(BIE_SOURCES)/$net.vsrc \
    -voltage_file $::env(BIE_OUT)/$net.voltage.csv -error_file $::env(BIE_OUT)/$net.errors.rpt
}

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

if {[info exists ::env(BIE_PNG)] && [gui::enabled]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap IRDrop Net $::env(BIE_PNG_NET)
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 2.5
  gui::set_heatmap IRDrop GridY 2.5
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  set die [$block getDieArea]
  save_image -resolution 0.5 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / $micron}
  }] $::env(BIE_PNG)
}
