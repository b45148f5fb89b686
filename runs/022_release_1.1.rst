.. ===========================================================================
.. 022_release_1.1.rst
.. Run 022: release 1.1 by the whole flow, with the reset and SDC fixes
.. ===========================================================================

=====================================================================
Run 022: Release 1.1 by the whole flow, with the reset and SDC fixes
=====================================================================

---------
1. Run
---------

Three faults changed the RTL and the constraints of the laid-out design:

- An ingress error event that waited in the fclk-to-cclk error handshake was
  lost when a datapath reset followed within a few fclk cycles, because the
  handshake's fclk side was cleared by the datapath state reset.
- The committed shift SDC held ``scan_en`` at 1, which OpenSTA carries onto
  every clock gate's SE and then passes no clock edge through the gate. In
  sign-off's shift view the gated registers had no clock and no check.
- The fclk copies of the generation and the flag limit have an 818 ps
  window from the lclk edge that changes the words, less the lclk insertion
  over fclk's, but were bound only by the 909 ps crossing bound.

The ERR_FIRST patch of release 1.1 was applied to ``rtl/`` and ``tb/`` with
the fixes (commits ``ca38d1a`` and ``3c1a36f``), and the block was built
again by the whole flow instead of the ECO of runs 020 and 021.
``make signoff THREADS=12`` ran in the working checkout into an empty build,
from 17:45 to 22:18 UTC. The flow's inputs are those of ``3c1a36f``
and the bench that of ``781e3cb``; the commits after them up to ``523a492``
change documents, run records and the report of section 5 only. The stage
times, from ``logs/runtime.txt``, are given in the table below.

==================================================  ==========  ============
Stage                                               Time        Peak memory
==================================================  ==========  ============
synthesis, floorplan, power grid                    3.3 min     1.1 GB
placement                                           12.7 min    2.0 GB
clock tree, scan order, scan repair, shift and      18.1 min    1.6 GB
south hold
global routing                                      17.1 min    2.7 GB
detailed routing                                    115.3 min   27.5 GB
ECO, func and shift                                 4.4 min     2.1 GB
finish (fill, GDS)                                  7.3 min     19.9 GB
final reports, pictures, views                      12.9 min    2.9 GB
==================================================  ==========  ============

Global routing ended with no overflow, and detailed routing with 0
violations after its last iteration.

---------
2. Result
---------

``make signoff`` ended with an error. Its sign-off run ended::

    SIGNOFF FAIL lifford_ord (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

Electrical failed on signal slew at FF (section 6). Every other check
passed: the bench (12 runs, the new error-and-reset cases included),
coverage (100% lines, 99.30% branches), mutants (30 of 30, and 19 of 20 in
control logic; the survivor is ``~pull_head_bogus`` stuck at 1 in the cache
queue's read enable, ``rtl/ord_egress.sv`` line 239, as in run 021), the
first-error priority fault, equivalence, crossings, slack, clocks, DRC, LVS,
IR and power. Lines of the sign-off report
(``build/signoff/full/report.json``)::

    slack        setup/func/SS 0.007148 ns, u_ingress.in_io_hdr[27]_reg/QN to u_io_queue.g_payload[7].u_payload.u_macro/waddr_in[3]
    slack        setup/shift/SS 0.12317 ns, u_clock_reset.generation[4]_reg/QN to u_clock_reset.fclk_generation[4]_reg/D
    slack        hold/func/FF 0.004965 ns, w_req[7] to u_ingress.in_req[7]_reg/D
    clocks       slew/func/TT 53.685 ps (at most 60), scan_lockup_169/CLK; 0 of 11145 pins over
    clocks       port_skew/func/SS/lclk 0.027542 ns (at most 0.05), 0 of 1474 port registers over
    clocks       port_skew/func/SS/fclk 0.031384 ns (at most 0.04545), 0 of 1247 port registers over
    electrical   slew/func/FF 19 pins over; worst _42418_/B 0.3325 ns (at most 0.32)
    ir           drop/VDD 2.2624 % (at most 3), 14.3 mV; drop/VSS 2.2022 % (at most 3), 13.9 mV
    power        198.4 mW on the run test=workload, mode func, corner SS
    drc          note: the deck ran on 56 of the die's 276 windows; --seed draws others

The record check wrote the run's figures to ``runs/signoff.csv``. The
shift setup of sign-off is now the 400 ps bound on the generation copy.
Before the run the bench and coverage alone ran in
``signoff run --only lock,design,bench,coverage -j 3`` beside the detailed
route and passed in 2,925 s.

---------
3. Stages
---------

The ECO's functional pass read, on the routed extraction::

    eco func before: setup -5.6 ps, TNS -24.2 ps, hold 4.0 ps, slew slow 28, slew fast 20
    eco func after slew: setup -5.6 ps, TNS -24.2 ps, hold 4.0 ps, slew slow 0, slew fast 19
    eco func after setup: setup 5.3 ps, TNS 0.0 ps, hold 4.0 ps, slew slow 0, slew fast 19
    eco func after hold: setup 5.3 ps, TNS 0.0 ps, hold 5.1 ps, slew slow 0, slew fast 19
    eco func: 94 Vt swaps, SLVT 6.05 % of cells
    eco shift before: setup 123.2 ps, TNS 0.0 ps, hold 2.4 ps, slew slow 0, slew fast 19

The ECO's slew step swaps a driver to a faster flavour; the 19 pins at FF
hang on one driver that is already SLVT (section 6). The flow's final
reports, one corner a session, read the figures below (ps).

=====  ======  ==============  =============  ===========================
Mode   Corner  Setup (worst)   Hold (worst)   Pins over their slew limit
=====  ======  ==============  =============  ===========================
func   SS      +7.1            +16.5          0
func   FF      +217.9          +5.0           19
shift  SS      +123.2          +16.5          0
shift  FF      +259.8          +5.0           19
=====  ======  ==============  =============  ===========================

The worst setup in shift is on a crossing bound, which shift keeps as in
func. Standard cells: 56,223 and 8,308.6 um2 in the flow's report; hold
buffers 6,396 (466.3 um2, 5.61%); SLVT 3,403 cells.

-----------------
4. Project checks
-----------------

The project's checks ran on the final database and its SPEF within
``make signoff``. All passed except the clock check, on clock-tree slew::

    ok    fclk: insertion 266.8 ps, limit 350 ps
    ok    fclk: skew 71.9 ps, limit 80 ps
    ok    lclk: insertion 299.6 ps, limit 350 ps
    ok    lclk: skew 58.9 ps, limit 80 ps
    ok    cclk: insertion 297.9 ps, limit 420 ps
    ok    cclk: skew 39.0 ps, limit 80 ps
    FAIL  slew: 6 clock-tree pins over 60 ps, worst 91.7 ps at clock_branch_38/A
    CHECK CLOCKS SS func FAIL: 1, SS shift FAIL: 1, FF func FAIL: 1, FF shift FAIL: 1 (FF: 5 pins, worst 87.7 ps)
    ok    hold buffers take 5.58% of the standard-cell area, limit 10%
    REPORT HOLD BUFFERS FF func PASS, FF shift PASS
    790 shifts at 100 MHz, 32 chains, 0 failing
    SCAN PASS
    XPROP PASS
    ok    SLVT: 5.92% of cells, limit 32%
    ok    utilization: 54.51%, within 50% to 60%
    CHECK CELLS PASS
    CHECK FLOORPLAN PASS
    HANDOFF STA func SS PASS, shift SS PASS, func FF PASS, shift FF PASS

The six pins over 60 ps at SS are given in the table below. Run 023 gives
the cause of the three worst.

======  ======  ========================================================
Slew    Domain  Pin
======  ======  ========================================================
91.7    fclk    ``clock_branch_38/A``
74.5    fclk    ``clock_branch_36/A``
73.8    fclk    ``clock_branch_37/A``
67.0    lclk    ``clock_branch_26/A``
62.8    fclk    ``clock_repeater_28/A``
60.6    lclk    ``clkbuf_2_1__f_u_egress.u_io_stage.entry_clk[2]/A``
======  ======  ========================================================

--------------------------------------------
5. The three faults in the result
--------------------------------------------

**Error events across a datapath reset.** The resets run of the bench now
sends two error events of either clock and a datapath reset 0 to 7 ns after
the later one. On the RTL before the fix (``ca38d1a``) it lost bit 0 in 55
of 90 fclk cases at SLOTS = 128 (53 of 90 at SLOTS = 64); on the fixed RTL
none, and every bench run passed in sign-off (section 2). Its lclk cases
pass on both RTLs: the lclk state reset comes at least seven lclk edges after
its pin, after cclk has taken any event, so the change of the lclk sticky
bits' reset is a guard and no loss was seen there.

**Gated registers in shift.** Sign-off's shift view at SS
(``build/signoff/full/timing/shift/SS/sta.tsv``) holds 180 clock gates'
SE at 0 from the committed SDC and times 25,173 setup and 24,852 hold
endpoints, as many as its func view, among them the gated output-stage
entries, for example::

    slack  max  setup  0  9.341983  u_egress.u_io_stage.g_entry[1].value[5]_reg/D  u_egress.u_io_stage.held[1]_reg/QN

Sign-off's slack check passed in both modes at SS, TT and FF.

**Generation copy.** Sign-off times the 400 ps bound at every corner, and
``make report-generation-copy`` on the final database, at SS, gave::

    copy                                   launch                                    data   setup    lclk    fclk  margin
    u_clock_reset.fclk_generation[4]_reg   u_clock_reset.generation[4]_reg          251.3    25.6   279.0   203.9   466.1
    u_clock_reset.fclk_flag_limit[0]_reg   u_clock_reset.lclk_flag_limit[0]_reg     234.3    22.9   273.9   205.0   491.8
    worst margin in the 818 ps window: 466.1 ps

The margin adds the latest lclk arrival at the launching register and the
earliest fclk arrival at the copy to the data path and setup time. The report
was added after the run had started, so ``make signoff`` did not run it; it
ran by hand on the same build.

---------------------------
6. Signal slew at FF
---------------------------

Sign-off's electrical check found 19 input pins over Liberty's 320 ps at FF,
in func and in shift, all on ``net7958``::

    fail slew/func/FF: 19 pins over; worst _42418_/B 0.3325 ns (at most 0.32), _42419_/A1 0.3325 ns (at most 0.32)

``place7958`` (``BUFx10_ASAP7_75t_SL``) drives 102 loads of the egress data
stage's entry values, 104 fF at FF. Its own output switches in 32.5 ps at FF
(101.9 ps at SS), and the pin reads 332.5 ps at FF and 317.5 ps at SS, so
the wire sets the slew and a faster flavour does not help. On global-route
wires the same pin read 233.9 ps at SS, inside the 20% margin (256 ps) with
which the global-route repair runs, while its driver was still LVT. The
routed wire of this 102-load net came out 36% slower than its global-route
estimate, more than the margin allows for. The net needs a split before
detailed routing (a fanout limit or a wider margin for such nets), which
the routed ECO stage cannot make.

------------------------
7. Before and after
------------------------

The figures of release 1.0 (run 019) and run 022 are given in the table
below.

=====================================  ================  ================
Figure                                 Run 019           Run 022
=====================================  ================  ================
setup, func SS (flow report)           +13.7 ps          +7.1 ps
hold, FF (flow report)                 +6.6 ps           +5.0 ps
lclk skew, SS                          72.9 ps           58.9 ps
fclk skew, SS                          71.2 ps           71.9 ps
lclk insertion, SS                     318.8 ps          299.6 ps
worst clock-tree slew, SS              57.7 ps           91.7 ps
hold buffers, share of cell area       4.84%             5.58%
SLVT share                             16.36%            5.92%
utilization                            54.31%            54.51%
signal pins over slew at FF            0                 19
=====================================  ================  ================
