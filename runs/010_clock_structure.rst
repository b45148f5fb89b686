.. ===========================================================================
.. 010_clock_structure.rst
.. Clock trees balanced again on global-route wires
.. ===========================================================================

====================================================
Run 010: clock trees balanced on global-route wires
====================================================

1. Run
------

The clock tree and global routing stages ran on 5 threads from the placed
database of commit ``8a01f04``. ``make build/flow/grouted.odb`` built
``cts.odb`` at commit ``33cf4bf``. Global routing was then run on its own, with
the command line of the Makefile, at commit ``ff2bb95``, whose
changes to ``flow/clock_tree.tcl`` reach only steps of global routing.
Detailed routing was not run. After the clock tree the figures
come from the project's clock script on ``cts.odb``, with the flow's
placement estimate (clock wire RC of run 006). On global wires they come from
the stage's own report of the sinks (``report_clock_arrivals``, both corners
loaded, on the global router's estimate) after the clock steps and before
timing repair. Run 009's databases were measured the same way, its global
routing in a session of its own.

2. Cause
--------

On run 009's global routing the late lclk sinks sat below the egress output
stage's clock gates, behind a repeater that the slew repair had put on a
45 um wire, and the early fclk sinks were the register-file branches. The
clock path of the latest lclk register and the clock script's fclk line
show both (SS, fanout, fF, ps).

::

     6   31.5   38.7   52.5 1264.7 ^ clock_repeater_11/Y (BUFx12f_ASAP7_75t_SL)
     8    7.4   22.4   58.5 1323.2 ^ clkbuf_leaf_75_u_egress.u_io_stage.entry_clk[0]/Y (BUFx8_ASAP7_75t_SL)
                22.6    1.1 1324.4 ^ u_egress.u_io_stage.g_entry[0].value[479]_reg/CLK (SDFHx1_ASAP7_75t_L)

    FAIL  fclk: skew 118.4 ps between u_io_queue.g_header[1].u_header.u_macro/wclk and
          u_ingress.in_io_data[119]_reg/CLK, limit 80 ps

Each branch of the tree was balanced once, on the placement estimate of its
wire. A repeater added afterwards for slew put one more stage on its branch
only. The router gives the clock layers (M4 to M7) only to clock nets that
drive no register, which the guides of run 009 confirm, as the table below
shows. This OpenROAD has no option to give a leaf net other layers or to
route it first (``set_routing_layers -clock`` covers trunk nets only, and a
non-default rule sets width and spacing only), so leaf nets must stay short.

=====  =====  =================  =================
Nets   Count  Guides on M2, M3   Guides on M4, M5
=====  =====  =================  =================
Leaf   1,352  88%                9%
Trunk  420    under 1%           94%
=====  =====  =================  =================

The s_cclk port buffer stood 51 um from its pin (x = 167.8 um, pin at
219.3 um), so its output net, a signal net on the lower layers, gave
152 ps of slew at the port. Six cclk registers of ``u_regs.aw_word`` stand at
x = 27 um, about 85 um west of the other cclk registers, and their leaf net
reached them over about 60 um of M2 and M3 (120 ps of slew).

3. Fix
------

The tree builder's tree is kept, and every branch is moved afterwards to the
net of its own domain (below the same port, mux or clock gate) whose
arrival suits its target best. A branch is a clock gate with its registers, a
leaf buffer, a register-file group driver or a register that the builder hung
on a trunk net. The target is the register mean of the clock, less the lead
for a register-file group. The predicted arrival is the branch's own delay
plus the arrival at the nearest pin of the candidate net and 0.2 ps per
micrometre of new wire. Buffers left without loads are removed. The same
procedure serves both stages.

- After the tree, clock gates and register-file groups are balanced on the
  placement estimate, every leaf buffer further than 6 um from the centre of
  its registers is placed there, and the s_cclk port buffer is placed at its
  pin.
- On global wires, leaves are placed again, then gates, leaves, groups and
  registers are balanced in three rounds, each followed by an incremental
  route. Clock drivers with a pin over the 50 ps target then go up one size,
  and a leaf whose registers are too spread gets a twin on the same input net
  for the far half. Repair follows as before.

After these edits inside an incremental route, ``repair_design`` stopped
with ``[ERROR EST-0104] inconsistent parasitics state``. A placement
estimate ahead of the global-route estimate clears it. A first global
routing also split trunk buffers. In its last clock step lclk skew rose from
105.1 to 133.8 ps, with 131.1 ps of slew at the input of
``clkbuf_1_0_0_u_egress.u_data_stage.entry_clk[2]``, which had gone up to
BUFx24 and been split. Only leaf buffers are split now.

4. Results
----------

The clock figures at SS in func are given in the table below, over all sinks
with the register-file clock pins. Pins over 60 ps count every clock-tree
pin in the clock script, for run 010 on global wires on the repaired
database.

=====  ==================  ========  ========  ========  ========
Clock  Figure              009 CTS   010 CTS   009 GR    010 GR
=====  ==================  ========  ========  ========  ========
lclk   skew (ps)           80.6      80.6      126.7     105.1
lclk   insertion (ps)      341.2     341.2     380.3     355.9
lclk   worst slew (ps)     -         -         95.3      132.4
fclk   skew (ps)           91.3      115.8     119.1     73.0
fclk   insertion (ps)      263.1     307.0     288.8     258.0
fclk   worst slew (ps)     -         -         74.6      55.1
cclk   skew (ps)           45.6      86.6      63.6      59.7
cclk   insertion (ps)      404.6     443.2     440.2     433.8
cclk   worst slew (ps)     -         -         120.9     50.2
all    worst slew (ps)     53.7      50.3      152.0     132.4
all    pins over 60 ps     0         0         26        21
=====  ==================  ========  ========  ========  ========

The 152.0 ps of run 009 is the s_cclk port, which the stage's report does not
read, and the figure comes from the clock script. On global wires the
balance took lclk skew from 107.8 to 105.1 ps and fclk from 160.3 to 73.0 ps,
as the stage log shows.

::

    clock lclk    7167 sinks   255.3 to  363.0 ps, mean  297.2 ps, skew 107.8 ps
    clock fclk    3726 sinks   184.9 to  345.2 ps, mean  237.3 ps, skew 160.3 ps
    clock cclk     105 sinks   373.3 to  473.6 ps, mean  387.4 ps, skew 100.3 ps
    ...
    clock lclk    7167 sinks   250.8 to  355.9 ps, mean  301.5 ps, skew 105.1 ps
    clock fclk    3726 sinks   184.9 to  258.0 ps, mean  237.8 ps, skew  73.0 ps
    clock cclk     105 sinks   374.1 to  433.8 ps, mean  384.5 ps, skew  59.7 ps
    clock lclk  worst slew 132.4 ps at clkbuf_leaf_14_u_egress.u_data_stage.entry_clk[1]/A

The clock script on the repaired ``grouted.odb``, with the global router's
estimate written to SPEF, gave the figures in the table below (skew, then
insertion, in ps).

======  =====  ============  ===========  ===========  ===============
Corner  Mode   lclk          fclk         cclk         Pins > 60 ps
======  =====  ============  ===========  ===========  ===============
SS      func   104.1, 353.9  72.2, 256.5  59.5, 431.2  21, worst 129.5
SS      shift  104.1, 353.9  72.2, 256.5  59.5, 323.7  21, worst 129.5
FF      func   76.2, 251.7   48.6, 174.5  44.1, 278.8  19, worst 131.3
FF      shift  76.2, 251.7   48.6, 174.5  44.1, 227.6  19, worst 131.3
======  =====  ============  ===========  ===========  ===============

The worst pin is ``clkbuf_leaf_14_u_egress.u_data_stage.entry_clk[1]/A`` at
every corner. At SS lclk misses both limits and cclk its insertion in func.
At FF every skew and insertion is within its limit.

Against the first estimate on global wires, the estimate after the clock
tree read lclk skew 27 ps low in this run and 46 ps low in run 009, and fclk
skew 45 ps low here and 28 ps low in run 009. The leaves placed at their
registers left long input wires, which the global router keeps on the clock
layers but which still hold the late fclk branches (``u_ingress.in_req``).

The lclk slew of 132.4 ps came with the last clock step, which raised the
worst lclk slew from 93.1 ps (at a register) to 132.4 ps (at a leaf input).
That step made 7 drivers one size larger and split 8 leaves, among them
``clkbuf_leaf_34_u_egress.u_data_stage.entry_clk[1]``, which adds input load
to the trunk nets below the egress data-stage gates. Which of the two moves
caused it was not traced. Sizes and twins must be judged by the slew of the
net above them too.

Timing on global wires is given in the table below, with both corners in
one session, as the stage logs it.

==============================  ===========  ===========
Figure                          Run 009      Run 010
==============================  ===========  ===========
Setup after the tree, SS        +4.8 ps      +0.3 ps
Hold after the tree             +8.0 ps      +8.0 ps
Setup before repair, SS         -92.9 ps     -125.4 ps
Hold before repair              -37.7 ps     -38.7 ps
TNS before repair               -1,534.1 ps  -3,063.7 ps
Setup after repair, SS          +2.1 ps      +5.2 ps
Hold after repair               +9.4 ps      +9.4 ps
Overflow                        0            0
==============================  ===========  ===========

Repair inserted 1,818 hold buffers on global wires (run 009: 1,118). The
first route had no overflow, and none of the incremental routes wrote a
congestion report. Setup on global wires was 32.5 ps worse than in run 009
before repair. The
placement also changed (commit ``8a01f04``), so the share of the clock steps
in that loss is not known.

5. Not checked
--------------

Detailed routing, extraction, ``signoff`` and the port skew at the port
registers were not run, so the sign-off figures of run 009 (port skew 78.0
ps, setup -25.6 ps, hold -2.8 ps) have no successor yet. lclk still misses
the skew limit on global wires (104.1 ps at SS against 80 ps), 21 tree pins
miss the 60 ps slew, and cclk insertion (431.2 ps) is over its 420 ps limit,
since the cclk tree was not made shallower. Its branches are balanced on
their own register mean, because a target at the lclk mean moved the near
branches only and doubled cclk skew in a trial on run 009's database. Clock
gates were neither placed with their registers nor cloned, and
``flow/cts.tcl`` keeps its slew repair and register-file branches as before.
The CTS stage built ``cts.odb`` at ``33cf4bf``, so ``make`` will rebuild the
clock tree at the later commit, whose changes reach only the global-route
steps.
