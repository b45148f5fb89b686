.. ===========================================================================
.. 020_eco_1.1.rst
.. Run 020: release 1.1 ECO on the release 1.0 database
.. ===========================================================================

=======================================
Run 020: Release 1.1 ECO (ERR_FIRST)
=======================================

---------
1. Run
---------

Run 020 applied the release 1.1 change, the first error pointer ERR_FIRST
(Release 1.1 Change Plan), as an ECO on the final database of release 1.0,
and signed the result off with the ECO's own configuration. It ran in the
working build, whose release 1.0 stages are those of run 019 (commit
``d111c3a``). Release 1.0's finish was first run again with the router's DRC
check in strips (commit ``0003f5c``), which gave final.def and final.v
identical to run 019's and a final.odb that differs only in its DRC marker
categories. The ECO's scripts are those of commit ``f07bc23``, and the
sign-off configuration that of commit ``7807982``. The ECO ran
at 8 threads and its sign-off at 12.

The ECO's stages ran under ``make`` except for the last two steps of the
route: after the route script stopped on its island count, the splice and
the marker check were run again by hand on the same routed scratch database,
with the fixed script. The routing and its input did not change. ``make
signoff`` from a clean clone, which rebuilds release 1.0 and then the ECO,
was not run for this record.

---------------------
2. Netlist change
---------------------

The patched RTL was synthesised by the flow's own script (46,632 cells). For
the 26 registers of the change plan, ``eco/cone_extract.py`` walked back to
105 boundary nets and found 281 cone cells. The patched synthesis packs the
seven event counters as release 1.0 did (``counter[k][0..63]`` holds counters
2k and 2k+1), but an earlier draft of the patch did not, and the script
translates such names through the word and bit they hold. The netlist step
added 293 cells and swept 94 gates and hold buffers of the old cones. Its
first version destroyed a net twice when the sweep met it again, which left
the database's net list unreadable from Python; the sweep now keeps names.

The twelve new flops are SDFH cells on the cclk leaf and ``scan_en`` leaf
nets of their nearest ``err_status`` flop, and follow ``err_status[2]`` on
chain 31, which now holds 64 flops.

--------------------------------
3. Placement, hold and fill
--------------------------------

34,672 fillers were lifted in a window of 78.2 to 149.4 by 2.2 to 51.1 um,
and the new cells were legalised with every start cell locked (largest move
9.6 um). Hold at the new endpoints was -32.3 ps on placement estimates, at
the ``s_rdata`` registers, whose old cones had carried hold buffers. 18
buffers in func and none in shift brought it to +10.2 and +11.9 ps. 33,651
fillers went back under their names, 1,021 were dropped under new cells, and
finish filled the gaps left with 342.

-----------
4. Route
-----------

The first route of the 470 nets whose pins changed stood at 151 violations
after 16 iterations, 81 of them M2 shorts, and was stopped. The new cells
stand where fillers were, under M2 wires that crossed them, and a new pin
under such a wire cannot be reached. The route script's pin check compared
only the pin's own layer. It now also takes held wiring on the layer above,
within one pitch, and adds those nets to the list:

::

    eco route: 2343 pins of listed nets lie under held wiring of 388 nets, which are added to the list
    eco route: 858 nets to route, 58510 held nets, 1188278 held shapes

The router's count by iteration was 3133, 695, 488, 92, 28, 24, 24, 9, and
then 6 to 15 until it stopped at the 30th with 6 end-of-line keep-out
markers against held wires, a class that release 1.0's final database
carries by the hundred (526 of them in run 019's check). The route took 1,605
s with a peak of 16.2 GB. The splice first failed two ``scan_en`` tree nets
as open, since wire pieces joined only through a pin's own shapes were
counted as islands. With that fixed:

::

    eco route: 858 of 858 nets routed, 22530.3 um, 0 held nets changed, 0 special nets changed, placement unchanged
    eco route: check_drc in (85.3 4.9 145.0 44.5) um: 211 markers, 133 on routed nets

The 133 markers are 116 corner spacing, 12 end-of-line keep-out, 2
end-of-line spacing and 3 metal spacing, and no short. The check first ran on
a box around every routed net, which spans the die, and was killed at 49 GB;
it now keeps to the window of the placed cells.

--------------
5. Sign-off
--------------

``make eco-signoff THREADS=12`` ran the ECO configuration's whole sign-off
run and the project's checks on the ECO's database, 02:46 to 04:09 UTC. The
project's checks all passed: SCAN PASS (32 chains, 10,793 flops, 790 shifts,
0 failing, on the ECO's chain list), XPROP PASS on the patched RTL, CHECK
CLOCKS PASS at SS and FF in both modes, REPORT HOLD BUFFERS PASS (5,502
buffers, 4.81%), CHECK CELLS PASS, CHECK FLOORPLAN PASS on the final database
(2,708 ports in place, 59,368 routed nets within M2 to M7) and HANDOFF STA
PASS in both modes at SS and FF. The sign-off run ended

::

    SIGNOFF FAIL lifford_ord_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, record

Equivalence with the patched synthesis and the RTL comparison passed, which
proves the cone copy and the translation of the counter names. Crossings,
frozen (311 cells added, 94 removed, 0 resized, 0 moved, 944 nets rerouted,
each within the bounds of the change plan) and the fault of the new logic
(the errors run fails with the pointer's priority reversed) passed, as did
slack, clocks, power, IR, LVS and the rest. Two checks failed:

::

    FAIL  drc          3 of 6 items passed, 2302 s
            fail rule/M2.S.6: 10 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 50 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
    FAIL  routing      5 of 14 items passed, 2488 s
            fail rules/Corner_Spacing/M3: 122 in .../routing/violations.txt: _00001_ and _16093_ at 85.743 33.306 um, ...
            fail rules/Lef58EolKeepOut/M5: 15 in .../routing/violations.txt: io_data_rdata[149] and scan_en_tree_462 at 174.432 4.419 um, ...

Routing counts 183 markers: corner spacing 161 (29 on M2, 122 on M3, 9 on
M4, 1 on M5), end-of-line keep-out 18, end-of-line spacing 3 and metal
spacing 1, with no short. Release 1.0 passed both checks. The examples that
the checks print pair a net that the ECO routed again with a held one, some
far from the new cells (``io_hdr_rdata[88]`` at x = 65 um), since nets lifted
off new pins were routed again whole. The cause is the route method: in the
scratch copy the held wiring is special, and the router keeps only plain
spacing to special shapes, so corner and end-of-line conflicts are left. The
route step's own check had shown 133 such markers on the routed nets, and the
script let them stand because release 1.0's database carries the same kinds
in the router's check. Sign-off judges them, so that reasoning was wrong.
Both checks stand in ``signoff/pending``. The next step is a route in which
the held wiring keeps its rules, or a repair of the marked nets, and a new
sign-off run.

-------------------------------------
6. Before and after
-------------------------------------

The figures of release 1.0 (run 019) and of the ECO are given in the table
below. Flow figures come from the final reports of each database, the rest
from the project's checks and the sign-off runs.

======================================  ==================  ==================
Figure                                  Release 1.0 (019)   Release 1.1 (020)
======================================  ==================  ==================
setup, SS func (flow report)            +13.7 ps            +13.1 ps
hold, FF func (flow report)             +6.6 ps             +6.2 ps
cclk setup, SS func (flow report)       +349.6 ps           +364.1 ps
standard cells (flow report)            55,381              55,598
cell area (flow report)                 8,261.2 um2         8,282.1 um2
lclk, fclk, cclk skew at SS             72.9, 71.2, 49.2    72.9, 71.6, 48.7
cclk insertion at SS                    325.0 ps            324.3 ps
worst clock-tree slew at SS             57.7 ps             57.6 ps
hold buffers                            5,515, 4.84%        5,502, 4.81%
SLVT share                              16.36%              16.37%
utilization                             54.31%              54.40%
scan flops, cclk chains                 10,781; 51 and 52   10,793; 51 and 64
power                                   198.3 mW            198.3 mW
IR drop, VDD and VSS                    2.25%, 2.21%        2.25% (worst rail)
======================================  ==================  ==================

-----------
7. CI
-----------

``.ci/run`` ran on a fresh clone of ``7807982`` with an empty HOME, 03:24 to
04:17 UTC, beside the ECO's sign-off run at 12 threads, and passed in 52 min
58 s (without ``../shared``, so the lock check was not applicable). The
split is given in the table below, with each run's own times.

=================================================  =========================
Run                                                Time
=================================================  =========================
release 1.0 ``--only lock,design,bench``           bench 358 s
ECO ``--only lock,design,bench,mutants,coverage``  bench 2,019 s, coverage
                                                   2,020 s, mutants 3,121 s
flow to global placement, floorplan check          passed, within the run
``--early`` on the placed database                 56 s
=================================================  =========================

The ECO's mutants set the time, far over the 20 minutes that CI aims at.
The split was not measured on an idle machine.

----------------------
8. Not checked
----------------------

- ``make signoff`` from a clean clone of the commit, which would rebuild
  release 1.0 and then the ECO in one run, was not run.
- The release 1.0 sign-off run was not repeated on the rerun finish; its
  final.def, final.v and GDS are run 019's.
- The router's markers on the routed nets were judged only by sign-off's
  routing and DRC checks, and the DRC deck draws its own windows.
