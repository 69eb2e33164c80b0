# ============================================================================
# func.sdc    Mission-mode constraints, core clock at 1 GHz
# ============================================================================

# Times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable low in mission mode; shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so its arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set east_outputs [get_ports {snp0_valid snp0_addr* snp0_core* snp0_entry*
                             snp1_valid snp1_addr* snp1_core* snp1_entry*
                             rsp0_credit rsp1_credit
                             mw_valid mw_addr* mw_data*}]
set_load 4 [all_outputs]
set_load 8 $east_outputs

# ----------------------------------------------------------------------------
# West edge, LLC pipeline on clk
# ----------------------------------------------------------------------------

set west_inputs  [get_ports {vic_valid vic_addr* vic_cv* vic_line*
                             lkp_valid lkp_addr* lkp_core*}]
set west_outputs [get_ports {vic_ready lkp_ready lkp_ans_valid lkp_ans*
                             hit_valid hit_data*}]

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 400 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 450 $west_outputs
set_output_delay {*}$core_edge -min 0   $west_outputs

# ----------------------------------------------------------------------------
# East edge, mesh stop on clk
# ----------------------------------------------------------------------------

set east_inputs [get_ports {snp0_credit snp1_credit
                            rsp0_valid rsp0_entry* rsp0_core* rsp0_kind* rsp0_data*
                            rsp1_valid rsp1_entry* rsp1_core* rsp1_kind* rsp1_data*
                            mw_ready}]

set_input_delay  {*}$core_edge -max 500 $east_inputs
set_input_delay  {*}$core_edge -min 0   $east_inputs
set_output_delay {*}$core_edge -max 550 $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# ----------------------------------------------------------------------------
# South edge, core reset and scan ports on clk
# ----------------------------------------------------------------------------

# The slice releases rst_n on clk for the LLC pipeline and the mesh stop alike.
set south_inputs  [get_ports {rst_n scan_en scan_in*}]
set south_outputs [get_ports scan_out*]

set_input_delay  {*}$core_edge -max 500 $south_inputs
set_input_delay  {*}$core_edge -min 0   $south_inputs
set_output_delay {*}$core_edge -max 500 $south_outputs
set_output_delay {*}$core_edge -min 0   $south_outputs

# ----------------------------------------------------------------------------
# South edge, register port on reg_clk
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_wr reg_addr* reg_wdata* reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set reg_edge [at_mean_arrival reg_clk]
set_input_delay  {*}$reg_edge -max 4000 $reg_inputs
set_input_delay  {*}$reg_edge -min 0    $reg_inputs
set_output_delay {*}$reg_edge -max 4000 $reg_outputs
set_output_delay {*}$reg_edge -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Enables cross through two-flop synchronizers
# and the BIST and counter transfers are handshakes with held data, so each
# crossing keeps a bound of one core cycle on its wire and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
