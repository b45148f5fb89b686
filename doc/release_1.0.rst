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
views and runs ``signoff run`` with the project's checks beside it. Run 019
did so, and the table below gives its results.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
release commit              ``d111c3a``
run record                  Run 019: make signoff from a clean clone, release 1.0
``make signoff``            ran from start to end in a clean clone of ``d111c3a`` beside
                            the locked limits, 14:24:59 to 17:28:51 UTC on 2026-12-25,
                            and ended without an error
``signoff run``             ``SIGNOFF PASS lifford_ord: 28 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults, record``
``signoff run --release``   ``SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults``, on the same build
project checks              check-clocks, check-scan, check-xprop, report-hold,
                            check-cells: PASS
hand-off STA check          ``make check-handoff``: PASS in func and shift at SS and FF
==========================  ==============================================================

Commits after ``d111c3a`` change documents, run records and project checks
outside the flow's stages; they change no input of any stage. One of them,
``f6a5a1d``, mends the floorplan check, which at ``d111c3a`` stopped on a
routed database; ``make check-floorplan-routed`` of that commit passed on run
019's final database, with every pin on its planned edge, layers and half.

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

Run 019 gave SIGNOFF PASS from the sign-off command, and every project check
passed, with one requirement missed and listed: writes alone at a 127 ns host
round trip reach 55.68 GB/s, not full rate (first row of the table below).
By the specification's rule a listed miss leaves the design not signed off.
Its figures: setup slack +13.7 ps at SS in
func, hold slack +6.6 ps at FF, lclk port skew 25.4 ps with no port
register over, no signal pin over its slew limit, static IR drop 2.25% on
VDD and 2.21% on VSS, power 198.3 mW, and no judged DRC marker. The
project's clock check read lclk skew 72.9 ps, fclk 71.2 ps and cclk 49.2 ps,
lclk insertion 318.8 ps and the worst clock-tree slew 57.7 ps at SS, and
hold buffers took 4.84% of the standard-cell area at FF. The open items are
given in the table below.

========================  ========================================================
Item                      Run 019
========================  ========================================================
``writes_127_full_rate``  writes alone reach 55.68 GB/s at a 127 ns host round
                          trip, and full rate up to 105.8 ns, as the
                          lifford-ord Specification, section 7, derives;
                          listed in ``signoff/pending``
ECO clock step            costs setup at the enables of clock gates that it moves
                          to RVT, which the ECO's setup step recovers
                          (lifford-ord Design Review, finding C16)
DRC sample                sign-off's DRC deck ran on 56 of the die's 276 windows;
                          13 more draws by ``--seed`` passed, about 208 windows
                          in all, and no further draws are made
finish memory             finish peaked at 46.2 GB at 12 threads in run 019; the
                          router's DRC check now runs in strips (20.8 GB), which
                          leaves final.def, final.v and the GDS unchanged
register-file views       the register files have a typical Liberty view only,
                          read at every corner
========================  ========================================================
