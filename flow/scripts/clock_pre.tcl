# ============================================================================
# clock_pre.tcl    Clock wire model, macro pins and trunk before the tree
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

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
# Trunk
# ----------------------------------------------------------------------------

if {$::env(BIE_CLOCK_TREE) eq "designed"} {
  source $::env(BIE_ROOT)/flow/scripts/clock_trunk.tcl
}
