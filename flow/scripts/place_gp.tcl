# ============================================================================
# place_gp.tcl    Scan chains on the global placement
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/scan.tcl

# Chains follow the global placement, so legalization and repair see their
# wires. The lock-up latch needs its supplies like any added cell.
if {$::env(BIE_SCAN_STITCH)} {
  bie_stitch_chains $::env(BIE_SCAN_CHAINS)
  bie_buffer_scan_ports $::env(BIE_SCAN_CHAINS)
}

global_connect
