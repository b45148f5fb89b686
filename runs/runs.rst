.. ===========================================================================
.. runs.rst
.. Table of the implementation runs of lifford_ord
.. ===========================================================================

==========
Run table
==========

Each row is one run of the flow on a committed state of the design. Timing is
at SS with 5% OCV and the specification's uncertainties, in func, with ideal
clocks before the clock tree and propagated clocks after it. Hold is the worst
hold slack at SS up to placement and the worst at SS and FF in either mode
after the clock tree. From detailed routing on, timing rests on the flow's
own extraction. Cell area is the standard-cell area without fill and taps.
The record of each run gives its reports and the fix that followed.

===  =======  =========  ===============  ========  =========  ========  ===  ===============
Run  Commit   Stage      WNS (ps)         TNS (ps)  Hold (ps)  Overflow  DRC  Cell area (um2)
===  =======  =========  ===============  ========  =========  ========  ===  ===============
001  e7c9fd5  placement  -203.4 (s_cclk)  -1,126.5  +9.0       0         -    7,200
002  73ca410  placement  +70.4 (fclk)     0         +8.9       0         -    7,321
003  c7e3053  cts        +6.1 (lclk)      0         -20.4      -         -    8,194
004  5f73433  routed     +4.1 (lclk)      0         +2.1       0         0    8,342
005  2691143  routed     -3.1 (lclk)      -4.7      -0.3       0         0    8,306
006  052c265  grouted    +1.8 (fclk)      0         +4.6       0         -    8,321
008  7577f78  signoff    -3.1 (lclk)      -4.7      -0.3       0         0    8,359
009  e576fda  signoff    -25.6 (lclk)     -83.8     -12.0      0         0    8,417
010  ff2bb95  grouted    +5.2             0         +9.4       0         -    8,413
011  1ef71df  cts        +4.1 (lclk)      0         +9.1       -         -    8,051
012  278df4c  eco        +12.7 (lclk)     0         -1.1       -         0    8,417
013  552ab2d  placement  +71.2 (lclk)     0         +9.0       -         -    -
014  0c3498c  signoff    +11.4 (lclk)     0         -18.5      0         0    8,168
015  8697227  grouted    -8.5             -32.6     +7.8       0         -    -
016  1d74a4a  grouted    -8.5             -32.6     +7.8       0         -    -
017  e52c7fe  grouted    +3.8 (fclk)      0         +3.5       0         -    8,259
018  38d6c79  signoff    +13.7 (fclk)     0         +6.6       0         0    8,261
019  d111c3a  signoff    +13.7 (fclk)     0         +6.6       0         0    8,261
020  7807982  eco 1.1    +13.1 (fclk)     0         +6.2       -         6    8,282
021  37e8677  eco 1.1    +13.1 (fclk)     0         +5.4       -         10   8,282
022  3c1a36f  signoff    +7.1 (fclk)      0         +5.0       0         0    8,309
023  003c101  grouted    +0.5             0         +10.0      0         -    -
024  db16b95  signoff    +6.4 (lclk)      0         +2.0       0         0    8,356
===  =======  =========  ===============  ========  =========  ========  ===  ===============

Records:

- Run 001: first synthesis and place
- Run 002: placement after the RTL fixes
- Run 003: first clock tree
- Run 004: first full pass, to GDS and the whole sign-off run
- Run 005: clock tree rework, routed
- Run 006: clock trees on the measured wire RC, to global route
- Run 007: power grid rework for IR drop, on run 004's routing (no table row, as no stage of the flow ran)
- Run 008: make signoff from a clean checkout, with the clock tree of run 005
- Run 009: outline at 54%, reworked grid and clock wire RC, make signoff from a clean checkout
- Run 009, hold buffers by cause: the report's causes on the routed database of run 009 (no table row, as no stage of the flow ran)
- Run 010: clock trees balanced again on global-route wires, to global route
- Run 011: buffer trees of the test and reset nets and the scan order after the clock tree, to the clock tree stage
- Run 012: ECO stage by Vt swaps on run 009's routed design
- Run 013: M7 straps within the width rule, DRC deck and IR estimate on the placed grid
- Run 014: routed run with the fixes of runs 010 to 013, make signoff in the working checkout
- Run 015: clock gates cloned at their registers and a shallower cclk tree, to global route
- Run 016: the merged clock flow to global route, in a build of its own
- Run 017: south hold at the fast corner, cclk reach and the balance undo, global-route trials (row: build B)
- Run 018: make signoff from a clean clone with the fixes of runs 015 to 017 and the ECO's clock step: SIGNOFF PASS
- Run 019: make signoff from a clean clone, release 1.0: SIGNOFF PASS, and the ECO clock step's setup loss read on run 018's routed design
- Run 020: release 1.1 ECO (ERR_FIRST) on release 1.0's final database, with the ECO's sign-off
- Run 021: release 1.1 ECO with the route repair (routed nets and their marker partners regular, incremental rip-up), with the ECO's sign-off
- Run 022: release 1.1 by the whole flow, with the error handshake's reset, the shift SDC's clock gates and the generation copy bound: SIGNOFF FAIL on signal slew at FF, clock-tree slew over the target
- Run 023: a repeater for a register-file branch wire at global route, judged at global route only
- Run 024: release 1.1 with the lclk error bits cleared by power-on reset alone, a 35% slew margin at global route and repeaters on slow clock wires: SIGNOFF PASS, and every project check passed; make signoff in a clean clone of 617f982 rebuilt the same layout and passed again

RTL freeze
----------

Release 1.0's RTL was frozen at commit ``5f73433``. Release 1.1's RTL, with
ERR_FIRST and the fixes of the error bits' resets, is that of commit
``51dbca0``, the last commit that changes ``rtl/``. Runs 004 and 005 called
for no further RTL change before release 1.0, and the outline stayed as fixed
then. The routed
areas of run 004, from which the outline at 54% utilization is fixed, are
given in the table below.

==========================================  ============
Item                                        Area (um2)
==========================================  ============
Standard cells, routed (run 004)            8,341.5
Macros (19 register files)                  4,868.9
Total                                       13,210.4
Core at 54% utilization                     24,463.7
Core of runs 002 to 005, 216.4 x 108.0      23,367.4
==========================================  ============

The core of runs 002 to 008 held the routed design at 56.5%. From run 009
on, the floorplan's growth allowance is the measured 18.4% (cells grew from
the scan netlist, 7,045.0 um2, to routing), which gives a core of
222.48 x 110.16 um, 24,508.4 um2. Run 009 fills it to 54.73%. From run 013
on, this core is a constant of the floorplan.
