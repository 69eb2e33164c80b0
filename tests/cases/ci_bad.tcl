# ============================================================================
# ci_bad.tcl    Faults put into a copy of a placed database
# ============================================================================

read_db $::env(BIE_ODB)
set block [ord::get_db_block]

# Macro 3 onto macro 1
set first [$block findInst {u_vbuf.g_macro\[1\].u_sram.u_macro}]
set third [$block findInst {u_vbuf.g_macro\[3\].u_sram.u_macro}]
set box [$first getBBox]
$third setPlacementStatus PLACED
$third setLocation [$box xMin] [expr {[$box yMin] + 1000}]

# A tap cell without its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BIE_BAD_ODB)
