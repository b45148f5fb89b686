.. ===========================================================================
.. 024_release_1.1_slew.rst
.. Run 024: release 1.1 with the lclk error fix and the slew repairs
.. ===========================================================================

=====================================================================
Run 024: Release 1.1 with the lclk error fix and the slew repairs
=====================================================================

---------
1. Cause
---------

Release 1.1 cleared the lclk sticky error bits while ``cclk_hold`` was high,
from the synchronised ``cclk_rst_n`` until four lclk cycles after its
release. The cclk flops that take those bits are held at 0 over the same
time, so an lclk error event during a cclk reset, or in the first lclk cycles
after it, was cleared before cclk took it. The Interface Specification,
section 8.5, keeps such events.

Run 022, the layout of release 1.1, failed two checks that release 1.0's
layout met. Sign-off's electrical check found 19 pins over Liberty's 320 ps
slew at FF on one 102-load net, and the project's clock check found 6
clock-tree pins over its 60 ps target at SS. Both were wire-bound. The
slews on run 022's final database, read against its global-route database
one corner at a time, showed why the global-route repair missed them:

- Signal nets read at FF up to 1.47 times their global-route slew at SS
  (``net9210``, 70 loads, 211.5 to 311.9 ps), while the repair held them
  only 20% under the limit, at 256 ps.
- Clock nets read up to 1.34 times their global-route slew
  (``clock_repeater_28/A``, a single 59 um wire, 46.9 to 62.8 ps), and the
  steps at global route did not act on buffers that switch fast but drive
  a long wire to other buffers, nor on single loads.

---------
2. Fix
---------

- RTL (commit ``51dbca0``): the lclk sticky bits are cleared only by the
  lclk synchroniser of ``por_n``. The bench's resets run gained
  ``lclk_errors_across_cclk_reset``: bits 7, 8 and 11, once in a 16 ns and
  a 40 ns cclk reset and at each of the first 8 lclk edges after the
  release, in both cclk phases, 108 cases. On the RTL before the fix it
  lost 48 cases at SLOTS = 128 and 48 at SLOTS = 64 (the beat in the reset
  and edges 0 to 2), and none after it. SLOTS = 64 was run on scratch copies
  of the bench package and the top with the size changed, since neither
  takes the size as a parameter.
- Global route (commits ``8488ce4`` to ``db16b95``): the slew margin of the
  repair is 35%, so that 208 ps on global wires at SS reaches at most
  306 ps at the rise seen. The margin repair runs again before the second
  timing pass and twice at the end of the stage, since the timing repair
  and its reroutes left nets above it.
- Global route, clock: a fast buffer that drives only buffers hands the far
  half of its loads, rounded up, to a repeater when they are over 44 ps
  (60 ps over 1.34). The divider and the clock mux, which the clock network
  takes as the root of cclk, get the same repeater in a round of their own.
  A repeater whose rerouted net is slower is undone.

---------
3. Run
---------

``make signoff THREADS=12`` ran in a clean clone of the repository,
first at commit ``8ce523f``. Synthesis, placement and the clock tree ran
there. Global routing ran four times, and the first three were stopped on
what their logs showed:

- At ``8ce523f``, the divider's clock pin read 59.3 ps on global wires,
  over the 44 ps wire target. It hangs on the lclk port buffer's net, 61 um
  from the buffer, and a repeater that the new step put on that net for one
  far buffer made the net slower and was undone; the rerouted net then left
  the divider slower than before. Detailed routing was stopped after
  5 minutes.
- At ``3ac7391``, a step for the divider and the clock mux, which the clock
  network takes as cclk's root, ran in the same round and read the slews of
  before that round, so it did not act. Stopped in global routing.
- At ``3d4575a``, the step ran in a round of its own and took the divider's
  pin to under 48 ps, with every clock under 48 ps on global wires. The
  stage then ended with 30 nets over the 35% margin, up to 372.6 ps at SS
  (``net8776``, a 110 um wire from a ``BUFx3``, over Liberty's limit before
  any detailed route); a ``repair_design`` on that database took all 30.
  Detailed routing was stopped after 12 minutes.
- At ``db16b95``, the margin repair also closes the stage, twice. The last
  round found 1 net over the margin.

For each restart the clone was moved forward to the new commit and
``make signoff THREADS=12`` was called again. The commits change
``flow/global_route.tcl`` alone, an input of global routing only, so make
reran global routing and what follows and kept the earlier stages, as a
build from scratch at ``db16b95`` would make them. Once the finish stage had
written the GDS, the sign-off run was started by hand with the command of
``make signoff``, beside the final reports, views and project checks, which
then ran as ``make finish views`` and the project-check targets of
``make signoff``; this saved the quarter hour that the views take before
make starts the sign-off run. The stage times, from ``logs/runtime.txt``,
are given in the table below.

==================================================  ==========  ============
Stage                                               Time        Peak memory
==================================================  ==========  ============
synthesis, floorplan, power grid                    3.3 min     1.1 GB
placement                                           16.5 min    2.0 GB
clock tree, scan order, scan repair, shift and      16.3 min    1.7 GB
south hold
global routing, the last of four                    30.5 min    2.8 GB
detailed routing                                    124.3 min   28.5 GB
ECO, func and shift                                 6.9 min     2.2 GB
finish (fill, GDS)                                  8.8 min     20.7 GB
final reports                                       4.7 min     1.9 GB
==================================================  ==========  ============

Global routing ended with no overflow, and detailed routing with 0
violations after its last iteration.

---------
4. Result
---------

The first sign-off run was stopped in its fault check when the working
session that ran it ended, so it gave no verdict; every check that had ended
had passed. The sign-off run was then made again on the same database, as
``make signoff-run THREADS=12`` in the same clone at ``db16b95`` with the
locked limits beside it, and took 98 minutes. Its log ends::

    PASS  slack        36 of 36 items passed, 1750 s
    PASS  electrical   13 of 13 items passed, 1748 s
    PASS  clocks       19 of 19 items passed, 3063 s
    PASS  drc          3 of 3 items passed, 3517 s
    PASS  ir           2 of 2 items passed, 4145 s
    PASS  faults       1 of 1 items passed, 1574 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The electrical check read no pin over its slew limit at SS, TT or FF in
either mode, with the worst at 279.4 ps at FF on ``_72510_/B``
(320 ps limit). Sign-off's slack matches the flow's final reports below to
0.1 ps. The static IR drop is 2.24% on VDD and 2.20% on VSS, and the
mutants are caught as in run 022 (30 of 30, 19 of 20 in control, with the
same survivor).

The ECO stage read, on the routed extraction::

    eco func before: setup -10.9 ps, TNS -102.1 ps, hold -1.0 ps, slew slow 0, slew fast 0
    eco func after clock round 2: setup -31.7 ps, TNS -356.4 ps, hold -1.0 ps, slew slow 0, slew fast 0
    eco func after setup: setup 6.4 ps, TNS 0.0 ps, hold -1.0 ps, slew slow 0, slew fast 0
    eco func after hold: setup 6.4 ps, TNS 0.0 ps, hold 2.1 ps, slew slow 0, slew fast 0
    eco func: 230 Vt swaps, SLVT 6.26 % of cells
    eco shift before: setup 119.4 ps, TNS 0.0 ps, hold 2.1 ps, slew slow 0, slew fast 0

The routed database had no pin over its slew limit at SS or FF before the
ECO, in the flow's own extraction. The flow's final reports, one corner a
session, read the figures below (ps).

=====  ======  ==============  =============  ===========================
Mode   Corner  Setup (worst)   Hold (worst)   Pins over their slew limit
=====  ======  ==============  =============  ===========================
func   SS      +6.4            +9.1           0
func   FF      +236.8          +2.0           0
shift  SS      +119.4          +9.1           0
shift  FF      +255.2          +2.0           0
=====  ======  ==============  =============  ===========================

Standard cells: 55,549 and 8,355.7 um2 in the flow's report; hold buffers
4,864 (354.6 um2, 4.24%); SLVT 3,479 cells (6.26%).

-----------------
5. Project checks
-----------------

The project's checks ran on the final database and its SPEF. The clock
check passed at SS and FF in both modes::

    ok    fclk: insertion 264.7 ps, limit 350 ps
    ok    fclk: skew 49.6 ps, limit 80 ps
    ok    lclk: insertion 304.2 ps, limit 350 ps
    ok    lclk: skew 65.6 ps, limit 80 ps
    ok    cclk: insertion 334.0 ps, limit 420 ps
    ok    cclk: skew 46.8 ps, limit 80 ps
    ok    slew: worst 56.5 ps over 14965 clock-tree pins, limit 60 ps
    CHECK CLOCKS SS func PASS (SS shift, FF func and FF shift PASS; 51.8 ps at FF)

The five worst clock-tree pins at SS were::

    56.5  fclk   BUFx12_ASAP7_75t_SL          clock_branch_48/A
    52.7  fclk   BUFx12_ASAP7_75t_SL          clock_branch_47/A
    52.1  cclk   AO22x2_ASAP7_75t_L           u_clock_reset.u_cclk_mux/B1
    52.1  cclk   INVx4_ASAP7_75t_R            _39536_/Y
    48.4  fclk   BUFx12_ASAP7_75t_SL          clock_branch_38/A

The other checks read::

    790 shifts at 100 MHz, 32 chains, 0 failing; SCAN PASS
    XPROP PASS
    ok    SLVT: 6.13% of cells, limit 32%
    ok    utilization: 54.70%, within 50% to 60%
    CHECK FLOORPLAN PASS
    worst margin in the 818 ps window: 459.7 ps
    HANDOFF STA func SS PASS, shift SS PASS, func FF PASS, shift FF PASS
    ok    hold buffers take 4.22% of the standard-cell area, limit 10%; REPORT HOLD BUFFERS FF func PASS, FF shift PASS

----------------------------------
6. Rebuild from a clean clone
----------------------------------

``make signoff THREADS=12`` then ran from start to end in a fresh clone of
commit ``617f982``, whose flow inputs are those of ``db16b95``, with no change
to the clone while it ran. It took 3.5 hours to the views and 100 minutes
more for the sign-off run, whose log ends::

    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check passed with the same lines as in section 5. The build
is run 024's layout again, as the files show:

==========================================  ==================================
File                                        Against run 024
==========================================  ==================================
``placed.def``, ``final.def``, ``final.v``  identical
hand-off LEF, Liberty, SDC, pin order       identical
``final.spef``                              differs in the ``*DATE`` line only
``final.gds``                               differs in the library and
                                            structure date stamps only
global-route log, ECO lines                 identical but for times
==========================================  ==================================

------------------------
7. Before and after
------------------------

The figures of run 022 and run 024 are given in the table below.

=====================================  ================  ================
Figure                                 Run 022           Run 024
=====================================  ================  ================
setup, func SS (flow report)           +7.1 ps           +6.4 ps
hold, FF (flow report)                 +5.0 ps           +2.0 ps
lclk skew, SS                          58.9 ps           65.6 ps
fclk skew, SS                          71.9 ps           49.6 ps
lclk insertion, SS                     299.6 ps          304.2 ps
worst clock-tree slew, SS              91.7 ps           56.5 ps
clock-tree pins over 60 ps, SS         6                 0
signal pins over 320 ps, FF            19                0 (electrical PASS)
hold buffers, share of cell area       5.58%             4.22%
SLVT share                             5.92%             6.13%
utilization                            54.51%            54.70%
=====================================  ================  ================

---------------------
8. Not done
---------------------

- The surviving control mutant (``~pull_head_bogus`` stuck at 1,
  ``rtl/ord_egress.sv`` line 239) got no new test.
- The bench runs at SLOTS = 128 only in sign-off; the cclk-reset cases ran
  at SLOTS = 64 on scratch copies.
- The global-route steps were judged on the trials of run 022's clock tree
  and on the run itself; the rise from global-route to routed slew that sets
  the margins was measured on run 022 alone.
- CI was not timed again.
- ``signoff run --release`` was not run on this build.
