# ==============================================================================
# lifford_ord_eco.toml   Sign-off configuration of the release 1.1 ECO
# ==============================================================================

include  = ["signoff/lifford_ord.limits.toml", "signoff/lifford_ord.shared.toml"]
design   = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
odb   = "build/eco/flow/final.odb"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------------------
# Error events from fclk to the registers
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_error_handshake.held[*]_reg"]
to     = ["u_regs.fclk_taken[*]_reg"]
reason = "error word held on fclk from the request toggle until its acknowledge returns, and taken into one cclk flop a bit only while the synchronised request differs from the acknowledge; ERR_STATUS and the first error pointer read only those flops"

# ------------------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = []
reason = "to be filled from the check's own report"
