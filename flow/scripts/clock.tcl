# ============================================================================
# clock.tcl    Root buffers, macro pins, balance and repair on the tree
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# ----------------------------------------------------------------------------
# Builder root buffers
# ----------------------------------------------------------------------------

# The builder puts a root buffer of its own behind each net that it is
# given. Behind a trunk root or a clock gate that is a second driver in
# series, so its loads go back to the net ahead of it and it is removed.
# The stock tree has no trunk and keeps them.
set block    [ord::get_db_block]
set designed [expr {$::env(BIE_CLOCK_TREE) eq "designed"}]
set merged   0
if {$designed} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^clkbuf_(spread_gates|gates|registers)_(west|channel|east)$} $name]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set second [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$second getName]]} {
      continue
    }
    set second_net [[$second findITerm Y] getNet]
    foreach iterm [$second_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $second
    odb::dbNet_destroy $second_net
    incr merged
  }
}
utl::info FLW 938 "Builder root buffers merged into their drivers: $merged"

# ----------------------------------------------------------------------------
# Leaf buffers at their registers
# ----------------------------------------------------------------------------

# The builder leaves some buffers that drive registers directly at an upper
# branch point, up to 93 um from the registers (run m2), and those leaf nets
# gave the worst clock-pin slew (342 ps at TT). Such a buffer is moved to the
# mean location of its loads, so that the long wire is on its input, driven
# by the buffer above. The balance below sees the new latencies.
set leaf_limit [bie::dbu $::env(BIE_LEAF_DISTANCE)]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clkload)} [$inst getName]]} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sx 0
  set sy 0
  set loads 0
  set flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr loads
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || $flops != $loads} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round($sx / $loads) - [$box getDX] / 2}]
  set y [expr {round($sy / $loads) - [$box getDY] / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $leaf_limit} {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 955 "Leaf buffers moved to their registers: $moved"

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

# Each macro gets a buffer of its own at the leaf level: it copies the
# nearest leaf buffer, takes that buffer's input net and sits at the macro's
# clock pins, so that the macro is clocked at the leaves' latency and not
# after a leaf net's full load and a long wire (about 70 ps late when the
# pins hung on the leaf net itself, run cts_tree).
proc bie_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set hung 0
set pins_by_macro [dict create]
foreach entry $::bie_macro_clock_pins {
  lassign $entry inst_name pin root_name
  dict lappend pins_by_macro $inst_name [list $pin $root_name]
}
set index 0
dict for {inst_name pins} $pins_by_macro {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  # Mean location of the macro's clock pins
  set sx 0
  set sy 0
  foreach p $pins {
    lassign [[$inst findITerm [lindex $p 0]] getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {$sx / [llength $pins]}]
  set y [expr {$sy / [llength $pins]}]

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
    utl::error FLW 941 "No leaf of $root_name found for $inst_name."
  }
  set leaf_driver [bie_net_driver $best]
  set leaf_buffer [$leaf_driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    utl::error FLW 944 "Leaf buffer [$leaf_buffer getName] has no input net."
  }

  # Each clock pin gets a buffer of its own. One buffer for both pins drove
  # 50.4 fF through 112 ps, so the macros were the latest sinks and their
  # write-data inputs missed hold by 110 ps at FF (run gds1).
  set groups [lmap p $pins {list $p}]
  foreach group $groups {
    set suffix "_[lindex $group 0 0]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index$suffix"]
    set net    [odb::dbNet_create $block "clknet_macro_$index$suffix"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sx 0
    set sy 0
    foreach p $group {
      set iterm [$inst findITerm [lindex $p 0]]
      $iterm connect $net
      lassign [$iterm getAvgXY] found pin_x pin_y
      set sx [expr {$sx + $pin_x}]
      set sy [expr {$sy + $pin_y}]
      incr hung
    }
    # West of the macro's pin edge; detailed placement legalises it.
    set width [[$leaf_buffer getMaster] getWidth]
    $buffer setLocation [expr {round($sx / [llength $group]) - $width - [bie::dbu 1.0]}] \
      [expr {round($sy / [llength $group])}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 942 [format "%s: %d buffers of %s on %s, the input of leaf buffer %s %.1f um away" \
    $inst_name [llength $groups] [[$leaf_buffer getMaster] getName] [$parent getName] \
    [$leaf_buffer getName] [bie::um $best_distance]]
  incr index
}
utl::info FLW 943 "Macro clock pins on leaf-level buffers of their own: $hung"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

if {$designed} {
  source $::env(BIE_ROOT)/flow/scripts/clock_balance.tcl
}

# ----------------------------------------------------------------------------
# Clock cells in LVT
# ----------------------------------------------------------------------------

# The clock cells are planned in LVT. A cell that drives a clock net in
# another flavour is swapped to its LVT twin, and every clock cell is kept
# out of the repairs below.
set swapped 0
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)\S*_ASAP7_75t_(SL|R|L)$} [$master getName] -> kind flavour]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set driven [$output getNet]
  if {[$driven getSigType] ne "CLOCK" && ![string match clknet_* [$driven getName]]} {
    continue
  }
  lappend clock_cells $inst
  if {$flavour ne "L"} {
    set twin [regsub {_(SL|R)$} [$master getName] {_L}]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} {
      utl::error FLW 945 "No LVT twin $twin for clock cell [$inst getName]."
    }
    $inst swapMaster $twin_master
    incr swapped
  }
}
utl::info FLW 946 "Clock cells: [llength $clock_cells], swapped to LVT: $swapped"

# ----------------------------------------------------------------------------
# Scan chains in clock-leaf order
# ----------------------------------------------------------------------------

if {$::env(BIE_SCAN_STITCH)} {
  source $::env(BIE_ROOT)/flow/scripts/scan.tcl
  bie_restitch_by_leaf
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the committed constraints are read again
# before repair. The flow keeps scan_en free, as at floorplan.
set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock-gate enables lose the gated branch's delay once the tree is
# built, and no sizing recovers that, so setup repair is bounded here and the
# remaining misses are left to the RTL. A run without hold repair measures
# the tree alone (BIE_HOLD_REPAIR = 0).
repair_timing -setup -repair_tns 5 -max_iterations 100 -verbose
# Hold repair with the stock tree had not converged after about 20,000 moves
# (run cts_r1), so its buffer share stays a setting. What it leaves is reported.
if {$::env(BIE_HOLD_REPAIR)} {
  set before [llength [[ord::get_db_block] getInsts]]

  # The data inputs' hold budget counts from the mean arrival, so every port
  # register needs 30 to 60 ps of delay at FF. Built from buffers that took
  # 10,614 cells at the edges and overflowed the route (run full7). The
  # platform bars the HB delay cells with the rest of its *xp* cells, and they
  # are freed for this repair alone.
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  if {[llength $hold_cells] == 0} {
    utl::error FLW 954 "No HB delay cell in the libraries."
  }
  unset_dont_use $hold_cells
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
                -max_buffer_percent $::env(BIE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    utl::warn FLW 947 "Hold repair stopped: $message"
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  utl::info FLW 948 "Hold repair added $added cells, [format %.1f [expr {100.0 * $added / $before}]]% of $before."
  set_dont_use $hold_cells
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# global_connect passes over dont-touch instances, which left the supply pins
# of every clock cell on no net (run gds1), so the flag is lifted around it.
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
