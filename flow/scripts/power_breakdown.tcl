# ============================================================================
# power_breakdown.tcl    Instance power of one simulated run, with clock nets
# ============================================================================

foreach library $::env(BIE_LIBS) {
  read_liberty $library
}
read_db $::env(BIE_ODB)

set ::clock_tree_built 1
read_sdc $::env(BIE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BIE_SPEF)
read_saif -scope $::env(BIE_SCOPE) $::env(BIE_SAIF)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set out $::env(BIE_OUT)
report_activity_annotation > $out.annotation.rpt
report_power -digits 6 > $out.power.rpt
report_power -instances [get_cells *] -digits 7 > $out.instances.rpt

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# One line per connected signal pin: instance, master, pin, direction, net
set connections [open $out.connections.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $connections [join [list [$inst getName] [[$inst getMaster] getName] [$mterm getName] \
                               [$mterm getIoType] [$net getName]] "\t"]
  }
}
close $connections
puts "Instance power of $::env(BIE_SAIF) written to $out.instances.rpt"
