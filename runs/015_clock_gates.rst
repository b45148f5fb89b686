.. ===========================================================================
.. 015_clock_gates.rst
.. Clock gates cloned at their registers, cclk tree shallower
.. ===========================================================================

=========================================================
Run 015: clock gates cloned at their registers
=========================================================

1. Run
------

The clock tree and global routing stages ran on 3 threads from a placed
database whose stage stamps match commit ``3cedfe8``. Run 015a is
``make build/flow/grouted.odb`` at commit ``2ea36cd``, which built
``cts.odb`` and a first ``grouted.odb``. Run 015b is global routing alone,
with the command line of the Makefile, on the same ``cts.odb`` at commit
``8697227``, whose changes reach only the balance rounds on global wires.
``make build/flow/grouted.odb`` then ran from the placed database at commit
``1926d2a``, whose flow files are those of ``8697227``, without error, and
logged the same clock and timing figures as run 015b.
Detailed routing was not run. The clock figures on global wires come from
``checks/check_clocks.tcl`` on ``grouted.odb`` with the global router's
estimate written to SPEF by the stage itself (``grouted_slow.spef``,
``grouted_fast.spef``). The figures after the clock tree come from the
stage's own report, as in run 010.

2. Cause
--------

Every enable of the RTL had one ``ICGx1`` gate, which the placer put near
its enable logic. The largest gates of the placed database and the extent of
their registers are given in the table below (um).

================================  =========  =============  ============
Gate                              Registers  x              y
================================  =========  =============  ============
``u_data_stage`` entry 0 to 2     536 each   56 to 220      66 to 107
``u_io_stage`` entry 0 to 2       643 each   107 to 221     3 to 48
``u_ingress.u_io_gate``           641        1 to 83        3 to 50
``u_ingress.u_data_gate``         512        1 to 40        64 to 105
``u_ingress.u_req_gate``          57         26 to 170      83 to 111
``u_regs.u_counter_gate``         224        125 to 153     32 to 44
================================  =========  =============  ============

The tree builder therefore hung a trunk of four levels on each output stage
gate. Run 010's log gives the gated net of ``u_data_stage`` entry 1 as::

    [INFO CTS-0098] Clock net "u_egress.u_data_stage.entry_clk\[1\]"
    [INFO CTS-0101]  Average sink wire length 86.97 um
    [INFO CTS-0102]  Path depth 4 - 4

Each such subtree was balanced only against itself, and the slew step on
global wires sized and split leaves behind an ``ICGx1`` that drove the whole
trunk.

The cclk registers sat behind the divider's clock-to-output, the mux, the
root buffer of the generator and three levels of the tree builder, several of
them single buffers in series. The cclk sinks arrived 83 ps after the lclk
mean in run 010.

3. Fix
------

``flow/cts.tcl`` clones each clock gate before the tree is built. The
registers of a gate are halved along their longer extent until each part has
at most 64 registers within 30 um in x and y. Each part gets its own gate at
the centre of its registers, and the original keeps the first part. A clone
takes the original's ``CLK``, ``ENA`` and ``SE`` nets, so the gated clock is
the same function and scan behaves as before. Every gate is sized by its
registers (``ICGx2`` up to 16, ``ICGx3`` up to 40, ``ICGx4`` above), as it
drives about one leaf buffer per eight registers. The stage logged::

    gate u_egress.u_data_stage.g_entry\[0\].u_clock_gate   536 registers,  18 clusters
    gate u_egress.u_io_stage.g_entry\[0\].u_clock_gate     643 registers,  19 clusters
    gate u_ingress.u_io_gate                              641 registers,  18 clusters
    gate clones: 132

The design then holds 179 clock gates. The tree builder now runs with
``-balance_levels``, and every gated net has a path depth of 2 (average sink
wire 8.2 um on ``u_data_stage.entry_clk[1]_clone_3``).

Below the cclk root buffer, every buffer that drives only buffers or gates
is removed and its loads move to the root, while the root drives at most 12
loads. Leaf buffers stay, so that no leaf net grows. Nine buffers went::

    cclk level: clkbuf_regs_2_cclk removed, 1 loads to the root
    cclk level: clkbuf_0_net2539_regs removed, 2 loads to the root
    cclk level: clkbuf_1_0_0_net2539_regs removed, 4 loads to the root

On global wires, the slew step records the slew of the net above each size
step or twin. After the incremental route, a change that leaves that net
above the 50 ps target and worse than before is undone::

    slew undo split clkbuf_3_0__f_net2539_regs    81.3 ps at the net above,  69.3 ps before

In run 015a the leaf and register rounds on global wires widened lclk skew
from 79.9 to 89.7 and then 98.0 ps, as a moved load delays every other sink
of its new net. In run 015b each round is measured after its incremental
route and undone for every clock whose skew it widens. Both leaf rounds were
undone for lclk and kept for cclk and fclk::

    balance undone for lclk  skew  90.4 ps against  79.9 ps before the round
    balance undone for lclk  skew  93.6 ps against  79.9 ps before the round

4. Results
----------

The clock figures at SS in func are given in the table below, against run
010. After the tree they are the stage's report on the placement estimate.
On global wires they are the clock script on the SPEF of each run. Pins over
60 ps count every clock-tree pin in the clock script.

=====  ==================  ========  ========  ========  ========  ========
Clock  Figure              010 CTS   015 CTS   010 GR    015a GR   015b GR
=====  ==================  ========  ========  ========  ========  ========
lclk   skew (ps)           80.6      85.9      104.1     93.2      79.1
lclk   insertion (ps)      341.2     346.5     353.9     343.6     330.4
lclk   worst slew (ps)     -         55.9      132.4     85.2      55.5
fclk   skew (ps)           115.8     93.4      72.2      73.9      73.9
fclk   insertion (ps)      307.0     295.2     256.5     275.5     275.5
fclk   worst slew (ps)     -         46.8      55.1      51.0      51.0
cclk   skew (ps)           86.6      140.8     59.5      101.2     104.8
cclk   insertion (ps)      443.2     402.9     431.2     395.1     402.1
cclk   mean (ps)           383.1     320.0     384.5     322.7     325.8
cclk   worst slew (ps)     -         47.9      50.2      85.6      85.6
all    pins over 60 ps     0         2         21        6         2
=====  ==================  ========  ========  ========  ========  ========

The worst slews and the cclk mean of run 010 on global wires are the
stage's report. The clock script on run 015's ``cts.odb`` counts 2 pins over
60 ps, the worst 66.9 ps at a clone's ``CLK``. The lclk
mean of run 015b is 296.7 ps, so cclk sinks now arrive 29 ps after it
instead of 83 ps. The clock script on run 015b's ``grouted.odb`` gave the
figures in the table below (skew, then insertion, in ps).

======  =====  ============  ===========  ============  ==============
Corner  Mode   lclk          fclk         cclk          Pins > 60 ps
======  =====  ============  ===========  ============  ==============
SS      func   79.1, 330.4   73.9, 275.5  104.8, 402.1  2, worst 85.6
SS      shift  79.1, 330.4   73.9, 275.5  104.8, 295.9  2, worst 85.6
FF      func   55.0, 226.6   56.3, 194.1  80.1, 258.6   2, worst 80.0
FF      shift  55.0, 226.6   56.3, 194.1  80.1, 207.8   2, worst 80.0
======  =====  ============  ===========  ============  ==============

lclk and fclk meet their skew and insertion limits at every corner and mode.
cclk meets its insertion limit and misses skew::

    FAIL  cclk: skew 104.8 ps between u_regs.lclk_taken[1]_reg/CLK and u_regs.aw_word[7]_reg/CLK, limit 80 ps
    FAIL  slew: 2 clock-tree pins over 60 ps, worst 85.6 ps at output2539/A

The cclk registers near x = 120 to 142 um arrive at 294 to 333 ps. Six
``u_regs.aw_word`` registers at x = 27 um arrive at 395 ps behind
``clock_repeater_17``, and six at x = 84 um at 340 to 344 ps. The two pins
over 60 ps are the input of the s_cclk port buffer (``output2539``) and
``clkbuf_3_0__f_net2539_regs/A`` (61.1 ps), both cclk.

Timing on global wires is given in the table below, with both corners in
one session, as the stage logs it.

==============================  ===========  ===========  ===========
Figure                          Run 010      Run 015a     Run 015b
==============================  ===========  ===========  ===========
Setup after the tree, SS        +0.3 ps      +4.7 ps      +4.7 ps
Hold after the tree             +8.0 ps      +5.1 ps      +5.1 ps
Setup before repair, SS         -125.4 ps    -28.4 ps     -30.1 ps
Hold before repair              -38.7 ps     -45.6 ps     -49.6 ps
Setup after repair, SS          +5.2 ps      -4.1 ps      -8.5 ps
TNS after repair                0            -18.2 ps     -32.6 ps
Hold after repair               +9.4 ps      +7.4 ps      +7.8 ps
Hold buffers on global wires    1,818        795          495
Overflow                        0            0            0
==============================  ===========  ===========  ===========

With each corner's SPEF of run 015b read into its own corner, setup is
-19.7 ps and TNS -100.5 ps. The failing endpoints are the ``ENA`` pins of the
``u_data_stage`` entry 1 gates, which the enable from ``e_data_ready``
(400 ps input delay) now reaches over a net to 17 gates across the
egress::

     10   40.2   24.9   43.7  961.0 v load_slew9561/Y (BUFx12f_ASAP7_75t_R)
      6   25.0   31.9  136.2 1097.3 v load_slew9559/Y (BUFx16f_ASAP7_75t_SL)
                 85.8   26.2 1123.4 v u_egress.u_data_stage.g_entry[1].u_clock_gate_clone_2/ENA (ICGx3_ASAP7_75t_L)
                      -52.2 1103.7   library setup time
                             -19.7   slack (VIOLATED)

The clone's ``CLK`` arrives at 185.9 ps, early in the tree, so the gating
check has little of the cycle left for the long enable wire.

The scan shift simulation passed on the netlist of run 015b's
``grouted.odb`` with ``scan_chains_cts.txt``::

    790 shifts at 100 MHz, 32 chains, 0 failing
    SCAN PASS

The make of run 015a stopped with an error after it had written
``grouted.odb``, because ``flow/global_route.tcl`` was edited while the
stage ran and the tool read past the old end of the file. Its databases
were written before that point and are the ones measured here.

5. Not checked
--------------

- Detailed routing, extraction and ``signoff run`` were not run, so neither
  ``equiv`` nor ``structure`` has seen the clones.
- The scan shift simulation checks shift through the chains only, not the
  gated capture clock of the clones.
- ``make check-scan-faults``, ``make report-hold`` and the hold report by
  cause were not run.
- Setup misses by 8.5 ps in the stage's estimate and by 19.7 ps with each
  corner's SPEF read alone, and was not repaired further. The enable nets
  of the cloned gates need their own buffer tree, or a copy of the last
  enable gate for each cluster.
- cclk skew misses by 24.8 ps at SS. The far ``aw_word`` registers are not
  balanced against the registers near the register block, and the s_cclk
  port buffer's input net (85.6 ps) was not repaired.
- The clone thresholds (64 registers, 30 um) and the root fanout of 12 were
  set once from the gate extents above and not varied.
