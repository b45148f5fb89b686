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

The table below gives the items that stood open in ``signoff/pending`` after
run 009, with their run 009 figures. It has not yet been refreshed for run
018, whose sign-off had not given its verdict when this note was written. Of
these rows ``signoff/pending`` now holds only ``writes_127_full_rate``, so a
miss of any other row fails a sign-off run instead of standing open. The
release run states which of them remain, with its own figures.

========================  ========================================================
Item                      Run 009
========================  ========================================================
``slack``                 setup -25.6 ps at SS (func, 8 endpoints), hold -2.8 ps
                          at FF (shift, 1 endpoint)
``check_clocks``          lclk skew 132.4 ps and insertion 373.8 ps, fclk skew
                          120.2 ps, cclk insertion 435.4 ps, 31 clock-tree pins
                          over 60 ps at SS
``clocks``                port register skew 78.0 ps at 59 of 1,476 lclk port
                          registers, clock slew 120.5 ps at TT
``electrical``            34 signal pins over the 320 ps Liberty slew at SS,
                          worst 348.8 ps
``eco_stage``             the ECO stage stands outside the build of the GDS
``writes_127_full_rate``  writes alone reach 55.68 GB/s at a 127 ns host round
                          trip, full rate up to 105.8 ns
========================  ========================================================

The 71 markers of M7.W.2 that run 009 left on the grid's 1.088 um M7 straps
are no longer listed. Run 013 split the straps into straps of 0.544 um, and
the DRC deck found no judged marker on its placed grid. The release run
checks the routed layout.

Until every item is closed, the block is handed over from the best routed
database as not signed off.
