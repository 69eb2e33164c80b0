# ============================================================================
# clock.tcl    Macro clock pins, constraints and repair on the tree
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated tree below a root net: nets that a clock buffer
# drives and that reach a flop's clock pin.
proc bie_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^SDF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops > 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc bie_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {}
}

set block [ord::get_db_block]
set hung 0
foreach entry $::bie_macro_clock_pins {
  lassign $entry inst_name pin root_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y

  set best ""
  set best_distance 1e30
  foreach leaf [bie_leaf_nets [$block findNet $root_name]] {
    set location [bie_driver_location $leaf]
    if {[llength $location] == 0} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No leaf of $root_name found for $inst_name/$pin."
  }
  $iterm connect $best
  incr hung
  utl::info FLW 942 [format "%s/%s on leaf %s, %.1f um from its driver" \
    $inst_name $pin [$best getName] [bie::um $best_distance]]
}
utl::info FLW 943 "Macro clock pins hung on the register tree: $hung"

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the committed constraints are read again
# before repair. The flow keeps scan_en free, as at floorplan.
set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock-gate enables lose the gated branch's delay once the tree is
# built, and no sizing recovers that, so setup repair is bounded here and the
# remaining misses are left to the RTL. A run without hold repair measures
# the tree alone (BIE_HOLD_REPAIR = 0).
repair_timing -setup -repair_tns 5 -max_iterations 100 -verbose
if {$::env(BIE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
