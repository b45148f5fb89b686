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
word reaches ERR_STATUS through one cclk flop a bit, one cclk cycle later
than in release 1.0 and within the same bound of 16 cclk cycles. No port,
other register or offset changes, and ``s_irq`` is unchanged.

Release 1.1 also mends three faults of release 1.0:

- A datapath reset no longer loses an error event taken before it. The fclk
  side of the error handshake and the lclk sticky error bits are cleared by
  power-on reset alone, through the synchronisers of ``por_n`` on fclk and
  lclk, so a cclk reset keeps the lclk error events that arrive during it
  (Specification, sections 3.1 and 4.9).
- The shift SDC holds every clock gate's SE at 0, so that the registers
  behind the gates are clocked and timed in shift. Release 1.0's shift SDC
  left them without a clock in any tool that reads it.
- The fclk copies of the generation and the flag limit are bound to 400 ps,
  derived from their 818 ps window (Specification, section 4.10).

----------
2. Release
----------

Release 1.1 is built by the whole flow from the RTL, so its placement, clock
tree and routing are new; the outline, pins and pin order follow the same
scripts as release 1.0. The results are given in the table below.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
release commit              ``617f982``, whose ``make signoff`` in a clean clone gave the
                            sign-off run below; its flow inputs are those of ``db16b95``,
                            at which run 024 built the same layout
run record                  Run 024: release 1.1 with the lclk error fix and the slew
                            repairs
sign-off run                ``SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
project checks              check-scan, check-xprop, check-clocks, report-hold,
                            check-cells, report-generation-copy,
                            check-floorplan-routed, check-handoff: PASS
==========================  ==============================================================

Sign-off read setup +6.4 ps at SS and hold +2.0 ps at FF in func, and
+119.4 ps and +2.0 ps in shift, with no pin over its slew limit at any
corner (worst 279.4 ps at FF against Liberty's 320 ps). The clock check gave
lclk skew 65.6 ps, fclk 49.6 ps and cclk 46.8 ps at SS and a worst
clock-tree slew of 56.5 ps at SS and 51.8 ps at FF against 60 ps. Hold
buffers took 4.22% of the standard-cell area, SLVT 6.13% of the cells, and
utilization is 54.70%. The static IR drop is 2.24% on VDD and 2.20% on VSS.

---------------
3. Deliverables
---------------

The deliverables are those of release 1.0, built by ``make views`` into
``build/flow/views``: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and
FF, SDC of each mode and the pin order. The scan chain list is
``build/flow/scan_chains_cts.txt``; the cclk chains hold 57 and 58 flops.

--------------
4. Open Items
--------------

The open items of release 1.1 are given in the table below.

=========================  ========================================================
Item                       State
=========================  ========================================================
``writes_127_full_rate``   writes alone reach 55.68 GB/s at a 127 ns host round
                           trip, against full rate; listed in ``signoff/pending``
register-file views        typical Liberty view only, read at every corner, so
                           the timing, power and IR figures of the register
                           files are estimates
=========================  ========================================================
