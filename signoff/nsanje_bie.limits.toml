# ==============================================================================
# nsanje_bie.limits.toml    Specification limits of the Nsanje-BIE block
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling on the synthesised size: twice the planned 50,000 cells, because
# synthesis settings alone move the count by half.
cells = 100000

# ------------------------------------------------------------------------------
# Power integrity
# ------------------------------------------------------------------------------

# The specification holds static drop to 3% of the supply at 1.25 times the
# power-virus power. Static drop is linear in current, so the bar at the
# virus power itself is 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# The power-virus run of the bench gives the activity for power and drop.
# Each SRAM macro counts as 4 mW at one read and one write per cycle, which
# the virus does on every macro in every cycle. The macro's Liberty already
# gives it 5.5 mW under the virus, more than that estimate. macro_mw would be
# added to the Liberty's figure and must be above zero, so it is not set.
[power]
workload                       = "test=virus"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals on M1 to M7, M8 and M9 carry power only.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 1.0 GHz at SS 0.63 V 100 C, in functional and memory BIST modes
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

# Register port clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West edge, LLC pipeline (adjacent): intake, lookup and hit return
[[timing.port]]
name      = ["vic_*", "lkp_*", "hit_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# East edge, mesh stop (across the slice): snoop, response and memory write
[[timing.port]]
name      = ["snp*", "rsp*", "mw_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

# South edge, register port on reg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Every other port in every mode (clocks, resets, scan and test control)
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained intake, one victim every two cycles: the workload run prints
# "FIGURE victims_per_kcycle N", victims accepted per 1,000 cycles in steady state.
[[goal]]
figure = "bench_victims_per_kcycle"
min    = 500

# Uncontended latency: the latency run alone prints "FIGURE lookup_answer_cycles N"
# and "FIGURE hit_data_cycles N", the worst case seen, counted from the cycle in
# which the request is accepted.
[[goal]]
figure = "bench_lookup_answer_cycles"
max    = 3

[[goal]]
figure = "bench_hit_data_cycles"
max    = 6

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Frozen with the RTL: the die of 137.808 um by 207.360 um (28,577 um2) that
# 52% utilization and the 1.5 aspect ratio gave at the first routed run.
[[goal]]
figure = "die_area_um2"
min    = 28000
max    = 28600

[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.45
max    = 1.55
