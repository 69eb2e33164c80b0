# ============================================================================
# synth_timing.tcl    Zero-wire setup at SS on the synthesized netlist
# ============================================================================

# Libraries and netlist
suppress_msg 1212
foreach lib [lsort [glob $::env(BIE_LIB_DIR)/*.lib]] {
  read_liberty $lib
}
read_liberty $::env(BIE_MACRO_LIB)
read_verilog $::env(BIE_NETLIST)
link_design nsanje_bie

# Constraints, ideal clocks and no parasitics
read_sdc $::env(BIE_SDC)

# Summary. The worst slack comes first, because it brings the timing up to
# date for the endpoint count.
set out $::env(BIE_OUT)
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set summary [open $out/summary.rpt w]
puts $summary [format "worst setup slack    %.1f ps" [expr {$worst * 1e12}]]
puts $summary [format "total negative slack %.1f ps" [expr {$total * 1e12}]]
puts $summary [format "violating endpoints  %d of %d" [sta::endpoint_violation_count max] [sta::endpoint_count]]
puts $summary [format "cells                %d" [llength [get_cells *]]]
close $summary

# The worst path to each endpoint: every failing one, and at least a hundred
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack -fields {input_pin fanout cap slew} -digits 1 > $out/paths_ss.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pin fanout cap slew} -digits 1 >> $out/paths_ss.rpt
