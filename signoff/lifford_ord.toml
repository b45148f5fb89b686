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
to     = ["u_regs.fclk_taken[*]_reg"]
reason = "error word held on fclk from the request toggle until its acknowledge returns, and taken into one cclk flop a bit only while the synchronised request differs from the acknowledge"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The first error pointer's priority is reversed, and the err_first run of the
# bench must fail on it.
[[fault]]
name  = "err_first_priority"
patch = "tests/cases/err_first_priority.patch"
fails = "bench"
