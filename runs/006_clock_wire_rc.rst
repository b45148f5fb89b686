.. ===========================================================================
.. 006_clock_wire_rc.rst
.. Clock trees built against the measured clock wire RC
.. ===========================================================================

===============================================
Run 006: clock trees on the measured wire RC
===============================================

1. Run
------

``flow/cts.tcl``, ``flow/cts_shift_hold.tcl`` and ``flow/global_route.tcl``
were run on 2 to 4 threads from the placement of run 004, with the clock tree
script of run 005. Detailed routing was not run, so every figure below rests
on estimates. The clock figures come from the project's clock script at SS,
on the placement estimate of the platform after the clock tree and on the
global router's estimate (``estimate_parasitics -global_routing``) after
global routing. On run 004 the global router's estimate read 3 ps higher for
lclk skew and 30 ps higher for the worst slew than the extraction of the
routed design, so it is the harder judge of the two.

2. Measurement
--------------

The clock nets of run 004 were traced from the clock ports and the clock mux,
and their routed wires were read from the database and their parasitics from
the routed SPEF. A leaf net drives register or macro clock pins, a trunk net
drives only tree cells. The figures are given in the table below.

=====  ======  =========  =========================  ==========  ==========
Nets   Count   Wire (mm)  Layers                     ohm/um      fF/um
=====  ======  =========  =========================  ==========  ==========
Leaf   1,394   19.5       M2 44%, M3 42%, M4 10%     63.0        0.174
Trunk  374     12.6       M4 47%, M5 44%, M6 5%      31.3        0.172
=====  ======  =========  =========================  ==========  ==========

A fit over all clock nets gives about 31 ohm/um on M2 and M3, 18 ohm/um on
M4 and M5, 12 ohm/um on M6 and 17 ohm for each via. The leaf figure is high
because the leaf wire lies on M2 and M3 and each short leaf net carries a
via stack at every pin. Divided by the wire length of the placement estimate
instead, with the estimate's own pin vias kept, the extraction needs
43.6 ohm/um and 0.179 fF/um on the leaves, 22.7 ohm/um and 0.189 fF/um on the
trunks, and 35.8 ohm/um and 0.183 fF/um over all clock wire. The M5 estimate
that the tree was built against takes 19.3 ohm/um and 0.172 fF/um, so it was
1.6 times short on leaf resistance. The global router's estimate was 1.25 times
over the extraction on leaves and 1.16 times on trunks.

The global router applies ``set_routing_layers -clock`` only to clock nets
that drive no register clock pin. Every leaf net is routed on the signal
layers M2 to M7, and its guides put 77% of the leaf wire on M2 and M3. The
trunks stay on M4 and M5 apart from their pin stacks. Incremental global
routing with the signal layers raised to M4 was tried on the clock nets. It
rerouted no net (``GRT-0009 rerouting 0 nets``), so the leaves still route on
M2 and M3, and the wire RC allows for that instead.

3. Fix
------

The tree, its branch taps and the stage reports use 35.8 ohm/um and
0.183 fF/um for clock wire (``clock_wire_resistance``,
``clock_wire_capacitance``). The slew repair of the tree uses the leaf
figures, 43.6 ohm/um and 0.179 fF/um, the highest measured, and restores the
tree's figures afterwards.

4. Result
---------

The table below compares run 004 with this run at SS in func, on the project's
clock script, with the estimates of section 1.

Two trees were built. Tree A took the measured RC for the tree and its slew
repair alike. Tree B, the committed flow, repairs slew on the leaf figures.
Skew and insertion are over all sinks including the register-file clock
pins, and slew is the worst clock-tree pin with the count of pins over 60 ps.

=====================  ==============  ==============  ==============
SS, func               Run 004         Tree A          Tree B
=====================  ==============  ==============  ==============
Clock tree stage
lclk skew              114.8 ps        77.6 ps         78.8 ps
fclk skew              87.4 ps         78.1 ps         78.1 ps
cclk skew              22.3 ps         22.3 ps         22.3 ps
lclk insertion         348.0 ps        332.7 ps        334.0 ps
fclk insertion         258.8 ps        255.0 ps        255.0 ps
cclk insertion         353.8 ps        353.8 ps        353.8 ps
Worst slew             82.6 ps (31)    65.8 ps (5)     54.6 ps (0)
Global route
lclk skew              130.0 ps        106.2 ps        107.5 ps
fclk skew              92.7 ps         84.3 ps         83.3 ps
cclk skew              51.3 ps         33.3 ps         32.0 ps
lclk insertion         356.6 ps        354.9 ps        356.3 ps
fclk insertion         258.6 ps        261.5 ps        260.6 ps
cclk insertion         406.7 ps        380.2 ps        392.4 ps
Worst slew             185.0 ps (66)   110.9 ps (41)   88.4 ps (17)
Setup, SS              +2.9 ps         -2.7 ps (1)     +1.8 ps
Hold, FF               +8.7 ps         +3.5 ps         +4.6 ps
Hold buffers           9.10%           9.04%           8.89%
=====================  ==============  ==============  ==============

Setup and hold are the worst of the stage reports, one mode and corner a
session. Global routing found setup at -310.3 ps and hold at -11.9 ps on its
own wires before repair in tree B (-178.9 ps and -11.7 ps in tree A), and
repair inserted 851 hold buffers. The clock script's lines for tree B at
global route were::

    FAIL  fclk: skew 83.3 ps between u_cache_queue.g_macro128.g_data[3].u_data.u_macro/wclk and u_ingress.in_req[32]_reg/CLK, limit 80 ps
    FAIL  lclk: insertion 356.3 ps at u_egress.u_data_stage.g_entry[2].value[45]_reg/CLK, limit 350 ps
    FAIL  lclk: skew 107.5 ps between u_cache_queue.u_wcount_sync.stage[0][2]_reg/CLK and u_egress.u_data_stage.g_entry[2].value[45]_reg/CLK, limit 80 ps
    FAIL  slew: 17 clock-tree pins over 60 ps, worst 88.4 ps at u_ingress.in_req[7]_reg/CLK

At FF, tree B met lclk skew (75.5 ps) and fclk skew (64.8 ps) at global
route, and missed slew (86.6 ps, 13 pins).

The worst slews of tree A at global route were at the cclk registers of the
register block (110.9 ps at ``u_regs.w_strb[1]_reg/CLK``). Their leaf nets
were routed in run 004 at up to twice the length that the placement
estimate gives them (``clknet_3_3__leaf_net2539_regs``: 21.4 fF extracted,
10.2 fF estimated), so no wire RC per micrometre can foresee them. The global
router's estimate saw that length (20.2 fF).

5. Not run
----------

Detailed routing, extraction, the ECO and sign-off were not run on either
tree, so no routed figure exists. Both trees still miss lclk and fclk skew,
lclk insertion and clock slew at global route. The registers behind the
clock gates of the lclk data output stage remain the latest lclk sinks, and
nothing in this run rebalances them. No non-default rule was added to the
trunks beyond the tree builder's own on its root nets. The flow runs no
clock slew repair on the global router's parasitics.
