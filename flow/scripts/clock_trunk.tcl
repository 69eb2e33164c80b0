# ============================================================================
# clock_trunk.tcl    Clock input buffer, trunk and gate classes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc bie_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc bie_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc bie_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ----------------------------------------------------------------------------
# Gate classes
# ----------------------------------------------------------------------------

# Every gate becomes an ICGx8DC, strong enough to drive the first level of
# its tree or, where its registers fit in the direct span, the registers
# themselves. A gate whose registers spread over more than the global span
# has the deepest tree and is fed from a root of its own.
set global_span [bie::dbu $::env(BIE_GLOBAL_SPAN)]
set direct_span [bie::dbu $::env(BIE_DIRECT_SPAN)]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]

set port   [$block findBTerm clk]
set source [$port getNet]
set spread_pins   {}
set gate_pins     {}
set register_pins {}
set gated_nets    {}
set direct 0
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend register_pins $iterm
    continue
  }
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lassign [bie_location $load] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > $global_span} {
    lappend spread_pins $iterm
    lappend gated_nets [$gated getName]
  } elseif {$span <= $direct_span && [llength $xs] <= $::env(BIE_DIRECT_SINKS)} {
    lappend gate_pins $iterm
    incr direct
  } else {
    lappend gate_pins $iterm
    lappend gated_nets [$gated getName]
  }
}
utl::info FLW 936 "Clock gates: [llength $spread_pins] spread wide, [llength $gate_pins] local, of which $direct drive their registers."

# ----------------------------------------------------------------------------
# Input buffer and trunk
# ----------------------------------------------------------------------------

# The input buffer sits at the clk pin so that the port's driver sees one
# buffer input and not the trunk wire.
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set pin_box [$port getBBox]
set core    [$block getCoreArea]

set input_buffer [odb::dbInst_create $block $buffer_master clkbuf_input]
set trunk        [bie_clock_net clknet_trunk]
[$input_buffer findITerm A] connect $source
[$input_buffer findITerm Y] connect $trunk
bie_place $input_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]

# Trunk roots at the centroid of their loads
proc bie_root {name pins trunk} {
  set sx 0.0
  set sy 0.0
  foreach iterm $pins {
    lassign [bie_location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_$name]
  set net    [bie_clock_net clknet_$name]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  bie_place $buffer [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
  return $net
}

set roots [list [bie_root spread_gates $spread_pins $trunk] [bie_root gates $gate_pins $trunk] \
             [bie_root registers $register_pins $trunk]]

# ----------------------------------------------------------------------------
# Nets for the builder
# ----------------------------------------------------------------------------

# The builder gets the root nets and the gated nets that need a tree, and
# a gated net left out keeps its gate as the only driver. The builder splits
# the list at blanks and looks each name up as the database spells it,
# escapes included, so the list is joined and not quoted.
set names {}
foreach net $roots {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $names $gated_nets]]}"
utl::info FLW 937 "Clock nets for the builder: [expr {[llength $gated_nets] + 3}]"
