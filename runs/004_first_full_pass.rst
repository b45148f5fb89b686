.. ===========================================================================
.. 004_first_full_pass.rst
.. First pass from synthesis to GDS and the whole sign-off run
.. ===========================================================================

=================================
Run 004: first full pass
=================================

1. Run
------

The flow ran from synthesis to detailed routing on 8 threads at commit
``5f73433`` (the RTL with the error-handshake fix, the clock tree of commit
``2b0deb4``), stage by stage with ``make cts`` and ``make route``. The ECO,
finishing, hand-off views and ``signoff run`` followed with ``make signoff``
at commit ``9bcef1c`` with the ECO script's wire-RC fix, on the same routed
database. No stage of this run started from a clean checkout, because the
stages were started as their scripts were written.

2. Stages
---------

The stage figures are given in the table below. Timing is the worst slack of
the stage's own report, one session per mode and corner: estimates up to
global routing, the flow's extraction from detailed routing on.

==============  ===========  ===========  ==========  =========  ==========
Stage           Setup, SS    Hold, FF     Overflow    DRC        Cells
==============  ===========  ===========  ==========  =========  ==========
clock tree      +22.2 ps     +5.5 ps      -           -          57,009
global route    +2.9 ps      +8.7 ps      0           -          58,874
detailed route  +4.1 ps      +2.1 ps      0           0          58,874
==============  ===========  ===========  ==========  =========  ==========

Global routing found setup at -269.4 ps and hold at -46.1 ps on its own
wires before repair, which inserted 1,809 hold buffers and left both met
(+6.3 ps and +8.4 ps with both corners in one session, +2.9 ps and +8.7 ps in
the stage reports).
Detailed routing took 4,535 s, with 18,605 violations after the first pass
and none after the seventh. The routed design has 624,179 um of wire and
635,050 vias (M2 105 mm, M3 160 mm, M4 157 mm, M5 64 mm, M6 127 mm, M7 11 mm).

3. Clock tree after routing
---------------------------

The tree was built to 50 ps of slew by estimate, with clock wires estimated
on M5. Extracted, it is much slower, as the table below shows (SS, func, all
sinks including the register-file clock pins).

=======  ==========  ===========  =========  ==============================
Clock    Skew        Insertion    Slew       Worst slew at
=======  ==========  ===========  =========  ==============================
lclk     126.8 ps    345.7 ps     154.7 ps   a leaf buffer of an io stage
fclk     86.6 ps     246.9 ps     98.5 ps    an ingress register
cclk     48.2 ps     396.4 ps     122.5 ps   a register of the south port
=======  ==========  ===========  =========  ==============================

The worst net, ``clknet_3_5__leaf_u_egress.u_io_stage.entry_clk[1]``, drives
16 leaf buffers 15 to 35 um from a BUFx16f. Extracted, it carries 24.8 fF of
wire and 4.0 kohm over its 87 resistor segments, where the estimate took
19 ohm/um on M5. Its global-route guides put 20.1 mm of the 35.2 mm of clock
wiring on M2 and M3, although the clock layers were set to M4 to M7. The
slew limit of the specification therefore needs a tree built against the
routed wire's resistance, or clock wires held on M4 and above. Neither was
done in this run.

Hold buffers take 9.10% of the standard-cell area after routing (10,408
cells, 758.7 um2). SLVT cells are 15.92% of the cells.

4. ECO
------

The ECO stage read the routed extraction (setup +6.6 ps, hold +2.1 ps with a
5 ps margin), repaired 27 slew violations with 25 buffers and 14 hold
endpoints with 14 buffers, and routed the 45 changed wires again. Its first
attempt stopped with RSZ-0089, since the stage had no wire RC for the
buffers it adds; the platform's values were then loaded.

5. Sign-off
-----------

``make signoff`` then placed fill, wrote the final database, GDS, netlist,
SPEF and views, and ran ``signoff run signoff/lifford_ord.toml -j 8``, which
ended with::

    SIGNOFF FAIL lifford_ord (not signed off): 25 passed; failed: ir, clocks, electrical, record

Fill needed fillers of every Vt flavour (``DPL-0050 No fillers found for
RVTN`` with the LVT ones alone). The checks are given in the table below.

=============  =======  ===================================================
Check          Result   Tool's line
=============  =======  ===================================================
bench          pass     16 of 16 items
coverage       pass     3 of 3 items
mutants        pass     2 of 2 items
gatesim        pass     24 of 24 items
equiv, rtl     pass     6 of 6 items each
structure      pass     7 of 7 items
crossings      pass     13 of 13 items
placement      pass     4 of 4 items
grid, macros   pass     7 of 7, 11 of 11 items
routing        pass     6 of 6 items
drc, lvs       pass     3 of 3, 7 of 7 items
power          pass     4 of 4 items
corners        pass     11 of 11 items
parasitics     pass     3 of 3 items
slack          pass     36 of 36 items
electrical     fail     slew/func/SS: 49 pins over; worst
                        u_egress.u_io_stage.g_entry[0].value[241]_reg/D
                        0.384 ns (at most 0.32)
ir             fail     drop/VDD: 11.573 % (at most 3), 72.9 mV at
                        u_io_queue.g_payload[3].u_payload.u_macro;
                        drop/VSS: 9.2663 %
sdc            pass     23 of 23 items
constrained    pass     19 of 19 items
exceptions     pass     3 of 3 items
goals          pass     2 of 2 items
clocks         fail     port_skew/func/SS/lclk: 0.055241 ns (at most 0.05);
                        2 of 1480 port registers over
record         error    runs/signoff.csv has no row for lifford_ord
=============  =======  ===================================================

The project's checks on the same database gave the results below.

===============  =======================================================
Check            Result
===============  =======================================================
check-scan       SCAN PASS, 32 chains, 790 shifts at 100 MHz, 0 failing
check-xprop      XPROP PASS, 0 of 31 outputs unknown
check-cells      CHECK CELLS PASS, SLVT 15.59%, utilization 57.29%
check-clocks     FAIL, lclk skew 126.8 ps (SS) and 91.8 ps (FF), fclk
                 86.6 ps (SS), 57 clock-tree pins over 60 ps at SS
report-hold      not finished
===============  =======================================================

6. Next
-------

The clock tree must be built against the routed wires' resistance, or with
its upper levels held on M4 and above, before skew and slew can meet their
limits. The drop sits at the south payload macros, so the grid over the
macro rows and the feed points need rework. The ECO stage needs the
DRT-1231 recovery (take up the wires of the nets on the pin that has no
access point and route again) before it can clear the signal slews.
