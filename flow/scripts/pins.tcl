# ============================================================================
# pins.tcl    Edge pins ordered by word, level with their macros
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# place_pin notes each pin that it pulls inside the die edge; the notes are dropped.
suppress_message PPL 70

proc bie::bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Bit b of each bus in turn, so the words of several buses run side by side.
proc bie::interleave {buses first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

# Pin slots on every second track of two layers, sorted along the edge.
proc bie::slots {layers low high} {
  set slots {}
  foreach {layer offset pitch} $layers {
    set step [expr {2 * $pitch}]
    for {set at [expr {$offset + ceil(($low - $offset) / $step) * $step}]} {$at <= $high} \
        {set at [expr {$at + $step}]} {
      lappend slots [list [format %.3f $at] $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Each group spreads its pins evenly over its interval; pins then take the
# nearest free slot in order, so crowded groups spill into their neighbours
# without changing the order.
proc bie::place_edge {side layers low high groups} {
  lassign [bie::die_box] die_x0 die_y0 die_x1 die_y1
  set slots [bie::slots $layers $low $high]

  set pins {}
  foreach {interval names} $groups {
    lassign $interval from to
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach name $names {
      lappend pins [list $name [expr {$from + ($index + 0.5) * $step}]]
      incr index
    }
  }

  set slot_count [llength $slots]
  set pin_count  [llength $pins]
  if {$pin_count > $slot_count} {
    utl::error FLW 920 "$side edge: $pin_count pins for $slot_count slots."
  }

  set previous -1
  set index 0
  foreach pin $pins {
    lassign $pin name target
    set first [expr {$previous + 1}]
    set last  [expr {$slot_count - ($pin_count - $index)}]
    set best $first
    for {set slot $first} {$slot <= $last} {incr slot} {
      set at [lindex $slots $slot 0]
      if {abs($at - $target) < abs([lindex $slots $best 0] - $target)} {
        set best $slot
      }
      if {$at > $target} {
        break
      }
    }
    lassign [lindex $slots $best] at layer
    switch $side {
      west  { set location [list $die_x0 $at] }
      east  { set location [list $die_x1 $at] }
      south { set location [list $at $die_y0] }
    }
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 921 "No port $name for the $side edge."
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set previous $best
    incr index
  }
  utl::info FLW 922 "$side edge: $pin_count pins on $slot_count slots."
}

# ----------------------------------------------------------------------------
# Levels of the macros
# ----------------------------------------------------------------------------

lassign [bie::core_box] core_x0 core_y0 core_x1 core_y1
set macros  [bie::macros]
set centres {}
dict for {index inst} $macros {
  set box [$inst getBBox]
  lappend centres [list $index [bie::um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                          [bie::um [$box yMin]] [bie::um [$box yMax]]]
}
set centres [lsort -real -index 1 $centres]

# Each macro owns the band between the midpoints to its neighbours.
set stack_low  [lindex $centres 0 2]
set stack_high [lindex $centres end 3]
set band {}
set count [llength $centres]
for {set level 0} {$level < $count} {incr level} {
  set index [lindex $centres $level 0]
  set centre [lindex $centres $level 1]
  set low  [expr {$level == 0 ? $stack_low \
                  : ($centre + [lindex $centres [expr {$level - 1}] 1]) / 2.0}]
  set high [expr {$level == $count - 1 ? $stack_high \
                  : ($centre + [lindex $centres [expr {$level + 1}] 1]) / 2.0}]
  dict set band $index [list $low $high]
}

proc bie::word_groups {centres buses check_buses} {
  set groups {}
  foreach entry $centres {
    set index [lindex $entry 0]
    if {$index == 8} {
      set names [bie::interleave $check_buses 512 575]
    } else {
      set names [bie::interleave $buses [expr {64 * $index}] [expr {64 * $index + 63}]]
    }
    lappend groups $index $names
  }
  return $groups
}

set west_layers {M4 0.012 0.048 M6 0.016 0.064}
set east_layers $west_layers

# ----------------------------------------------------------------------------
# West edge: intake, lookup and hit return
# ----------------------------------------------------------------------------

set intake_control [concat vic_valid vic_ready [bie::bits vic_addr 0 39] [bie::bits vic_cv 0 63]]
set lookup_control [concat lkp_valid [bie::bits lkp_addr 0 39] [bie::bits lkp_core 0 5] \
                      lkp_ready lkp_ans_valid [bie::bits lkp_ans 0 1] hit_valid]

# Intake and lookup control share the band of macro 8, the middle level.
set groups {}
foreach {index names} [bie::word_groups $centres {vic_line hit_data} {vic_line}] {
  if {$index == 8} {
    lassign [dict get $band $index] low high
    lappend groups [list $low [expr {$low + 10.0}]] $intake_control
    lappend groups [list [expr {$low + 10.0}] $high] [concat $names $lookup_control]
  } else {
    lappend groups [dict get $band $index] $names
  }
}
bie::place_edge west $west_layers $core_y0 $core_y1 $groups

# ----------------------------------------------------------------------------
# East edge: snoops, responses and memory write
# ----------------------------------------------------------------------------

proc bie::channel_control {number} {
  return [concat snp${number}_valid [bie::bits snp${number}_addr 0 39] \
            [bie::bits snp${number}_core 0 5] [bie::bits snp${number}_entry 0 5] \
            snp${number}_credit rsp${number}_valid [bie::bits rsp${number}_entry 0 5] \
            [bie::bits rsp${number}_core 0 5] [bie::bits rsp${number}_kind 0 1] \
            rsp${number}_credit]
}
set write_control [concat mw_valid mw_ready [bie::bits mw_addr 0 39]]

# Both channels' control pins flank the check bits at the middle level, so
# that the snoop issuer and collector, which serve both, need not span the edge.
set groups {}
foreach {index names} [bie::word_groups $centres {rsp0_data rsp1_data mw_data} \
                         {rsp0_data rsp1_data}] {
  if {$index == 8} {
    lassign [dict get $band $index] low high
    lappend groups [list $low [expr {$low + 8.0}]] [bie::channel_control 0]
    lappend groups [list [expr {$low + 8.0}] [expr {$high - 8.0}]] [concat $names $write_control]
    lappend groups [list [expr {$high - 8.0}] $high] [bie::channel_control 1]
  } else {
    lappend groups [dict get $band $index] $names
  }
}
bie::place_edge east $east_layers $core_y0 $core_y1 $groups

# ----------------------------------------------------------------------------
# South edge: clocks, resets, register port and scan
# ----------------------------------------------------------------------------

# The clock enters at the middle of the edge, the register port east of it.
lassign [bie::die_box] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set south_layers {M5 0.012 0.048 M7 0.016 0.064}

set scan_side     [concat [bie::bits scan_in 0 15] scan_en]
set register_side [concat rst_n reg_clk reg_rst_n reg_req reg_wr reg_ack \
                     [bie::bits reg_addr 0 7] [bie::bits reg_wdata 0 31] \
                     [bie::bits reg_rdata 0 31] [bie::bits scan_out 0 15]]

set groups [list [list [expr {$middle - 30.0}] [expr {$middle - 1.0}]] $scan_side \
                 [list $middle $middle] clk \
                 [list [expr {$middle + 1.0}] [expr {$middle + 40.0}]] $register_side]
bie::place_edge south $south_layers $core_x0 $core_x1 $groups
