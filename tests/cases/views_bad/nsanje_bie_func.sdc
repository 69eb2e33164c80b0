# ============================================================================
# nsanje_bie_func.sdc    Constraints naming a port that does not exist
# ============================================================================

current_design nsanje_bie
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {a[0] a[1] b}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max [get_ports {y}]
