# ============================================================================
# floorplan.tcl    Scan flops and outline from the synthesized area
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl
source $::env(BIE_ROOT)/flow/scripts/scan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

bie_swap_scan_flops

# The flow leaves scan_en free, so that repair sees the shift paths for hold.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Paths from scan_en are false for setup in the flow's one 1 GHz clock. The
# func and mbist modes hold scan_en at 0, and the shift mode times it at
# 100 MHz. Left in, its 15,571 loads led setup repair after the tree.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [bie::inst_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [bie::inst_area $inst]}]
  }
}

# Taps every 25 um along each row, plus two end caps a row and two more for
# each macro that cuts it.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[bie::um [$tap_master getWidth]] * [bie::um [$tap_master getHeight]]}]
set row_height 0.27

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is 1.5 times taller than wide, and cells, taps and macros fill the
# given share of the core inside a fixed margin.
set utilization $::env(BIE_UTILIZATION)
set aspect      $::env(BIE_ASPECT)
set margin      $::env(BIE_CORE_MARGIN)

set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set b [expr {2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set core_width  [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$aspect * $die_width - 2.0 * $margin}]
  set rows        [expr {int($core_height / $row_height)}]
  set taps        [expr {$rows * (ceil($core_width / 25.0) + 2) \
                         + 9 * 2 * $bie::macro_height / $row_height}]
  set tap_total   [expr {$taps * $tap_area}]
}

# The columns set a floor: five macros and four gaps, with rows below and above.
set stack_height [expr {4 * $bie::macro_pitch + $bie::macro_height}]
set min_height   [expr {$stack_height + 20.0}]
set min_width    [expr {2 * [bie::macro_width] + $bie::channel_width + 40.0}]

set core_width  [bie::snap [expr {max($core_width, $min_width)}] 0.432]
set core_height [bie::snap [expr {max($core_height, $min_height)}] 2.16]

# Frozen outline
if {[info exists ::env(BIE_CORE_SIZE)] && $::env(BIE_CORE_SIZE) ne ""} {
  lassign $::env(BIE_CORE_SIZE) core_width core_height
}

set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"

utl::info FLW 903 [format "Cells %.0f um2, macros %.0f um2, taps about %.0f um2" \
  $cell_area $macro_area $tap_total]
utl::info FLW 904 [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
