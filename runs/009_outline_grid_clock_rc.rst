.. ===========================================================================
.. 009_outline_grid_clock_rc.rst
.. Outline at 54%, reworked grid and clock wire RC, signed off from clean
.. ===========================================================================

=====================================================
Run 009: outline at 54%, reworked grid, clock wire RC
=====================================================

1. Run
------

A fresh clone of commit ``e576fda`` ran ``make signoff`` on 8 threads with an
empty build folder, from synthesis to the whole ``signoff run --record`` and
the project's checks, which ran beside it. Before the sign-off step the clone
was moved to commit ``0b4c1e5``, which changes only the specification and
removes the record row from ``signoff/pending``, so no stage input changed.
The run joins four changes:

- the core sized for the 18.4% growth measured in run 004, 222.48 x 110.16 um;
- the power grid of run 007 and its bump feed points, placed on this outline;
- the clock tree built against the clock wire RC measured in run 006;
- repair on global wires with a 10% slew and capacitance margin.

2. Stages
---------

The stage figures are given in the table below. Timing after the clock tree
and global routing is the stage's own log, with both corners in one session;
after detailed routing it is the final report, one session per mode and
corner, on the flow's extraction.

==============  ===========  ===========  ==========  =========  ==========
Stage           Setup, SS    Hold, FF     Overflow    DRC        Cells
==============  ===========  ===========  ==========  =========  ==========
clock tree      +4.8 ps      +8.0 ps      -           -          -
global route    +2.1 ps      +9.4 ps      0           -          58,988
detailed route  -25.6 ps     -12.0 ps     0           0          58,988
==============  ===========  ===========  ==========  =========  ==========

Global routing found -92.9 ps of setup and -37.7 ps of hold on its own wires
before repair (run 008: -252.1 ps and -24.0 ps), and repair inserted 1,118
hold buffers. Detailed routing took 6,432 s on a shared machine, with 21,476
violations after the first pass and none after the seventh. The design has
641,504 um of wire (M2 114 mm, M3 165 mm, M4 164 mm, M5 68 mm, M6 120 mm,
M7 11 mm) and 663,325 vias.

3. Clock trees after routing
----------------------------

After the clock tree stage the estimate gave lclk skew 80.6 ps, fclk 45.7 ps
and cclk 45.6 ps, with the worst slew 53.7 ps. Routed, the trees miss their
limits, as the table below shows (flow extraction, SS func, all sinks).

=======  ==========  ===========  =========  ==================================
Clock    Skew        Insertion    Slew       Worst slew at
=======  ==========  ===========  =========  ==================================
lclk     132.4 ps    373.8 ps     96.4 ps    clock_repeater_11/A
fclk     120.2 ps    280.2 ps     64.5 ps    clock_branch_38/A
cclk     64.6 ps     435.4 ps     123.1 ps   u_regs.s_bresp[1]_reg/CLK
=======  ==========  ===========  =========  ==================================

The worst setup path (-25.6 ps) runs from ``u_regs.io_en_reg`` on cclk,
launched 395.8 ps after the edge, to a register-file read address captured on
lclk at 228.8 ps. The cclk tree arrives 40 ps later than in run 008, and the
late lclk registers sit behind the egress output stage's clock gates, where
the slew repair had put a repeater on a 45 um wire (``clock_repeater_11``).
The measured clock wire RC brought the estimate closer to the extraction, but
the tree's balance still rests on the placement estimate of each leaf net,
and routed leaf nets on M2 and M3 that detour are not foreseen. Hold at FF in
shift misses by 12.0 ps at two endpoints.

4. Sign-off
-----------

``signoff run`` ended with::

    SIGNOFF FAIL lifford_ord (not signed off): 23 passed; failed: drc, slack;
    open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The items that changed from run 008 are given in the table below.

==========  =========================================  ==========================================
Check       Run 008                                    Run 009
==========  =========================================  ==========================================
ir          VDD 11.57%, VSS 9.26% (fail)               VDD 2.6392%, VSS 2.4273% (pass)
drc         pass                                       71 markers of M7.W.2 (fail)
slack       setup -3.1 ps, hold -0.3 ps                setup -25.6 ps (SS func, 8 endpoints),
                                                       hold -2.8 ps (FF shift, 1 endpoint)
clocks      lclk port skew 59.2 ps at 2 registers,     lclk port skew 78.0 ps at 59 registers,
            TT slew 88.5 ps at 17 pins                 fclk 56.6 ps at 1, TT slew 120.5 ps
electrical  44 pins over 320 ps at SS                  34 pins over 320 ps at SS
record      stale pending row (fail)                   figures written (not applicable)
==========  =========================================  ==========================================

The reworked grid meets the IR limit with each register file at about
8.8 mW, but its M7 straps are 1.088 um wide, above the 0.64 um maximum width
of M7 (rule M7.W.2). The grid rework of run 007 was judged by IR only, on run
004's routing, and the deck did not run on it. Bench, coverage, mutants,
gatesim, equiv, crossings, lvs, routing, power and the rest passed as in run
008.

5. Project checks
-----------------

The project's checks ran beside ``signoff run`` and gave the results in the
table below.

===============  ======  ====================================================
Check            Result  Figures
===============  ======  ====================================================
check-scan       PASS    32 chains, 790 shifts at 100 MHz, 0 failing
check-xprop      PASS    0 of 31 outputs unknown after reset
check-clocks     FAIL    see section 3; FF: lclk skew 97.1 ps, fclk 88.7 ps,
                         24 pins over 60 ps
report-hold      PASS    9.01% of cell area (10,400 buffers, 758.2 um2)
check-cells      PASS    SLVT 15.57%, utilization 54.73%
===============  ======  ====================================================

The hold buffers by cause, at FF in func, are given in the table below.

===============  =======  =========  ======
Cause            Buffers  Area um2   Share
===============  =======  =========  ======
lclk and cclk    364      26.54      0.32%
SRAM pins        353      25.73      0.31%
scan chains      5,478    399.35     4.74%
other            4,205    306.54     3.64%
total            10,400   758.16     9.01%
===============  =======  =========  ======

6. Next
-------

The M7 straps must be narrowed to the rule, and the IR margin checked again.
The clock trees need balancing on the wires that routing gives them: a trial
repair on the global router's parasitics brought lclk skew at SS from
125.9 ps to 93.2 ps at global routing, but raised fclk skew, and it was not
taken into this run. The ECO stage is still needed for the last slew and
timing misses on the routed wires.
