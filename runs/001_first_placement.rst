.. ===========================================================================
.. 001_first_placement.rst
.. First synthesis and placement of the full design
.. ===========================================================================

==================================
Run 001: first synthesis and place
==================================

1. Run
------

The first full-size netlist (SLOTS = 128) was taken through synthesis,
floorplan, power grid and placement with ``make place`` on 8 threads, at
commit ``e7c9fd5``. Timing is at SS with 5% OCV, the specification's
uncertainties and ideal clocks.

2. Size
-------

Synthesis gave the cell counts below, which set SLOTS. The count lies within
7% of the planned 50,000 cells, so SLOTS stays at 128.

=====================  ======  ===========
Kind                   Cells   Area (um2)
=====================  ======  ===========
Flops (DFFHQNx1)       10,949  3,190
Logic                  24,956  2,461
Inverters              5,119   224
Buffers                4,413   322
Ties                   1,251   55
Clock gates (ICG)      46      12
Total                  46,734  6,264
Macros                 19      4,869
=====================  ======  ===========

The core was sized from this netlist: (6,239 um2 synthesised + 785 um2 scan
swap) x 1.10 for the clock tree and repair, plus the macros, at 54%, gives
23,325 um2, rounded to 216.000 x 108.000 um. Placed utilization was 52.3%.

3. Result
---------

Global routing at placement ended with no overflow (M2 42%, M3 38%, M4 45%,
M5 19%, M6 51%, M7 4%). The slack per clock is given in the table below.

=======  =======  ========  ==========  ===================
Mode     Clock    WNS (ps)  TNS (ps)    Failing endpoints
=======  =======  ========  ==========  ===================
func     fclk     +78.2     0           0
func     lclk     +77.6     0           0
func     cclk     +322.1    0           0
func     s_cclk   -203.4    -1,126.5    6
shift    fclk     +277.5    0           0
shift    lclk     +297.0    0           0
=======  =======  ========  ==========  ===================

The six failing endpoints are the south outputs ``s_awready``, ``s_wready``,
``s_bvalid``, ``s_arready``, ``s_rvalid`` and ``s_irq``::

  Startpoint: u_clock_reset.cclk_hold_reg (lclk)
  Endpoint:   s_awready (output port clocked by s_cclk)
  data arrival time   1254 ps, required 1040 ps (2000 - 60 - 900)

4. Cause and fix
----------------

An lclk register that holds the AXI slave in reset gated the six outputs
through four gates, so they arrived late against the forwarded clock's 900 ps
budget. The outputs were made cclk registers, cleared from that lclk register
one cclk edge earlier (commit ``73ca410``). The same commit moved two
near-critical starts onto registers: the request class and its legality are
decoded at the west pins, so the SRAM and sideband write enables (780 ps of
855 ps) fan out from flops, and the ``e_io`` credit pulses are registered
before their counters (869 ps of 947 ps). Run 002 places the changed RTL.

5. Not checked
--------------

No clock tree was built, and hold and the fast corner were not timed.
