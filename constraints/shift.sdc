# ============================================================================
# shift.sdc    Scan shift constraints, both clocks at 100 MHz
# ============================================================================

# Times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts every chain from one clock, so clk and reg_clk are timed
# together here and a chain may pass from one domain to the other.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable high: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The scan flop's Liberty has an unconditioned setup and hold check on D
# beside the ones under !SE, so case analysis leaves D timed. With SE high
# every scan flop loads SI and no D pin can capture, so hold to D is not
# checked in shift. Setup to D stays, which keeps every path between the
# clocks bounded. The reg_clk paths into the clk synchronizers and the
# counter handshake are among these, and func bounds them as asynchronous
# crossings. check_shift_exceptions.py shows that each flop matched takes
# SE from scan_en through buffers and an even number of inverters. Only
# register-launched paths are cut, so every input port keeps its hold check.
set_false_path -hold -from [all_registers] \
               -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] \
                             -filter "lib_pin_name == D"]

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
# West and east edges on clk
# ----------------------------------------------------------------------------

# The functional ports keep their mission budgets, far inside the period.
set west_inputs  [get_ports {vic_valid vic_addr* vic_cv* vic_line*
                             lkp_valid lkp_addr* lkp_core*}]
set west_outputs [get_ports {vic_ready lkp_ready lkp_ans_valid lkp_ans*
                             hit_valid hit_data*}]
set east_inputs  [get_ports {snp0_credit snp1_credit
                             rsp0_valid rsp0_entry* rsp0_core* rsp0_kind* rsp0_data*
                             rsp1_valid rsp1_entry* rsp1_core* rsp1_kind* rsp1_data*
                             mw_ready}]

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 400 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 450 $west_outputs
set_output_delay {*}$core_edge -min 0   $west_outputs
set_input_delay  {*}$core_edge -max 500 $east_inputs
set_input_delay  {*}$core_edge -min 0   $east_inputs
set_output_delay {*}$core_edge -max 550 $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# ----------------------------------------------------------------------------
# South edge, core reset and scan ports
# ----------------------------------------------------------------------------

set south_inputs [get_ports {rst_n scan_en scan_in*}]

set_input_delay  {*}$core_edge -max 500 $south_inputs
set_input_delay  {*}$core_edge -min 0   $south_inputs

# Scan outputs by launching clock
set reg_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set reg_flops [get_full_name $cell] 1
}
set core_scan_outputs {}
set reg_scan_outputs  {}
foreach port [get_ports scan_out*] {
  set on_reg_clk 0
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    if {[dict exists $reg_flops [get_full_name $cell]]} {
      set on_reg_clk 1
    }
  }
  if {$on_reg_clk} {
    lappend reg_scan_outputs $port
  } else {
    lappend core_scan_outputs $port
  }
}

set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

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

# The chain through the register-port flops ends on a reg_clk flop, so its
# scan_out is timed from reg_clk. The tester shifts both clocks from one
# edge, and against clk, whose tree is about 340 ps later at SS, the output
# would miss hold by the difference.
if {[llength $reg_scan_outputs]} {
  set_output_delay {*}$reg_edge -max 500 $reg_scan_outputs
  set_output_delay {*}$reg_edge -min 0   $reg_scan_outputs
}

