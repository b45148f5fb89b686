# ==============================================================================
# lifford_ord.toml   Sign-off configuration of lifford_ord
# ==============================================================================

include  = ["signoff/lifford_ord.limits.toml", "signoff/lifford_ord.shared.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Error events from fclk to the registers
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_error_handshake.held[*]_reg"]
to     = ["u_regs.err_status[*]_reg"]
reason = "error word held on fclk from the request toggle until its acknowledge returns, and read on cclk only while the synchronised request differs from the acknowledge"
