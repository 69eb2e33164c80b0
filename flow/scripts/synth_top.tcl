# ============================================================================
# synth_top.tcl    The stock synthesis, then element names for register arrays
# ============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl
source $::env(BIE_ROOT)/flow/scripts/synth_names.tcl

set shapes  [bie_array_shapes]
set renamed [bie_name_array_registers $shapes $::env(REPORTS_DIR)/synth_names.txt]
puts "Register arrays: [dict size $shapes], flip-flops renamed to element names: $renamed"
if {$renamed == 0} {
  error "synth_names: no flip-flop of the [dict size $shapes] register arrays was renamed"
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
