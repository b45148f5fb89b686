.. ===========================================================================
.. release_1.1.rst
.. Release 1.1 of lifford_ord for chip integration
.. ===========================================================================

=======================
lifford-ord Release 1.1
=======================

---------
1. Design
---------

Release 1.1 adds one register to ``lifford_ord``: ERR_FIRST at offset 0x018,
the first error pointer, which tells software which ERR_STATUS bit was set
first (Interface Specification, sections 8.2, 8.3 and 8.5). The fclk error
word now reaches ERR_STATUS through one cclk flop a bit, one cclk cycle later
than in release 1.0 and within the same bound of 16 cclk cycles. No port,
other register or offset changes, ``s_irq`` is unchanged, and the layout keeps
release 1.0's outline, pins, pin order, placement and clock tree. The
integration notes of release 1.0 hold for it.

----------
2. Release
----------

Release 1.1 is built as an ECO on the frozen release 1.0 database, as the
Release 1.1 Change Plan describes: the RTL and testbench changes are patches
in ``eco/``, and the ECO's scripts copy the changed registers' fan-in cones
from the patched synthesis into release 1.0's final database, place and
repair them locally, route only the changed nets, repair those routes
against the held nets that share a rule marker with them, and finish as
release 1.0 does. ``make signoff`` builds and signs off release 1.0, then
applies the ECO and runs the ECO's sign-off configuration
(``signoff/lifford_ord_eco.toml``) with the project's checks on the ECO's
database. The results are given in the table below.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
release commit              none, as release 1.1 is not signed off; run 021 ran the
                            ECO scripts of ``37e8677``
run record                  Run 021: release 1.1 ECO with the route repair
start database              release 1.0's final database (run 019, with finish rerun
                            with the router's DRC check in strips)
ECO sign-off run            ``SIGNOFF FAIL lifford_ord_eco (not signed off): 28 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, record``
frozen and own bounds       placement, clock tree, pins, pin order and outline kept;
                            311 cells added (at most 350), 94 removed (at most 120),
                            0 resized, 0 moved, 1,099 nets rerouted (at most 1,300)
project checks              check-scan, check-xprop, check-clocks, report-hold,
                            check-cells, check-floorplan-routed: PASS on the ECO's
                            database
hand-off STA check          PASS in func and shift at SS and FF on the ECO's views
==========================  ==============================================================

Release 1.1 is not signed off. Its sign-off routing check finds 3 LEF
corner-spacing markers on M3 on nets that the ECO moved (183 in run 020),
listed in ``signoff/pending`` (section 4). The DRC deck found nothing in its
windows; the check failed only on its run-020 row in ``signoff/pending``,
which is now removed, and was not run again. Every other check passed,
equivalence with the patched synthesis, the RTL comparison, crossings, the
frozen check and the ECO's own bounds included.

The flow's final reports of the ECO's database give setup +13.1 ps at SS,
hold +6.5 ps at FF in func and +5.4 ps at SS in shift, against +13.7, +6.6
and +5.3 ps in release 1.0. The clock check gave lclk skew 72.9 ps, fclk 71.6
ps and cclk 48.7 ps at SS, hold buffers took 4.81% of the standard-cell area,
and utilization is 54.40%.

---------------
3. Deliverables
---------------

The deliverables are those of release 1.0, built from the ECO's database by
``make eco-views`` into ``build/eco/flow/views``: GDS, netlist, SPEF,
abstract LEF, Liberty at SS, TT and FF, SDC of each mode and the pin order.
The scan chain list of release 1.1 is ``build/eco/flow/scan_chains_cts.txt``.

--------------
4. Open Items
--------------

The open items of release 1.1 are given in the table below. Those of release
1.0 (lifford-ord Release 1.0, section 4) hold for it as well.

=========================  ========================================================
Item                       State
=========================  ========================================================
``writes_127_full_rate``   writes alone reach 55.68 GB/s at a 127 ns host round
                           trip; listed in ``signoff/pending``, so the design is
                           not signed off by the specification's rule
clean-clone build          ``make signoff`` from a clean clone, which rebuilds
                           release 1.0 and then the ECO, has not run; runs 020
                           and 021 ran the ECO in a build whose release 1.0
                           stages are run 019's
routing                    sign-off's routing check finds 3 LEF corner-spacing
                           markers on M3 (183 in run 020): two beside an fclk
                           leaf net that the route repair moved, and one that the
                           router does not report; listed in ``signoff/pending``
register-file views        typical Liberty view only, read at every corner
=========================  ========================================================
