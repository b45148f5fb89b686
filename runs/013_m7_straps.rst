.. ===========================================================================
.. 013_m7_straps.rst
.. M7 straps within the width rule, checked before routing
.. ===========================================================================

=========================================
Run 013: M7 straps within the width rule
=========================================

1. Cause
--------

Sign-off of run 009 failed the DRC deck on 71 markers of one rule::

    fail rule/M7.W.2: 71 of 'Max. horizontal width of M7 : 640nm' at (186.73, 56.16) in lifford_ord, ...

The reworked grid of run 009 had M7 straps of 1.088 um at a 5.4 um pitch.
The grid had been judged by static IR drop alone before that run.

2. Fix
------

Each M7 strap is split in two: straps of 0.544 um at a 2.7 um pitch, offset
1.35 um, with the same 0.160 um between the VDD and the VSS strap. The metal
per rail is unchanged. The outline, now a constant of the floorplan, is the
same 222.480 x 110.160 um core as in run 009.

3. Checks
---------

Commit 552ab2d was run through placement (``make place``, eight threads).
The placed database was streamed to GDS by the finish stage's own KLayout
script, and sign-off ran on it with ``--only ir,grid,drc``. The DRC deck
found no judged marker. Its only failure is the pending row of run 009, under
which nothing fails now::

    PASS  grid         7 of 7 items passed, 60 s
    FAIL  drc          3 of 4 items passed, 865 s
            fail pending/*: nothing fails under the pending row lifford_ord:drc: remove the row
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
            note: 145536 markers lie in 13 rules that stock blocks break too, and are not judged

The deck ran on the windows of its default draw, as in run 009's sign-off,
and the rest of the die was not checked. The grid repeats at 2.7 and 5.4 um,
so the drawn windows are expected to hold every strap and via arrangement of
the grid, but that was not checked.

Sign-off's IR check could not run on a placed database::

    ERROR ir           0 of 1 items passed, 524 s
            error run: extraction found no routed net

The grid was therefore compared by the project's estimate (``flow/ir.tcl``,
two threads) on the placed databases of run 009 and of this run, with the
sign-off feed points, default activity and each SRAM at its Liberty power
plus 3 mW. The estimate reads higher than sign-off (run 007), so it is used
here only to compare the two grids.

=================  ===================  ===================
Rail               Run 009 grid         This grid
=================  ===================  ===================
VDD worst          26.10 mV, 4.14%      22.00 mV, 3.49%
VSS worst          23.70 mV, 3.76%      21.50 mV, 3.41%
VDD average        4.30 mV              3.98 mV
=================  ===================  ===================

Sign-off read 2.64% (VDD) and 2.43% (VSS) on run 009's routed grid. The new
grid drops less than that grid by the same estimate, so it is expected to
stay within 3%. Sign-off IR and the full DRC deck are judged on the next
routed run.
