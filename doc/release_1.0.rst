.. ===========================================================================
.. release_1.0.rst
.. Release 1.0 of lifford_ord for chip integration
.. ===========================================================================

=======================
lifford-ord Release 1.0
=======================

---------
1. Design
---------

Release 1.0 hands ``lifford_ord``, the CXL.cache and CXL.io ordering merger of
one x16 port, to the accelerator's top level. The block is one flat ASAP7
level with 19 two-clock register files, clocked by fclk (1.1 GHz) on the west
edge and lclk (1.0 GHz) on the east edge, with cclk (lclk divided by two)
forwarded on ``s_cclk`` with the AXI4-Lite port on the south edge. The
lifford-ord Integration Notes describe how it is placed, clocked, reset,
scanned and fed.

----------
2. Release
----------

The release is built by ``make signoff`` from a clean checkout of the release
commit, which rebuilds every stage from synthesis to GDS and the hand-off
views and runs ``signoff run`` with the project's checks beside it.
``make check-handoff check-handoff-faults`` then reads the views in plain
OpenSTA. The release run fills in the table below.

=====================  ==============================================
Item                   Value
=====================  ==============================================
release commit         filled in by the release run
run record             filled in by the release run
``signoff run``        verdict line of the release run
project checks         results of the release run
hand-off STA check     ``make check-handoff`` result of the release run
=====================  ==============================================

---------------
3. Deliverables
---------------

The release contains the files in the table below. The views are built from
the release commit and are not kept in the repository.

===========================  =====================================================
Item                         Source
===========================  =====================================================
RTL and testbench            ``rtl/``, ``tb/``
constraints, func and shift  ``constraints/``, and the hand-off SDC of each mode
pin order                    ``make pin-order`` (``lifford_ord_pins.txt``)
hold-buffer area by cause    ``make report-hold``
routed database              ``make finish`` (``final.odb``)
GDS and abstract LEF         ``make views``
Liberty at SS, TT and FF     ``make views``
routed netlist and SPEF      ``make views``
integration notes            lifford-ord Integration Notes
interface                    lifford-ord Interface Specification
===========================  =====================================================

The Liberty views rest on the typical-only view of the register files and are
estimates at their pins. They carry no arcs for the south port and
``scan_in``/``scan_out[31:30]``, which are timed flat from the netlist, the
SPEF and the hand-off SDC. One SPEF serves every corner, since the kit's
extraction rules hold one corner.

--------------
4. Open Items
--------------

Run 018, a ``make signoff`` of commit ``38d6c79`` from a clean clone, ended
its sign-off run with ``SIGNOFF PASS lifford_ord: 28 passed``. Its project
checks of clocks, four-state reset, hold buffers, cells and the hand-off
views passed. The items that it missed or did not check are given in the
table below with their run 018 figures. The release run states which of them
remain, with its own figures.

========================  ========================================================
Item                      Run 018
========================  ========================================================
``check-scan``            its make target started to rebuild the ECO stage and
                          was stopped, so ``make signoff`` failed; the check's
                          own command then passed on the same netlist
``writes_127_full_rate``  writes alone reach 55.68 GB/s at a 127 ns host round
                          trip, full rate up to 105.8 ns
========================  ========================================================

The items of run 009 that run 018 closed are no longer listed. Sign-off of
run 018 read setup slack 13.7 ps and hold slack 6.6 ps, no electrical or
clock miss and no judged DRC marker on the routed layout, and the project's
clock check read lclk skew 72.9 ps and the worst clock-tree slew 57.7 ps at
SS. The ECO stage ran in the build of the GDS. ``signoff/pending`` holds only
``writes_127_full_rate``.

The release run, a ``make signoff`` from a clean clone of the release commit
followed by ``signoff run --release`` on its build, has not been run.
