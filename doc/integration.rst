.. ===========================================================================
.. integration.rst
.. Notes for placing lifford_ord in the accelerator
.. ===========================================================================

==============================
lifford-ord Integration Notes
==============================

---------
1. Design
---------

``lifford_ord`` is placed once on each x16 CXL port, between the coherent
fabric, which abuts its west edge, and the CXL link layer on its east edge. Its
AXI4-Lite register port is on the south edge and its scan ports on the north
edge. The block is flat, with its pins on M4 to M7 and its power pins on the
M8/M9 mesh. The ports, formats, registers and resets are specified in the
lifford-ord Interface Specification, and the architecture, floorplan and
clocking in the lifford-ord Specification.

---------
2. Clocks
---------

The clocks enter and leave as the table below gives.

======  ======  =====  ===========  ==========================================
Clock   Pin     Edge   Frequency    Source
======  ======  =====  ===========  ==========================================
fclk    input   west   1.1 GHz      fabric PLL, asynchronous to lclk
lclk    input   east   1.0 GHz      link layer
s_cclk  output  south  500 MHz      lclk divided by two inside the block
======  ======  =====  ===========  ==========================================

The south port is timed against ``s_cclk`` at its pin, so the control fabric's
AXI4-Lite master must run on ``s_cclk`` as it leaves the block. ``s_cclk``
stops low shortly after ``por_n`` is asserted and runs again shortly after its
release, as the lifford-ord Interface Specification, section 9.2 gives, and it
runs through every other reset. In scan shift a 100 MHz scan clock drives both
the ``lclk`` and ``fclk`` pins.

Every crossing between fclk, lclk and cclk lies inside the block, and every
port is timed against one clock. A crossing check of the top level will find
the following synchronised crossings inside the block:

- Gray counts of the request FIFO write count, the io partition write and
  read counts, the flags sent and the slot-return pointers
- the levels of the datapath reset handshake
- the fclk-to-cclk error handshake
- the generation and flag limit, which fclk copies while its ports are idle

Their schemes are given in the lifford-ord Specification, section 4.10.

---------
3. Resets
---------

The block has four reset inputs, all active low and asynchronous at the pin.
``fclk_rst_n`` enters on the west edge, ``lclk_rst_n`` and ``por_n`` on the
east edge, and ``cclk_rst_n`` on the south edge. A reset of fclk or lclk
resets the whole datapath on both clocks, ``cclk_rst_n`` resets the registers
and the AXI slave, and ``por_n`` resets everything, the CQID generation
included. Every reset must be held for at least its minimum length with fclk
and lclk running, as the Interface Specification, section 9.4 gives.

At power-on, all four inputs are held low from power-up, fclk and lclk are
started, and all four stay low for at least that length with both clocks
running. They may then be released in any order. ``w_up`` and ``e_up`` rise
when the datapath is out of reset on both clocks.

``por_n`` restarts the CQID generation, so a CQID that the host still holds
could be given again. It may therefore be asserted only when the host's
outstanding requests on this port are cleared as well, as at power-on or a
reset of the whole link. Any other reset of a running port uses
``fclk_rst_n``, ``lclk_rst_n`` or ``cclk_rst_n``. After a datapath reset the
host's late responses are rejected as stale, and its late WritePulls are
answered with bogus lines, as long as they arrive within the generation
window of the Interface Specification, section 9.1. A WritePull that the
block took before the reset is never answered (Interface Specification,
section 9.2).

----------
4. Credits
----------

On the west edge the fabric sends only against credits returned by the block,
one credit per one-cycle pulse on ``w_req_credit``, ``w_io_credit_p``,
``w_io_credit_np``, ``w_io_credit_cpl`` and ``w_flag_credit``. The fabric must
drop every count to zero while ``w_up`` is low. After ``w_up`` rises the block
returns each whole pool as pulses, with the pools of the Interface
Specification, section 4.3. Each request, dropped or not, is answered with one
beat on ``w_cqid_valid`` in request order.

On the east edge the link layer grants ``e_io`` credits by class, one per
pulse on ``e_io_credit_p``, ``e_io_credit_np`` and ``e_io_credit_cpl``. The
block holds none after a datapath reset and ignores pulses while ``e_up`` is
low. After every rise of ``e_up`` the link layer grants one credit for each
free entry of its receive buffer, not its whole pool, and a TLP taken before
the reset returns its credit when it is consumed (Interface Specification,
section 5.2). ``e_req`` and ``e_data`` use valid/ready only. ``e_rsp_ready``
can fall in any cycle, and ``e_rdone`` has no ready and carries at most one
beat per lclk cycle.

--------------------
5. Pins and Budgets
--------------------

The pin order of each edge is given in the table below.

=====  ======  ==========================================================================
Edge   Layers  Order
=====  ======  ==========================================================================
West   M4, M6  north half ``w_req``, ``w_data``, centre ``fclk``, ``fclk_rst_n``, credits,
               ``w_cqid*``, ``w_up``, south half ``w_io_*``
East   M4, M6  north half ``e_req``, ``e_data*``, ``e_rsp*``, ``e_rdone*``, centre
               ``lclk``, ``lclk_rst_n``, ``por_n``, ``e_up``, south half ``e_io_*``
South  M5, M7  east end ``s_*``, ``s_cclk``, ``cclk_rst_n``
North  M5, M7  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ======  ==========================================================================

The block is timed with the external budgets in the table below. Each input
is taken as driven by a ``BUFx4_ASAP7_75t_L`` and each output as loaded with
5 fF.

=====  =====================  ======  ======  =====
Edge   Reference              Input   Output  Modes
=====  =====================  ======  ======  =====
West   fclk                   410 ps  410 ps  func
East   lclk                   400 ps  450 ps  func
South  ``s_cclk`` at its pin  900 ps  900 ps  func
North  scan clock             2.0 ns  2.0 ns  shift
=====  =====================  ======  ======  =====

The budgets count from the mean clock arrival at the port registers. The
neighbours on each edge must keep their own side of each path within the
budget.

---------
6. Scan
---------

The scan ports are ``test_mode``, ``scan_en``, ``scan_in[31:0]`` and
``scan_out[31:0]``. In scan shift ``test_mode`` and ``scan_en`` are 1, the
100 MHz scan clock drives the ``lclk`` and ``fclk`` pins, cclk follows lclk
through the block's clock mux, and the reset inputs are held high. Every chain
holds the flops of one clock domain only, so no lockup latch is needed between
chains. In functional operation ``test_mode`` and ``scan_en`` must be held low.
The chain of each ``scan_in`` bit and its domain are given in the scan reports
of the flow.

----------------
7. SRAM Caveat
----------------

The 19 SRAM macros are the kit's two-clock register files, for which the kit
gives only a typical Liberty view and no GDS. Timing at the SRAM pins carries a
10% derate, DRC and LVS treat the macros as black boxes, and the block's GDS
holds no layout for them. Every figure that rests on the SRAM views, which
includes the SRAM pin timing and the power and IR drop with each SRAM taken at
3 mW, is an estimate.

The static IR drop of the block is held within 3% per rail, measured from its
M8/M9 power pins. The drop of the top level's grid up to those pins adds to it,
so the two levels must share the chip's budget.

-------------------
8. Hand-off Views
-------------------

The Makefile builds the hand-off views from a clean checkout and the installed
tools. They are listed in the table below.

=========  ===============================================================
View       Contents
=========  ===============================================================
GDS        layout of the routed block, SRAM macros as references
LEF        abstract with the pins of section 5 and the M8/M9 power pins
Liberty    timing model at the SS, TT and FF corners, one file per corner
netlist    final Verilog netlist of the routed block
SPEF       parasitics extracted from the final layout, per corner
SDC        constraints of the func and shift modes
=========  ===============================================================

The RTL, the pin order, and the hold-buffer report of section 9 are handed
over with the views.

---------------------
9. Hold-Buffer Report
---------------------

``make report-hold`` gives the hold-buffer area of the routed design by cause,
at FF in func and in shift, as a share of the standard-cell area. A hold
buffer is a cell that hold repair named ``hold<N>`` and that the placed
database does not contain. Buffers in series form a run, and each run is
charged to the path of least hold slack through it at that corner and mode.
The causes are tried in the order of the table below, and the first that fits
the path is taken.

==============  ============================================================
Cause           Path through the run
==============  ============================================================
scan chains     ends at an SI pin or a ``scan_out`` port
SRAM pins       ends or starts at a register-file pin
lclk and cclk   runs between the lclk and cclk trees, told apart by clock
                name in func and by the root of the tree in shift
west inputs     starts at a ``w_`` input, and likewise for east and south
west outputs    ends at a ``w_`` output, and likewise for east and south
gated subtrees  runs between registers of one tree whose clock pins hang
                below different clock cells (gates, the mux or the port)
one subtree     runs between registers below the same clock cell
no timed path   none, which fails the report
==============  ============================================================

A path that fits none of these fails the report as well. The spare column
counts the buffers that the path could lose at that corner and mode and still
keep 10 ps of hold slack, from the delay of the run's own buffers along the
path. It is an estimate, since a removed buffer also unloads its driver, and a
buffer can go only where it is spare in both modes and at SS too. The list of
every buffer, with its cause, path, slack and run delay, is written beside the
report (``build/checks-timing/hold_buffers_<mode>.txt``).

``make report-hold-faults`` plants runs of buffers on one path of each cause
in a copy of the placed database, with a different count on each, and checks
every line of the table in both modes.

