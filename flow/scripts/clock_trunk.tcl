# ============================================================================
# clock_trunk.tcl    Clock input buffer, side trunks and gate classes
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

# Side of the macro columns, split at the column centres
proc bie_side {x west east} {
  if {$x < [lindex $west 0]} {
    return west
  }
  if {$x > [lindex $east 0]} {
    return east
  }
  return channel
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
set groups     [dict create]
set gated_nets {}
set spread 0
set local  0
set direct 0
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lassign [bie_location $iterm] x y
    dict lappend groups "registers [bie_side $x $west $east]" [list $iterm $x $y]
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

  # The builder moves the gate to the middle of its registers
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set side [bie_side $x $west $east]
  if {$span > $global_span} {
    dict lappend groups "spread_gates $side" [list $iterm $x $y]
    lappend gated_nets [$gated getName]
    incr spread
  } elseif {$span <= $direct_span && [llength $xs] <= $::env(BIE_DIRECT_SINKS)} {
    dict lappend groups "gates $side" [list $iterm $x $y]
    incr direct
  } else {
    dict lappend groups "gates $side" [list $iterm $x $y]
    lappend gated_nets [$gated getName]
    incr local
  }
}
utl::info FLW 936 "Clock gates: $spread spread wide, [expr {$local + $direct}] local, of which $direct drive their registers."

# ----------------------------------------------------------------------------
# Input buffer and trunks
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

# Roots at the middle of their loads
proc bie_root {name loads trunk} {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_$name]
  set net    [bie_clock_net clknet_$name]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  bie_place $buffer [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
  return $net
}

# Each side of the macro columns gets a trunk of its own: a buffer on the
# south edge, below the columns, under the middle of the side's loads. Its
# roots are fed from there, so that no branch above it crosses a column.
# Branches of one tree that crossed a column detoured at global route and
# came 80 to 100 ps late (run ck4).
set roots {}
foreach side {west channel east} {
  set side_loads {}
  foreach class {spread_gates gates registers} {
    if {[dict exists $groups "$class $side"]} {
      lappend side_loads {*}[dict get $groups "$class $side"]
    }
  }
  if {[llength $side_loads] == 0} {
    continue
  }
  set side_x 0.0
  foreach load $side_loads {
    set side_x [expr {$side_x + [lindex $load 1]}]
  }
  set side_buffer [odb::dbInst_create $block $buffer_master clkbuf_trunk_$side]
  set side_trunk  [bie_clock_net clknet_trunk_$side]
  [$side_buffer findITerm A] connect $trunk
  [$side_buffer findITerm Y] connect $side_trunk
  bie_place $side_buffer [expr {$side_x / [llength $side_loads]}] [$core yMin]
  foreach class {spread_gates gates registers} {
    if {[dict exists $groups "$class $side"]} {
      lappend roots [bie_root ${class}_$side [dict get $groups "$class $side"] $side_trunk]
    }
  }
}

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

# The register port's clock gets a tree of its own from its pin, so that the
# reg_clk port meets a buffer and not the register-port flops (run ck6).
lappend names [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $names $gated_nets]]}"
utl::info FLW 937 "Clock nets for the builder: [expr {[llength $gated_nets] + [llength $names]}]"
