.. ===========================================================================
.. 017_south_hold_cclk_reach.rst
.. Global-route trials of the last clock, hold and slew fixes
.. ===========================================================================

=====================================================================
Run 017: south hold, cclk reach and the balance undo, at global route
=====================================================================

1. Runs
-------

All builds started from the placed database of run 014, whose inputs are
unchanged. None was taken to detailed routing.

=====  =========  ==========================================================  ========
Build  Commit     What ran                                                    Threads
=====  =========  ==========================================================  ========
A      7a51ea7    clock tree and global route, run 016 repeated with the      4
                  clone and twin names of commit 8a4965d
B      e52c7fe    clock tree and global route: south outputs repaired for     8
                  hold with the fast corner alone, cclk registers within
                  50 um of their median, the s_cclk port buffer at its pin
                  before the tree, setup repaired again after hold
C      e79322a    global route only, on B's clock tree: 20% slew margin and   6
                  a 100 um wire length limit in the repair on global wires
D      f32924b    global route only, on B's clock tree: no wire length        12
                  limit, each balance move checked on the rerouted wires,
                  hold repaired again after the second setup pass
E      7ccfa82    global route only, on B's clock tree: as D, with a move     12
                  undone alone only for the slew on its new net
F      2c39471    global route only, on B's clock tree: as E, with a move     12
                  undone alone only above 60 ps on its new net
G      10ad3d7    global route only, on B's clock tree: as F, with one        12
                  moved unit a net in each round
=====  =========  ==========================================================  ========

2. Build A: the names
---------------------

Build A gave run 016's figures to the last digit. The project's clock check
read its global-route SPEF (``grouted_slow.spef``, ``grouted_fast.spef``)
with every loaded net annotated, so the clone names
(``clknet_2_1__leaf_u_egress.u_data_stage.entry_clk_2__clone_2``) survive the
SPEF round trip that lost run 014's twin nets. The check failed on cclk skew
(104.8 ps between ``u_regs.lclk_taken[1]_reg`` and ``u_regs.aw_word[7]_reg``)
and on two clock-tree pins over 60 ps (85.6 ps at ``output2539/A``, the
s_cclk port buffer).

The six late cclk registers, ``u_regs.aw_word[4]`` to ``[9]``, stood at
x = 27 um beside their ``s_awaddr`` pins, where every other cclk register is
at x = 80 to 180 um. Their clock came from the cclk root at x = 162 um
through six repeaters and arrived at 404.2 ps, against a mean of 327.9 ps.
The port buffer's 85.6 ps came from a 51 um wire between it and its branch
driver, which stood where the buffer had been during the tree and stayed
there when the buffer moved to its pin on global wires. The setup miss of
-8.5 ps, at the enables of the ``u_data_stage`` clock gate clones, read
+1.3 ps after the setup repair and fell to -8.5 ps after the hold repair and
the reroute of its nets.

3. Build B
----------

The cclk step moved 10 of 105 cclk registers, the six ``aw_word`` registers
by 74 um. After the tree cclk skew read 52.4 ps (build A: 119.8 ps). The
south outputs needed no buffer: at FF alone their hold slack was +27.4 ps in
func and in shift before the session, which had read +6.8 ps on build A's
tree (9 buffers, +20.3 ps, in a trial session on that tree). The stage's
own report after its last clock step gave the figures below at SS in func
(ps).

=====  ========================  ========================
Clock  Build A (skew, latest)    Build B (skew, latest)
=====  ========================  ========================
lclk   79.9, 332.0               84.7, 334.7
fclk   74.3, 276.7               75.1, 276.6
cclk   105.1, 404.3              42.7, 324.4
=====  ========================  ========================

Setup read +3.8 ps and hold +3.5 ps after repair, with no overflow; the
stage report read s_cclk hold +32.9 ps at FF, 5,785 hold buffers (5.11% of
cell area) and four pins over the slew limit. The project's clock check on
its SPEF failed on lclk skew (83.8 ps) and on five clock-tree pins over
60 ps, worst 93.4 ps at the clock pin of
``u_egress.u_data_stage.g_entry_2_.u_clock_gate_clone_3``. That gate had moved
7.2 um onto the net of a delay buffer in the first balance round, which
judges a net by its driver's slew only.

The log shows where lclk's skew came from: the gate round brought it from
112.2 to 70.6 ps on the rerouted wires, and the removal of the buffers that
the round left idle took it to 84.7 ps, as their input wires left the nets
of the early sinks. The two later rounds widened it and were undone whole.

4. Build C
----------

The wire length limit put 1,976 buffers on 1,723 nets (build B: 152 on 92),
below the length at which the resizer finds that repeaters lower delay
(RSZ-0065: 151 um), and the stage took 1,402 s against 798 s. Setup read
-21.8 ps after the hold repair and +4.8 ps after the second setup pass, which
left hold at -10.9 ps. The limit was taken out again.

5. Builds D and E
-----------------

Build D checked each balance move on the rerouted wires and undid it when its
own unit ended further from its target than before the move, or when its new
net had a clock pin over the 50 ps slew target. In the gate round this undid
22 of 51 moves, every one for slew (50.4 to 97.0 ps on the new net; the
own-unit rule undid none), and took lclk's skew from 70.6 to 90.2 ps. Build E,
with the slew rule alone, undid the same 22 moves and read the same skew.
Both were stopped after the balance, at lclk skew 90.7 ps and fclk 89.9 ps.
Most of those nets read 50 to 58 ps, which the slew step after the balance
works down, and three read 96.7 to 97.0 ps. A move now goes back alone only
above the specification's 60 ps on its new net (commit ``2c39471``).

6. Builds F and G
-----------------

Build F undid 5 of the gate round's 51 moves, those above 60 ps, and lclk's
skew still went from 70.6 to 95.8 ps: the five clock gate clones went back
to their old nets, 237.8 ps early. After the slew step it read lclk 94.0 ps,
fclk 79.6 ps and cclk 43.0 ps, with no tree pin over 60 ps by the stage's
estimate (worst 59.1 ps). It was stopped there. In build B four clones had
moved onto one delay buffer's net in the gate round (``delaynet_7_lclk``,
two of them from 28 um away), whose clock pins then read 93 to 97 ps, as the
choice weighed each load already added at 6 ps only. Build G lets a net take
one moved unit a round.

Build G ran to the end of the stage. Its gate round made 31 moves and undid
one for slew, and lclk's skew read 90.5 ps after it. The later rounds widened
lclk and were undone. After the slew step the stage read the figures below,
with no tree pin over 60 ps by its estimate. The repair on global wires,
with the 20% slew margin, found 231 slew violations and put 373 buffers on
225 nets. Setup read +0.2 ps after the second pass, and hold -5.5 ps at
``u_egress.u_io_stage.g_entry[2].value[389]_reg/SI``, a shift path that the
hold repair took from -15.6 ps over 350 iterations and left there.

=====  ===========================  ===========================
Clock  Build B (skew, latest, slew)  Build G (skew, latest, slew)
=====  ===========================  ===========================
lclk   84.7, 334.7, 94.7            92.5, 330.2, 54.9
fclk   75.1, 276.6, 59.1            73.9, 275.4, 59.1
cclk   42.7, 324.4, 55.9            46.3, 328.9, 55.9
=====  ===========================  ===========================

Build G's flow (commit ``10ad3d7``), with the clock step of the ECO added
after it (commit ``38d6c79``), is the one that run 018 routes. Its lclk skew
at global route misses the 80 ps limit by 12.5 ps, against 4.7 ps for build
B, whose three clone clock pins at 93 to 97 ps would miss the 60 ps slew
limit instead. Its earliest lclk sinks read 237.8 ps, as in build F, where they
were the ``u_egress.u_data_stage`` clones whose moves went back. Which
registers they are in build G was not read.
