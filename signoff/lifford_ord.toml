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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Port budgets outside the functional mode
# ------------------------------------------------------------------------------

# In shift the functional ports keep their mission budgets, so that no path
# from or to them is unconstrained; the scan ports have the east budgets.
[[timing.port]]
name      = "w_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
