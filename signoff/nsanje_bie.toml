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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at floorplan and the chains are stitched in the layout"
