.. ===========================================================================
.. 019_release_run.rst
.. Release run: make signoff from a clean clone of the release commit
.. ===========================================================================

=========================================================
Run 019: make signoff from a clean clone, release 1.0
=========================================================

1. Run
------

``make signoff THREADS=12`` ran in a fresh clone of main at commit
``d111c3a`` beside the locked limits, so that sign-off's lock check applied.
The clone stayed on that commit and was not touched while make ran, from
14:24:59 to 17:28:51 UTC (3 h 04 min). Every stage was rebuilt from
synthesis through placement, the clock tree, global routing, detailed
routing, the ECO, finish and the views, and then the whole ``signoff run
--record`` ran beside the project's checks. ``d111c3a`` differs from run
018's ``38d6c79`` in documents and run records only, so the flow and its
inputs are those of run 018.

The stage times, from ``logs/runtime.txt``, are given in the table below.

==================================================  ==========  ============
Stage                                               Time        Peak memory
==================================================  ==========  ============
synthesis, floorplan, power grid                    2.0 min     1.1 GB
placement                                           8.7 min     2.1 GB
clock tree, scan order, scan repair, shift and      11.7 min    1.7 GB
south hold
global routing                                      13.3 min    2.8 GB
detailed routing                                    99.9 min    28.5 GB
ECO, func and shift                                 6.9 min     2.1 GB
finish (fill, GDS)                                  4.2 min     46.2 GB
final reports, pictures, views                      9.8 min     3.1 GB
sign-off run and project checks                     27.0 min
==================================================  ==========  ============

Detailed routing took 99.9 min, against 115.6 min in run 018 on the same
global route; the cause of the difference was not looked for.

2. Result
---------

``make signoff`` ended without an error. Every job of its sign-off step
passed: the sign-off run, check-scan, check-xprop, check-clocks,
report-hold, check-cells and check-handoff. The whole sign-off run ended::

    SIGNOFF PASS lifford_ord: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/lifford_ord.toml --release -j 12 --out
build/signoff/release`` then ran on the same build and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 17:30 to 17:58 UTC (1,673 s to its last timed check), and no
check failed.

While ``--release`` ran and after it, the planted-fault copy of the
floorplan check (``faults/final_faults.odb``), the logs of section 6 and the
placement timing reports (which ``make check-floorplan`` builds and ``make
signoff`` does not) were written into the same build; sign-off reads none of
them.

The build is the same as run 018's. The global-route log reads the same
lines as run 018's, and the ECO's summary lines are those that run 018's
record quotes. The final netlist (``final.v``) and DEF are
byte-identical to run 018's, the SPEF differs only in its date line, and
KLayout's layout compare finds the two GDS files identical (their headers
carry the date). ``runs/signoff.csv``, which the record step wrote in the
clone, is identical to the committed file of run 018. Every figure below
was read from run 019's build and equals run 018's.

Lines of the sign-off report (``build/signoff/full/report.json``)::

    slack        setup/func/SS 0.013714 ns, u_ingress.in_io_hdr[28]_reg/QN to u_cache_queue.g_macro128.u_header.u_macro/wdata_in[62]
    slack        hold/func/SS 0.006684 ns, scan_in[0] to u_ingress.in_io_data[449]_reg/SI
    clocks       port_skew/func/SS/lclk 0.025388 ns (at most 0.05), 0 of 1469 port registers over
    clocks       port_skew/func/SS/fclk 0.018513 ns (at most 0.04545), 0 of 1248 port registers over
    electrical   slew/func/SS 0 pins over; worst _60744_/C 0.3111 ns (at most 0.32)
    ir           drop/VDD 2.2454 % (at most 3), 14.1 mV; drop/VSS 2.2124 % (at most 3), 13.9 mV
    power        198.3 mW on the run test=workload, mode func, corner SS
    drc          note: the deck ran on 56 of the die's 276 windows; --seed draws others
    figures      setup_slack_ns=0.013714 hold_slack_ns=0.006573 cell_area_um2=8314.5 power_mw=198.33

3. Stages
---------

The ECO's functional pass read, on the routed extraction::

    eco func before: setup -22.3 ps, TNS -90.6 ps, hold -0.0 ps, slew slow 8, slew fast 0
    eco func after clock round 1: setup -31.0 ps, TNS -464.2 ps, hold -0.0 ps, slew slow 8, slew fast 0
    eco func after clock round 2: setup -31.0 ps, TNS -464.2 ps, hold -0.0 ps, slew slow 8, slew fast 0
    eco func after slew: setup -31.0 ps, TNS -464.2 ps, hold -0.0 ps, slew slow 0, slew fast 0
    eco func after setup: setup 5.0 ps, TNS 0.0 ps, hold -0.0 ps, slew slow 0, slew fast 0
    eco func after hold: setup 5.0 ps, TNS 0.0 ps, hold 3.6 ps, slew slow 0, slew fast 0
    eco func: 364 Vt swaps, SLVT 16.72 % of cells
    eco shift after hold: setup 344.0 ps, TNS 0.0 ps, hold 4.1 ps, slew slow 0, slew fast 0

Its clock step made 307 swaps and ended at lclk skew 72.9 ps, fclk 71.2 ps
and cclk 49.2 ps. The flow's final reports, one corner a session, read the
figures below (ps), with no pin over its slew, capacitance or fanout limit.

=====  ======  ==============  =============
Mode   Corner  Setup (worst)   Hold (worst)
=====  ======  ==============  =============
func   SS      +13.7           +6.7
func   FF      +184.7          +6.6
shift  SS      +344.0          +5.3
shift  FF      +584.1          +6.7
=====  ======  ==============  =============

Standard cells: 55,381 (8,261.2 um2 in the flow's report).

4. Project checks
-----------------

Every project check passed on the final database and its SPEF, within
``make signoff``::

    CHECK CLOCKS SS func PASS, SS shift PASS, FF func PASS, FF shift PASS
    ok    lclk: skew 72.9 ps, limit 80 ps
    ok    fclk: skew 71.2 ps, limit 80 ps
    ok    cclk: skew 49.2 ps, limit 80 ps
    ok    lclk: insertion 318.8 ps, limit 350 ps
    ok    fclk: insertion 261.1 ps, limit 350 ps
    ok    cclk: insertion 325.0 ps, limit 420 ps
    ok    slew: worst 57.7 ps over 14917 clock-tree pins, limit 60 ps
    REPORT HOLD BUFFERS FF func PASS, FF shift PASS
    ok    hold buffers take 4.84% of the standard-cell area, limit 10%
    790 shifts at 100 MHz, 32 chains, 0 failing
    SCAN PASS
    XPROP PASS
    ok    SLVT: 16.36% of cells, limit 32%
    ok    utilization: 54.31%, within 50% to 60%
    CHECK CELLS PASS
    HANDOFF STA func SS PASS, shift SS PASS, func FF PASS, shift FF PASS

5. Hold-buffer report
---------------------

``make report-hold`` on the final database, at FF, gave the table below
(standard cells 56,600 and 8,314.49 um2 without fill, decap, taps and
macros; 2,162 timed paths, one for each run of buffers in series).

================  =================================  =================================
Cause             func: buffers, um2, share, spare   shift: buffers, um2, share, spare
================  =================================  =================================
lclk and cclk     180, 13.12, 0.16%, 172             132, 9.62, 0.12%, 98
SRAM pins         70, 5.10, 0.06%, 10                70, 5.10, 0.06%, 10
scan chains       325, 23.69, 0.28%, 25              325, 23.69, 0.28%, 20
west inputs       4,045, 294.88, 3.55%, 566          4,045, 294.88, 3.55%, 465
east inputs       175, 12.76, 0.15%, 25              175, 12.76, 0.15%, 0
south inputs      161, 11.74, 0.14%, 156             179, 13.05, 0.16%, 174
west outputs      0                                  0
east outputs      0                                  0
south outputs     0                                  0
gated subtrees    458, 33.39, 0.40%, 246             462, 33.68, 0.41%, 250
one subtree       101, 7.36, 0.09%, 87               127, 9.26, 0.11%, 113
no timed path     0                                  0
total             5,515, 402.04, 4.84%, 1,287        5,515, 402.04, 4.84%, 1,130
================  =================================  =================================

The west inputs take most of it: every input budget has a minimum delay of
0, and the west edge has 1,240 interface pins (lifford-ord Design
Review, finding C4). The table also stands in the Integration Notes,
section 10.

6. Pin order
------------

``make pin-order`` wrote ``build/flow/views/lifford_ord_pins.txt`` from the
routed database; it is byte-identical to run 018's. The Integration Notes,
section 5.1, give its counts by edge.

Pins by edge and layer, with the first and last of each edge (positions in
um from the die's south-west corner, along the edge)::

    edge   pins   layers              first                        last
    west   1,242  M4 621, M6 621      w_req_valid  M4  112.284     w_io_data[511]  M6    2.192
    east   1,289  M4 645, M6 644      e_req_valid  M4  112.284     e_io_data[511]  M4    2.220
    south    109  M5 55, M7 54        s_awvalid    M5    2.028     cclk_rst_n      M5  221.340
    north     66  M5 33, M7 33        test_mode    M5    2.700     scan_out[31]    M7  220.688

The floorplan check holds each pin to its planned edge, layers and half of
the edge. It is not a target of ``make signoff``, and as committed at
``d111c3a`` it stopped on a routed database, in its routing part, with
``Invalid method`` (it called a ``dbWire`` method that does not exist; CI runs
it on the placed database, which has no signal wire). Commit ``f6a5a1d``
walks each wire with the wire decoder and traces the scan links through the
lockup latches. ``make check-floorplan-routed`` of that commit then ran on
run 019's final database, with no stage rebuilt::

    ok    pins: 2708 ports on their planned edges and layers
    ok    pins: west and east groups in their halves and the 12 um centre band
    ok    routing: none of 59151 routed signal nets reaches above M7
    ok    chains: 10781 scan flops on 32 chains, each in one clock domain
    CHECK FLOORPLAN PASS

``make check-floorplan-routed-faults`` plants a signal wire on M8 and a cut
at a lockup latch's data input in a copy, and the check failed it with both::

    FAIL  routing: 1 of 59152 routed signal nets reach above M7
    FAIL  chain 6: 1 links not wired scan_in, SI from QN, to scan_out

``make check-floorplan`` and ``make check-floorplan-faults`` of ``f6a5a1d``,
which CI runs, passed on run 019's placed database (``routing: no signal net
is routed yet``) and failed its planted copy with 6 faults reported.

``make check-handoff-faults`` also ran on run 019's views and failed its
planted SDC as it must::

    FAIL  SDC missing_port.sdc: 1 warnings, first: Warning 366: missing_port.sdc line 185, port 'w_req_spare' not found.
    HANDOFF STA func SS FAIL: 1

7. Setup cost of the ECO's clock step
-------------------------------------

Run 018's record gave the clock step's setup loss (-22.3 to -31.0 ps, TNS
-90.6 to -464.2 ps) a likely cause that had not been read. The paths were
read on run 018's routed database and extraction (``routed.odb``,
``routed.spef``) with ``runs/scripts/clock_step_paths.tcl``, at 2 threads
beside this run. It times the design as the ECO's functional pass does,
lists the worst setup slack of each of 2,000 endpoints at SS, applies the
263 swaps of the clock step's first round as the ECO log printed them, and
lists them again. The log held the first round only, since the stopped ECO
rerun of run 018 had overwritten it.

The worst slack moved from -22.3 to -31.0 ps, as the ECO reported. Of the
27 endpoints then below zero, 25 are clock-gate enables (``ENA``) in
``u_egress.u_data_stage`` and ``u_egress.u_io_stage`` and 2 are the
register-file read addresses that were already the worst before the step.
Each of the 25 is among the 44 gates that the round moved from LVT to RVT
because their registers arrived early. For the gate
``u_egress.u_data_stage.g_entry_2_.u_clock_gate_clone_1``::

    before   ICGx3_ASAP7_75t_L   arrival 1053.58 ps   library setup time -60.59 ps   slack   +2.43 ps
    after    ICGx3_ASAP7_75t_R   arrival 1048.78 ps   library setup time -93.18 ps   slack  -25.51 ps

The RVT gate needs 32.6 ps more setup at its enable, while its clock pin
arrives at the same time. The step tests a swap by the setup slack at the
registers' outputs and the hold slack at their inputs, and does not read
the gate's own enable check. The ECO's setup step then recovered the loss
(+5.0 ps after it in run 018). This is entered as C16 in the design review;
the step was not changed for release 1.0.

8. DRC on further windows
-------------------------

Sign-off's DRC deck ran on 56 of the die's 276 windows of 10 um in the
sign-off run and again in ``--release`` (the same 56). ``signoff run
--only drc --seed N`` draws other windows; it ran on run 019's build for
seeds 1 to 13, at 7 or 8 cores, one output folder a seed
(``build/signoff/drc-seedN``). Every run ended ``PASS  drc  3 of 3 items
passed`` in 312 to 362 s, with 152,973 to 161,461 markers of 17 to 19 rules
that stock blocks break too noted and not judged.

``runs/scripts/drc_windows.py`` counts the windows that the runs checked,
naming each by the lower-left corner of its shapes on one metal layer::

    signoff/full: 56 windows, 56 new, 56 in all
    signoff/drc-seed1: 56 windows, 36 new, 92 in all
    signoff/drc-seed2: 56 windows, 26 new, 118 in all
    signoff/drc-seed3: 56 windows, 26 new, 144 in all
    signoff/drc-seed4: 56 windows, 14 new, 158 in all
    signoff/drc-seed5: 56 windows, 9 new, 167 in all
    signoff/drc-seed6: 56 windows, 9 new, 176 in all
    signoff/drc-seed7: 55 windows, 7 new, 183 in all
    signoff/drc-seed8: 55 windows, 8 new, 191 in all
    signoff/drc-seed9: 55 windows, 4 new, 195 in all
    signoff/drc-seed10: 56 windows, 8 new, 203 in all
    signoff/drc-seed11: 56 windows, 2 new, 205 in all
    signoff/drc-seed12: 56 windows, 2 new, 207 in all
    signoff/drc-seed13: 56 windows, 1 new, 208 in all

So about 208 distinct windows of 276 were checked, with no judged marker.
The count is approximate: in three runs two windows took one name. The
union grew by one or two windows a seed at the end, so the draws seem to
come from fewer than 276 windows; which windows were never drawn, and why,
was not looked for. The whole die has not been checked in one run.

9. CI
-----

``.ci/run`` ran in a fresh clone of commit ``959f5f9``, outside the folder
of the locked limits, with an empty ``HOME``, and passed in 21 min 16 s
(``real 21m16.128s``). Its sign-off part found the lock check not
applicable there, since the clone stood apart from the locked limits.
