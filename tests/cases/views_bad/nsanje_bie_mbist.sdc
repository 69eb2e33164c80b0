# ============================================================================
# nsanje_bie_mbist.sdc    Memory BIST constraints of the three-port netlist
# ============================================================================

current_design nsanje_bie
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {a[0] a[1]}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max [get_ports {y}]
