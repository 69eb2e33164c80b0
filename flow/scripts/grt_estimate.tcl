# ============================================================================
# grt_estimate.tcl    Global-route estimate of a placed database
# ============================================================================

# The flow's layers, clock-rule removal and route arguments with the layer
# adjustments of BIE_ADJUST, without the stage's pin access, which takes a
# quarter of an hour.
read_db $::env(BIE_ODB)
set_routing_layers -signal M2-M7
set_routing_layers -clock  M5-M7
foreach {layer value} $::env(BIE_ADJUST) {
  set_global_routing_layer_adjustment $layer $value
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_report_file $::env(BIE_OUTDIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
write_guides $::env(BIE_OUTDIR)/route.guide
write_db $::env(BIE_OUTDIR)/grt.odb
