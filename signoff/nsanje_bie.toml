# ==============================================================================
# nsanje_bie.toml    Sign-off configuration of the Nsanje-BIE block
# ==============================================================================

include = "signoff/nsanje_bie.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/nsanje_bie/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/nsanje_bie/base/6_final.odb"
gds   = "build/flow/results/asap7/nsanje_bie/base/6_final.gds"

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
