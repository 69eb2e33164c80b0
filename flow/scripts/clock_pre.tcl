# ============================================================================
# clock_pre.tcl    Clock wire model, macro pins and trunk before the tree
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# ----------------------------------------------------------------------------
# Element names of the array flip-flops
# ----------------------------------------------------------------------------

# Synthesis lists the flip-flops of unpacked register arrays with their
# element names (synth_names.tcl); they take them here, after placement.
set renamed 0
set names_file [open $::env(RESULTS_DIR)/synth_names.txt r]
while {[gets $names_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] old new
  set escape {[ \\[ ] \\]}
  set inst [[ord::get_db_block] findInst [string map $escape $old]]
  if {$inst eq "NULL"} {
    utl::error FLW 956 "Array flip-flop $old of synth_names.txt is not in the database."
  }
  $inst rename [string map $escape $new]
  incr renamed
}
close $names_file
if {$renamed == 0} {
  utl::error FLW 957 "No array flip-flop renamed from synth_names.txt."
}
utl::info FLW 958 "Array flip-flops given their element names: $renamed"

# Trunk and branches are routed on M5 and above, so the builder estimates
# clock wires with M5's resistance instead of the platform's average.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder would give the 18 macro clock pins a tree of their own and
# clock them ahead of the flops. They leave the clock net here and join the
# nearest leaf of the register tree once it is built.
set ::bie_macro_clock_pins {}
dict for {index inst} [bie::macros] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::bie_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "Macro clock pins held out of the tree: [llength $::bie_macro_clock_pins]"

# ----------------------------------------------------------------------------
# Clock gates across the macro columns
# ----------------------------------------------------------------------------

# The builder moves each gate to the middle of its registers. A gate with
# registers on both sides of a macro column then sits at the column, and its
# branch nets cross the macros on M5 to M7 beside the buses. At global route
# they detoured to four times their length, and the intake slot registers
# came up to 280 ps after the mean (run full3). Such a gate gets a copy for
# each side, on the same clock, enable and test enable.
#
# Sides are split at the column centres alone. Registers above or below a
# column once joined the side of their nearest register, which left the gate
# of snoop row 28 with registers on both sides of the east column, and its
# first branch net took 62.8 ps of wire at global route (run ck5).
set block [ord::get_db_block]
set gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

set split  0
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sides [dict create]
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    dict lappend sides [bie::column_side $x] [list $load $x $y]
  }
  if {[dict size $sides] < 2} {
    continue
  }

  # The largest side stays on the gate
  set largest ""
  dict for {side loads} $sides {
    if {$largest eq "" || [llength $loads] > [llength [dict get $sides $largest]]} {
      set largest $side
    }
  }
  dict for {side loads} $sides {
    if {$side eq $largest} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
    set net  [odb::dbNet_create $block "[$gated getName]_$side"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    $copy setLocation [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split
}
utl::info FLW 939 "Clock gates with registers across a macro column: $split, copies added: $copies"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

if {$::env(BIE_CLOCK_TREE) eq "designed"} {
  lassign [bie::column_centres] west east
  source $::env(BIE_ROOT)/flow/scripts/clock_trunk.tcl
}
