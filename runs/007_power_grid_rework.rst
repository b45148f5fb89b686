.. ===========================================================================
.. 007_power_grid_rework.rst
.. Static IR drop of run 004 and the reworked power grid
.. ===========================================================================

======================================
Run 007: power grid rework for IR drop
======================================

1. Run
------

Sign-off of run 004 failed static IR drop on both rails, at the south payload
register files::

    drop/VDD  11.573 % (at most 3), 72.9 mV at u_io_queue.g_payload[3].u_payload.u_macro (118.7, 16.08)
    drop/VSS  9.2663 % (at most 3), 58.4 mV at u_io_queue.g_payload[2].u_payload.u_macro (98.34, 16.08)

The average VDD drop was 34.4 mV, so most of the drop was common to the whole
block. The grid was reworked with the new estimate ``flow/ir.tcl``
(``make ir``). Each trial grid was built by the grid script's own commands on
a copy of run 004's routed database, after its supply wiring was removed, and
the signal routing was kept. This run does not route the new grid. All
estimates ran on one thread.

2. Estimate
-----------

``make ir`` reads the database and the slow Liberty views, and sets each
layer's resistance from the platform's RC settings and the kit's extraction
rules. Each SRAM is given its Liberty power plus the 3 mW of the
specification. The standard cells keep the timer's power at the default
activity, 42.4 mW against the 28.4 mW of the sign-off workload. Each net is
fed at the sign-off configuration's points, and the target fails when a rail
is over the limit.

The estimate is stricter than sign-off. On run 004 it read 111.0 mV for VDD,
where sign-off read 72.9 mV. Part of the difference is the cell power. Sign-off
also keeps the grid's M8/M9 pin shapes as wires on top of the straps they
cover, which halves the resistance of those straps in its solve.

The estimate failed on run 004 as it should::

    VDD                      111.00 mV worst,  49.90 mV average, 17.62 %
    VSS                       89.00 mV worst,  35.20 mV average, 14.13 %
    Error: ir.tcl, 164 IR drop over 3.0 % on VDD, VSS

It also stops when the feed points miss the grid's straps, as the new points
do on run 004's grid (``make ir`` with ``IR_DB`` set to that database)::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: ir.tcl, 178 VDD: PSM-0069

3. Cause
--------

The drop was split by feeding every strap of one layer, so that only the
drop below it was left. The figures for VDD on run 004 are given below.

=============================  ==============  ======================
Fed at                         Worst drop      Share of the 111 mV
=============================  ==============  ======================
eight points on M9             111.0 mV        all
every M9 strap                 35.7 mV         below M9
every M7 strap                 27.1 mV         below M7
every M6 strap                 21.2 mV         below M6
every M5 strap                 18.5 mV         below M5
=============================  ==============  ======================

About 75 mV came from spreading in the M8/M9 mesh from single points, since
the straps of 1.6 um at 10.8 um covered 15% of the area for each rail. The
rest came from the path from M7 down to the macros' M4 bars and the rails
around them, where the M6 straps stood 10.8 um apart.

4. Fix
------

The grid of ``flow/settings.tcl`` changed as follows. The M8 and M9 straps are
2 um wide at a 5.4 um pitch, and cover 37% of the area for each rail. The M5
and M6 straps have half the pitch, the M7 straps twice the width, and the
macro grid's M5 straps are 0.216 um wide in place of 0.120 um. The M5 and M6
straps now take about 7% and 14% of those layers' tracks. No DRC was run on
the new grid.

The single feed point per bump was replaced by a bump model. Micro-bumps
stand 27 um apart along a row and 54 um between rows, with the rails
alternating, so that each rail keeps one bump every 54 um as before. Each bump
is a 16 um square pad on the M9 straps of its rail that lie wholly under it,
with five points along each such strap. ``flow/bump_sources.tcl`` writes the
points from the grid. Each pad is centred between a VDD and a VSS strap, so
that it covers three straps of its rail.

5. Result
---------

The estimate's worst drop for each step is given in the table below, each
step with the changes of the rows above it.

============================================  ==========  ==========  ==============
Grid                                          VDD         VSS         VDD, % of 0.63 V
============================================  ==========  ==========  ==============
run 004, one point a bump                     111.0 mV    89.0 mV     17.6
M8/M9 2 um at 5.4 um, 16 um pads              45.0 mV     38.4 mV     7.1
M6 at 5.4 um                                  34.0 mV     28.8 mV     5.4
M5 at 5.4 um, M7 1.088 um                     33.1 mV     25.5 mV     5.3
macro grid M5 0.216 um                        27.7 mV     21.2 mV     4.4
pads centred between straps                   25.2 mV     21.2 mV     4.0
============================================  ==========  ==========  ==============

With the final grid fed at every M7 strap, VDD drops 10.3 mV, so the M8/M9
mesh and the bumps still give over half of the worst drop. With M7 at 0.544 um
and the rest unchanged, VDD read 28.6 mV in place of 27.7 mV.

Sign-off (``signoff run --only ir,grid``) ran twice on the grid of the fifth
row, on the copy of run 004's routed database, first with the pads not yet
centred and then with the committed feed points. The grid check passed both
times, and both rails met the limit. The second run read::

    drop/VDD pass 2.5456 % (at most 3), 16 mV at u_io_queue.g_payload[1].u_payload.u_macro (89.98, 16.08)
    drop/VSS pass 2.1563 % (at most 3), 13.6 mV at u_io_queue.g_payload[3].u_payload.u_macro (118.7, 16.08)

The ir check itself failed only on its pending row, which still lists run
004's drop. The sign-off figures against the estimate are given below.

=====================================  ===================  ===================
Grid                                   Estimate, VDD / VSS  Sign-off, VDD / VSS
=====================================  ===================  ===================
run 004                                17.62% / 14.13%      11.57% / 9.27%
reworked, pads not centred             4.40% / 3.37%        2.81% / 2.16%
reworked, pads centred                 4.00% / 3.37%        2.55% / 2.16%
=====================================  ===================  ===================

6. Open
-------

The estimate still reads 4.0% for VDD and 3.4% for VSS, over the 3% limit,
so ``make ir`` fails where sign-off passes. The margin under sign-off's 3% is
0.45% on VDD. The new grid has not been routed, and no timing, routing or
DRC check has run on it. The grid script itself ran clean from run 004's
floorplan with the new settings. The wider M5 macro straps and the denser M5 and M6 straps take tracks
that the buses used in run 004.
