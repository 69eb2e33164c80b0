# ============================================================================
# route_pre.tcl    Routing layers and capacity for signals and clock
# ============================================================================

# Clock branches above the leaves route on M5 to M7 only. Leaf nets reach
# their flops on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform holds back a quarter of every layer. With that, M6 over the
# east column overflowed at the first global route (384 of 555 overflows,
# run congestion_grt1), so the upper layers, which cross the macros and
# carry no cell pins, keep a tenth only. M2 and M3 keep more for pin access:
# with a quarter, M3 was full in a third of the core and the detailed route
# left 16,132 violations after two passes, most of them on M2 and M3 (gds1).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10

# Over the macros M6 is the only horizontal layer, and the buses between the
# east half and the channel cross the east column there. With a tenth held
# back, 478 of the 600 overflows left after 30 rounds were on M6 over the
# columns (run hb1), so M6 keeps nothing back.
set_global_routing_layer_adjustment M6 0.0

# The router disables a clock net's double-spacing rule one net at a time when
# overflow is left, and starts another 30 congestion iterations after each: after
# the tree it spent 80 minutes on three of them (run grt_tree). The rule is
# taken off every clock net here, so that one set of iterations decides.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 950 "Double-spacing rule taken off $ndr_nets clock nets."

# The stage's later incremental routes run without -allow_congestion, so with
# overflow left the stage stopped there (GRT-0116, run full1) after the full
# route had gone on. They take the option here too.
if {[info commands bie_global_route_stock] eq ""} {
  rename global_route bie_global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    bie_global_route_stock {*}$args
  }
}

