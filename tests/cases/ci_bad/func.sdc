# ============================================================================
# func.sdc    Mission-mode constraints with two faults
# ============================================================================

source constraints/func.sdc

# A port that does not exist
set_input_delay -clock clk 100 [get_ports vic_valid_missing]

# An output left without a budget
unset_output_delay -clock clk [get_ports vic_ready]
