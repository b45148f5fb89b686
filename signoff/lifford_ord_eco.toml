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

# ------------------------------------------------------------------------------
# Faults of the release 1.1 change
# ------------------------------------------------------------------------------

# The pointer's priority is reversed in the patched copy of the sources, and
# the err_first run of the bench must fail on it.
[[fault]]
name  = "err_first_priority"
build = "make eco-src && patch -p1 -d build/eco/src < tests/cases/err_first_priority.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Size of the change, from the estimates of the change plan
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1600

[[goal]]
figure = "cells_removed"
max    = 1300

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600
