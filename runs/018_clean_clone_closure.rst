.. ===========================================================================
.. 018_clean_clone_closure.rst
.. make signoff from a clean clone with the fixes of runs 015 to 017
.. ===========================================================================

=====================================================
Run 018: make signoff from a clean clone of main
=====================================================

1. Run
------

``make signoff THREADS=12`` ran in a fresh clone of main beside the locked
limits, so that sign-off's lock check applied. The clone was made at commit
``1aa6d7d`` and moved to ``38d6c79`` while placement ran. That commit adds
the clock step of the ECO and changes no input of the stages before it. Every
stage was rebuilt, from synthesis through placement, the clock tree, global
routing, detailed routing, the ECO, finish and the views, and then the whole
``signoff run --record`` ran beside the project's checks. It joins the fixes
of the runs below.

==========  ==============================================================
Run         Fix
==========  ==============================================================
015         clock gates cloned at their register clusters, shallower cclk
            tree
016         names of clones and twins without brackets or escapes
017         south outputs repaired for hold at the fast corner alone, cclk
            registers within 50 um of their median, s_cclk port buffer at
            its pin before the tree, a second setup and hold pass on global
            wires at a 20% slew margin, balance moves limited to one a net
            and undone above 60 ps
018         ECO step of early or late clock gates and leaf buffers by one Vt
            flavour towards their clock's mean, two rounds
==========  ==============================================================

Stage times: placement 10.2 min, the clock tree with the scan order, scan
repair, shift hold and south hold about 11 min, global routing 13.0 min,
detailed routing 115.6 min at a peak of 29.7 GB (run 014: 91.1 min), the two
ECO passes 7.1 min.

2. Clocks by stage
------------------

The cclk step moved 10 of 105 cclk registers, and the south outputs read
+27.4 ps of hold at FF alone in func and shift before their session, which
then added no buffer. Skew, latest arrival and mean per clock at SS in func
are given in the table below (ps). After the tree and on global wires they
come from the stages' own reports with their estimates, and after the ECO's
clock step from the ECO's report on the routed extraction.

=====  ===================  ===================  ===================
Clock  Clock tree           Global route         Routed, after ECO
=====  ===================  ===================  ===================
lclk   88.3, 331.7, 290.2   87.3, 330.7, 288.2   72.9, 318.8, 279.1
fclk   93.4, 295.2, 255.9   73.4, 275.0, 255.1   71.2, 261.1, 240.1
cclk   52.4, 335.5, 305.3   51.6, 325.7, 303.7   49.2, 325.0, 305.0
=====  ===================  ===================  ===================

On global wires the worst tree slew read 58.4 ps (lclk), 49.0 ps (fclk) and
48.5 ps (cclk). The gate round undid 1 of its moves for slew, and the two
later rounds widened lclk and were undone. The repair on global wires found
207 slew violations and put 334 buffers on 196 nets, the hold repair added
226 and then 3 buffers, and the stage ended at setup +4.2 ps and hold
+10.0 ps with no overflow. Detailed routing ended with no violation.

The ECO's clock step made 307 Vt swaps in two rounds, 296 of them in
``u_egress``: 211 early lclk buffers one or two flavours slower (172 SLVT to
LVT, 39 LVT to RVT), 42 early clock gates LVT to RVT, 48 late clock gates LVT
to SLVT, and 6 on fclk. It took lclk's skew to 72.9 ps. It cost setup (-22.3 to -31.0 ps, TNS -464.2 ps), which the
setup step then recovered::

    eco func before: setup -22.3 ps, TNS -90.6 ps, hold -0.0 ps, slew slow 8, slew fast 0
    eco func after clock round 2: setup -31.0 ps, TNS -464.2 ps, hold -0.0 ps, slew slow 8, slew fast 0
    eco func after slew: setup -31.0 ps, TNS -464.2 ps, hold -0.0 ps, slew slow 0, slew fast 0
    eco func after setup: setup 5.0 ps, TNS 0.0 ps, hold -0.0 ps, slew slow 0, slew fast 0
    eco func after hold: setup 5.0 ps, TNS 0.0 ps, hold 3.6 ps, slew slow 0, slew fast 0
    eco func: 364 Vt swaps, SLVT 16.72 % of cells
    eco shift after hold: setup 344.0 ps, TNS 0.0 ps, hold 4.1 ps, slew slow 0, slew fast 0

The clock step keeps the setup slack at a unit's register outputs, but a
faster clock gate takes setup from its own enable check, which the step does
not read. That is the likely cause of the loss; the paths were not read.

3. Final database
-----------------

The flow's final reports, one corner a session, read the figures below (ps).
No pin is over its slew, capacitance or fanout limit at SS.

=====  ======  ==============  =============
Mode   Corner  Setup (worst)   Hold (worst)
=====  ======  ==============  =============
func   SS      +13.7 (fclk)    +6.7 (fclk)
func   FF      +184.7          +6.6
shift  SS      +344.0          +5.3
shift  FF      +584.1          +6.7
=====  ======  ==============  =============

Standard cells: 55,381 (8,261.2 um2). The south outputs read +78.1 ps of
hold at SS and +38.3 ps at FF (run 014: -3.4 ps at FF).

4. Project checks
-----------------

Every project check passed on the final database and its SPEF::

    CHECK CLOCKS SS func PASS, SS shift PASS, FF func PASS, FF shift PASS
    ok    lclk: skew 72.9 ps, limit 80 ps
    ok    fclk: skew 71.2 ps, limit 80 ps
    ok    cclk: skew 49.2 ps, limit 80 ps
    ok    lclk: insertion 318.8 ps, limit 350 ps
    ok    slew: worst 57.7 ps over 14917 clock-tree pins, limit 60 ps
    ok    hold buffers take 4.84% of the standard-cell area, limit 10%
    REPORT HOLD BUFFERS FF func PASS, FF shift PASS
    790 shifts at 100 MHz, 32 chains, 0 failing
    SCAN PASS
    XPROP PASS
    ok    SLVT: 16.36% of cells, limit 32%
    ok    utilization: 54.31%, within 50% to 60%
    CHECK CELLS PASS
    HANDOFF STA func SS PASS, shift SS PASS, func FF PASS, shift FF PASS

The hold buffers by cause at FF in func are given in the table below.

================  =======  ========  ======  =====
Cause             Buffers  Area um2  Share   Spare
================  =======  ========  ======  =====
lclk and cclk     180      13.12     0.16%   172
SRAM pins         70       5.10      0.06%   10
scan chains       325      23.69     0.28%   25
west inputs       4,045    294.88    3.55%   566
east inputs       175      12.76     0.15%   25
south inputs      161      11.74     0.14%   156
gated subtrees    458      33.39     0.40%   246
one subtree       101      7.36      0.09%   87
total             5,515    402.04    4.84%   1,287
================  =======  ========  ======  =====

The scan shift check ran outside ``make signoff``. The clone was moved to
``38d6c79`` after make had read its Makefile, and that commit also adds the
clock script to the ECO's stamp inputs. The check's sub-make computed the
new stamp and started the ECO again while sign-off was reading the final
database. That ECO was stopped before it wrote anything (``eco.odb`` and
``final.odb`` kept their times), and the check's own command
(``checks/scan_shift/scan_shift.sh build/flow/final.v
build/flow/scan_chains_cts.txt build/checks/scan``) then ran on the same
files and passed. ``make signoff`` therefore reports check-scan as failed.

5. Sign-off
-----------

The whole sign-off run ended::

    SIGNOFF PASS lifford_ord: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of its report (``build/signoff/full/report.json``)::

    slack        setup +13.7 ps (func SS), hold +6.6 ps (func FF)
    clocks       port_skew/func/SS/lclk 0.025388 ns (at most 0.05), 0 of 1469 port registers over
    clocks       port_skew/func/SS/fclk 0.018513 ns (at most 0.04545), 0 of 1248 port registers over
    ir           drop/VDD 2.2454 % (at most 3), 14.1 mV; drop/VSS 2.2124 %
    electrical   slew/func/SS 0 pins over; worst _60744_/C 0.3111 ns (at most 0.32)
    power        198.3 mW
    drc          note: the deck ran on 56 of the die's 276 windows

The figures against run 014 are given in the table below.

==============================  ==========================  ==========================
Figure                          Run 014                     Run 018
==============================  ==========================  ==========================
Verdict                         FAIL, 22 passed             PASS, 28 passed
Setup, SS                       +11.4 ps                    +13.7 ps
Hold                            -18.5 ps (FF)               +6.6 ps (FF)
lclk skew, SS (clock check)     124.3 ps (flow report)      72.9 ps
Port skew lclk, SS              63.7 ps at 19 registers     25.4 ps, none over
Signal slew over 320 ps         7 SS, 5 FF                  none
IR drop, VDD                    not judged                  2.25%
Hold buffers                    not read                    4.84%
Cells (flow report)             55,021                      55,381
Utilization (check-cells)       53.72%                      54.31%
==============================  ==========================  ==========================

The stopped ECO rerun overwrote ``logs/eco_func.log``. The ECO figures above
were read from that log before, at 12:45 to 12:50 UTC.

``make signoff`` exited with check-scan failed, for the cause in section 4,
and every other job passed. CI was not run on commit ``38d6c79``.

``signoff run --release`` then ran on the same build (its own ``--out``),
with the clone's ``runs/signoff.csv`` as the record had written it, and
ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is not yet the release run that the release note asks for, which starts
from a clean clone of the release commit.
