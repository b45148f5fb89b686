.. ===========================================================================
.. 014_closure_classes.rst
.. Routed run with the closure fixes of runs 010 to 013
.. ===========================================================================

================================================
Run 014: routed run with the fixes of 010 to 013
================================================

1. Run
------

``make signoff THREADS=12`` ran in the working checkout at commit
``0c3498c``, from the placed database of the same flow inputs (placement at
eight threads, ``make place`` at commit ``ce288d8``, whose place inputs are
unchanged at ``0c3498c``). Every later stage ran at twelve threads: the
clock tree with the scan order and its repair, global routing with the clock
balance, detailed routing, the ECO, finish, the views, the whole
``signoff run --record`` and the project's checks. It joins the fixes of the
runs below into one build.

==========  ==============================================================
Run         Fix
==========  ==============================================================
010         clock branches balanced on global-route wires
011         buffer trees of scan_en and the reset registers, scan order
            after the clock tree with lockup latches
012         ECO by Vt swaps on the routed wires, in the chain to GDS
013         M7 straps of 0.544 um within the width rule
==========  ==============================================================

The shift hold repair also leaves the forwarded clock's outputs to the
one-corner reports from this run on.

Stage times: clock tree 8.0 min, scan order 0.9, scan repair 1.3, shift hold
0.9, global routing 14.6, detailed routing 91.1 min at a peak of 29.1 GB, the
two ECO passes 2.5, finish 4.6 min at a peak of 45.9 GB.

2. Results
----------

The whole sign-off run ended::

    SIGNOFF FAIL lifford_ord (not signed off): 22 passed; failed: power, ir, parasitics; open: slack, clocks, electrical

DRC passed with the new M7 straps, and setup at SS now meets. The three
failures have one cause, a naming fault of the flow. The slew step on global
wires made five twin leaf buffers whose names hold a bus bit inside them
(``clkbuf_leaf_36_u_egress.u_data_stage.entry_clk[1]_twin``). OpenROAD
writes such a name into the SPEF with escaped brackets and does not find it
again on reading, so the nets at those cells lose their parasitics::

    fail SS: 10 of 58791 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_leaf_3_u_egress.u_data_stage.entry_clk[1]_twin18752, ...
    error run: the parasitics do not fit the layout (net clkbuf_leaf_74_u_egress.u_io_stage.entry_clk\[1\]_twin not found)

For the same reason the project's clock check and hold-buffer report failed
on the final SPEF (``FAIL  38 loaded nets without parasitics``), and sign-off
judged neither power nor IR drop. The plain OpenSTA read of the hand-off
views (``make check-handoff``) annotated every loaded net of the same SPEF
and read a worst hold slack of -3.4 ps at FF, at ``s_bvalid``. The lclk hold
miss of -18.5 ps, which sign-off and the flow's OpenROAD reports read at
``u_egress.u_data_stage.g_entry[1].value[170]_reg/SI``, is launched by a
register on the twin net ``clkbuf_leaf_3_u_egress.u_data_stage.entry_clk[1]_twin18752``,
one of the nets without parasitics, so it was judged on incomplete
parasitics. The twin and gate
clone names now keep no bracket (run 015's branch of the flow), which was
not run through routing.

The sign-off figures against run 009 are given in the table below.

==============================  ==========================  ==========================
Figure                          Run 009                     Run 014
==============================  ==========================  ==========================
Setup, SS                       -25.6 ps, 8 endpoints       +11.4 ps
Hold                            -2.8 ps (FF shift)          -18.5 ps (FF, 3 endpoints,
                                                            incomplete parasitics);
                                                            -3.4 ps at s_bvalid (FF)
Port skew lclk, SS              78.0 ps at 59 of 1,476      63.7 ps at 19 of 1,477
Port skew fclk, SS              56.6 ps at 1 of 1,248       met
Clock-tree slew, TT             120.5 ps, 14 pins           met
Signal slew over 320 ps         34 SS, 24 TT, 30 FF         7 SS, 5 FF, worst 327.9 ps
DRC                             71 markers of M7.W.2        passed
IR drop, power                  VDD 2.64%, VSS 2.43%        not judged (parasitics)
Cell area                       8,416.7 um2                 8,168.2 um2
Cells                           60,207                      56,240
Utilization                     54.73%                      53.72%
SLVT share                      15.57%                      16.71%
Router violations               0                           0
==============================  ==========================  ==========================

The output hold miss at ``s_bvalid`` (-3.4 ps at FF, and -2.8 ps at
``s_bresp[1]``) follows from this run's change to the shift hold repair. The
forwarded clock's outputs are now repaired by no session, where run 009's
both-corner shift session gave them 314 buffers. They need a hold repair in
a session with the fast corner alone.

3. Clocks by stage
------------------

Skew and latest insertion per clock at SS in func are given in the table
below (ps). After the tree the figures come from the project's clock check
on ``cts.odb`` with the placement estimate, on global wires from the stage's
own report after its last clock step, and routed from the flow's final
report, whose extraction misses the same clock nets as above.

=====  ================  ================  ================
Clock  Clock tree        Global route      Routed
=====  ================  ================  ================
lclk   90.5, 358.4       124.8, 376.6      124.3, 365.3
fclk   119.4, 311.1      69.7, 258.8       64.3, 248.5
cclk   88.2, 445.6       60.3, 439.1       57.4, 435.4
=====  ================  ================  ================

The worst clock-tree slew after the tree was 50.5 ps at ``clkbuf_2_1_0_fclk_regs/A``.
On global wires lclk read 93.6 ps of skew at the first route and 107.4 ps
after the first balance round. The later rounds and the slew step, which
upsized a buffer behind ``u_egress.u_data_stage.entry_clk[1]`` and split
eight leaves, took it to 124.8 ps and its worst slew to 153.0 ps at
``clkbuf_leaf_65_u_egress.u_data_stage.entry_clk[2]/A``. Sign-off's clock
check then passed tree slew at every corner and fclk port skew, and lclk port
skew missed at 19 registers of ``u_egress.u_data_stage`` entry 0. The gated
subtrees of the egress output stages remain the cause. Run 015 clones each
clock gate at its registers and undoes a balance round that widens a
clock's skew.

4. Other checks
---------------

The shift simulation passed through every chain of the reordered netlist
(``SCAN PASS``, 32 chains, 790 shifts), with 268 lockup latches, which
sign-off's structure check lists. ``XPROP PASS``, ``CHECK CELLS PASS`` and
``HANDOFF STA`` passed in both modes at SS and FF. Equivalence, crossings,
LVS, gate-level simulation, routing, placement and the grid passed. CI ran
on a fresh clone of ``0c3498c`` with an empty HOME beside this run and
passed in 1,428 s, with coverage added.

Not judged in this run: IR drop and power (sign-off error above), the
project's clock check and the hold-buffer report (their SPEF read failed).
