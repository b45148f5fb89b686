.. ===========================================================================
.. 016_merged_clock_flow.rst
.. The merged flow of runs 011 and 015 to global route
.. ===========================================================================

==============================================
Run 016: merged clock flow to global route
==============================================

1. Run
------

The clock tree and global routing stages of commit ``1d74a4a``, which joins
the gate clones of run 015 with the scan order of run 011 and the ECO of
run 012, ran in a build of their own on six threads. They started from the
placed database of run 014, whose inputs are unchanged at that commit.
Detailed routing was not run.

2. Results
----------

The stage's own report after its last clock step gave the figures below at
SS in func (ps), against run 014 at the same stage.

=====  ========================  ========================
Clock  Run 014 (skew, latest)    Run 016 (skew, latest)
=====  ========================  ========================
lclk   124.8, 376.6              79.9, 332.0
fclk   69.7, 258.8               74.3, 276.7
cclk   60.3, 439.1               105.1, 404.3
=====  ========================  ========================

The worst tree slew was 56.0 ps for lclk (at a gate clone's clock pin),
51.2 ps for fclk and 85.8 ps for cclk, at the input of the s_cclk port
buffer ``output2539/A``. After repair on global wires setup read -8.5 ps
(TNS -32.6 ps) and hold +7.8 ps, with no overflow, the same figures as run
015 on three threads.

The clone nets were named with the escapes of the original name kept
(``u_egress.u_req_stage.entry_clk\_2\__clone_1``). Commit ``8a4965d`` drops
them as well, and was not run. The SPEF round trip of the new names, the
cclk skew of the six ``u_regs.aw_word`` registers at x = 27 um, the setup
miss from ``e_data_ready`` to the clones' enables, and the routed figures
are still to be checked.
