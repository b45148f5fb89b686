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

# The start is release 1.0's final database. The check reports the twelve new
# flops as clock-tree sinks and the gates of the old fan-in cones of the
# changed registers as removed placement; they are listed below, the gates as
# eco_netlist.tcl names them in cells_removed.txt (run 020). Fillers are not
# counted by the check.
[frozen]
start  = "build/flow/final.odb"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs.fclk_taken[0]_reg", "u_regs.fclk_taken[1]_reg", "u_regs.fclk_taken[2]_reg",
          "u_regs.fclk_taken[3]_reg", "u_regs.fclk_taken[4]_reg", "u_regs.fclk_taken[5]_reg",
          "u_regs.fclk_taken[6]_reg", "u_regs.first_held_reg", "u_regs.first_index[0]_reg",
          "u_regs.first_index[1]_reg", "u_regs.first_index[2]_reg", "u_regs.first_index[3]_reg",
          "_53427_", "_53423_", "_53419_", "_53415_", "_53411_", "_53407_", "_53403_",
          "hold9642", "hold9668", "_58414_", "_58405_", "_58396_", "_69828_",
          "_71491_", "_53424_", "_53426_", "_53420_", "_53422_", "_53416_", "_53418_",
          "_53412_", "_53414_", "_53408_", "_53410_", "_53404_", "_53406_", "_53399_",
          "_53401_", "_58434_", "_58424_", "hold9683", "hold19234", "_58395_",
          "_71487_", "_71490_", "_53398_", "_53425_", "_53421_", "_53417_", "_53413_",
          "_53409_", "_53405_", "_53400_", "hold9641", "hold9667", "_58413_",
          "_58404_", "_58394_", "_71488_", "_71489_", "_58433_", "_58423_", "_58412_",
          "hold10073", "hold13327", "_58393_", "_58432_", "_58422_", "_58406_",
          "_58409_", "_58410_", "_58411_", "hold19233", "_58389_", "_58390_",
          "_58391_", "_58392_", "_58426_", "_58427_", "_58428_", "_58431_", "_58417_",
          "_58418_", "_58420_", "_58421_", "_58407_", "_58408_", "_58403_", "hold13326",
          "_58425_", "_58429_", "_58430_", "_58415_", "_58416_", "_58419_", "hold10072",
          "_58398_", "_58399_", "_58402_", "_58397_", "hold19232", "_58400_",
          "_58401_", "hold10071"]
reason = "release 1.1 adds twelve cclk flops (fclk_taken, first_held, first_index) on the leaf nets of err_status, and replaces the fan-in cones of the changed registers, whose old gates and hold buffers are swept once nothing reads them (Release 1.1 Change Plan, sections 2 and 3)"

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
max    = 350

[[goal]]
figure = "cells_removed"
max    = 120

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1300
