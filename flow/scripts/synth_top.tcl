# ============================================================================
# synth_top.tcl    The stock synthesis, then element names for register arrays
# ============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl
source $::env(BIE_ROOT)/flow/scripts/synth_names.tcl

set shapes [bie_array_shapes]
set names  [bie_array_register_names $shapes $::env(RESULTS_DIR)/synth_names.txt]
puts "Register arrays: [dict size $shapes], flip-flops to take element names: [dict size $names]"
if {[dict size $names] == 0} {
  error "synth_names: no flip-flop of the [dict size $shapes] register arrays was found"
}
bie_write_named_netlist $names $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/1_2_yosys_named.v
