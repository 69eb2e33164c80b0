# ==============================================================================
# nsanje_bie.toml    Sign-off configuration of the Nsanje-BIE block
# ==============================================================================

include = ["signoff/nsanje_bie.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml"]
design  = "design.json"

# The constraint audits of the routed block (92,000 instances) ran past their
# 60-minute time-out at the default patience of 3 (run gds1)
patience = 6

# The flow's run directory; make signoff builds "base"
[vars]
variant = "base"

[files]
# The synthesized netlist with the array flip-flops under their element names,
# as the tree stage names them in the database (flow/scripts/synth_names.tcl)
synth = "build/flow/results/asap7/nsanje_bie/$variant/1_2_yosys_named.v"
odb   = "build/flow/results/asap7/nsanje_bie/$variant/6_final.odb"
gds   = "build/flow/results/asap7/nsanje_bie/$variant/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the implementation
# ------------------------------------------------------------------------------

# Core reset and scan ports, on clk in every mode
[[timing.port]]
name      = ["rst_n", "scan_*"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# In scan shift the functional ports keep their mission budgets
[[timing.port]]
name      = ["vic_*", "lkp_*", "hit_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["snp*", "rsp*", "mw_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at floorplan and the chains are stitched in the layout"

# The chain that takes the register-port flops passes from clk to reg_clk
# through one transparent-low latch, so that shift holds at either edge.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latch where a scan chain passes from clk to reg_clk flops"

# Register port bits that no register uses: the upper half of every read
# value is zero but for the identifier's set bits, and writes take bits 1:0
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[17]", "reg_rdata[18]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "read-data bits that are zero in every register, the identifier 0x42490001 included"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits above the two that CTRL and BIST_CTRL take"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# BIST fail bits, held on the core side while the acknowledge is high
[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_fail"]
to     = ["u_regs.result_fail"]
reason = "taken on the register side only once u_bist_ack_sync shows the acknowledge"

# Counter value, held on the core side while the counter acknowledge is high
[[crossing]]
scheme = "qualified"
from   = ["u_regs.counter_data"]
to     = ["u_regs.reg_rdata"]
reason = "taken on the register side only once u_counter_ack_sync shows the acknowledge"

# Counter select and clear, held on the register side while the request is high
[[crossing]]
scheme = "qualified"
from   = ["u_regs.counter_select", "u_regs.counter_write"]
to     = ["u_regs.core_select", "u_regs.core_clear"]
reason = "taken on the core side only once u_counter_request_sync shows the request"

# Requests, acknowledges, enables and the core-up level
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.bist_request_reg", "u_regs.control", "u_regs.counter_ack",
          "u_regs.counter_request", "u_mbist.bist_acknowledge", "u_core_reset_sync.stage[1]"]
reason = "four-phase request and acknowledge pairs, quasi-static enables and the core reset state, each into a two-flop synchronizer"

# The chain that takes the register-port flops ends on one of them, and its
# scan_out is timed on clk. The port is read only in shift, where the tester
# runs both clocks at one period; in func and mbist its value is unused.
[[crossing]]
scheme = "other"
from   = ["u_regs.*"]
to     = ["scan_out"]
modes  = ["func", "mbist"]
reason = "the end of the chain through the register-port flops, read only in shift; unused in func and mbist"


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A cell stuck at 1 in one register file must fail the March C- run, so that
# a passing BIST_RESULT says the macros were tested.
[[fault]]
name  = "bist_stuck_bit"
patch = "tests/cases/bist_stuck_bit.patch"
fails = "bench:run/test=regs_bist"
