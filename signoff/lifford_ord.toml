# ==============================================================================
# lifford_ord.toml   Sign-off configuration of lifford_ord
# ==============================================================================

include = "signoff/lifford_ord.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lifford_ord_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lifford_ord_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
