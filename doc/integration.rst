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
edge. The block is flat, with its signal pins on M4 to M7 and its power pins
on the M8/M9 mesh. The ports, formats, registers and resets are specified in
the lifford-ord Interface Specification, and the architecture, floorplan and
clocking in the lifford-ord Specification.

Release 1.0 is the block of run 019, which ran ``make signoff`` from start
to end in a clean clone of commit ``d111c3a`` and passed sign-off
(``SIGNOFF PASS``), with ``signoff run --release`` passing on the same
build. The figures in these notes come from run 019, and each names it. Its
final netlist and layout are identical to those of run 018, from the same
flow. Where run 019 gave no figure, the text says so, and section 11 lists
the open items.

Release 1.1 adds the register ERR_FIRST at offset 0x018 as an ECO on release
1.0's final database, with the same outline, pins, pin order, placement and
clock tree (run 020, lifford-ord Release 1.1). These notes hold for it too,
except where they name release 1.1.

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

In scan shift a 100 MHz scan clock drives both the ``lclk`` and ``fclk``
pins, and cclk follows lclk through the block's clock mux.

2.1 Insertion delay
~~~~~~~~~~~~~~~~~~~

The chip's clock tree must deliver ``fclk`` and ``lclk`` to the block's pins
early by the block's own insertion delay, so that the block's registers are
clocked with the neighbours' registers. The arrival at the register clock pins
of run 019, measured from an ideal edge at each clock pin with one corner
loaded (``make views``), is given in the table below in ps. The register-file
clock pins are left out. The mean is the figure to balance against.

=====  ======  =====  =====  =====
Clock  Corner  Min    Mean   Max
=====  ======  =====  =====  =====
fclk   SS      188.1  216.3  247.4
fclk   TT      150.6  171.8  191.8
fclk   FF      132.1  149.2  167.1
lclk   SS       45.8  252.5  304.2
lclk   TT       37.6  200.5  239.3
lclk   FF       33.6  173.9  205.3
cclk   SS      249.0  276.1  295.1
cclk   TT      187.6  209.2  223.9
cclk   FF      153.9  172.7  185.4
=====  ======  =====  =====  =====

The cclk figures count from the ``lclk`` pin. The lclk minimum belongs to the
divider and the reset synchronisers beside the clock pin, not to port
registers. With the specified ``BUFx4_ASAP7_75t_L`` driving the pin, sign-off
of run 019 read a mean of 223.3 ps on fclk and 259.6 ps on lclk at SS. The
Liberty views
carry the same tree latency in their arcs, and each view's header states its
figures.

2.2 Forwarded clock
~~~~~~~~~~~~~~~~~~~

``s_cclk`` is cclk as it leaves the south edge. Its rising edges follow every
second rising edge of ``lclk`` by the tree and divider delay, which the clock
check of run 019 puts at 312.6 ps at SS and 186.1 ps at FF at the pin (late
arrival with the 5% derate). The south budgets of section 5 count from
``s_cclk`` at this pin, so the control fabric's AXI4-Lite master must be
clocked by ``s_cclk`` as it leaves the block, and the wire from the pin to the
master counts against the 900 ps of the budget. The master must not run on a
copy of lclk or cclk of its own. ``s_cclk`` is loaded with 5 fF in the block's
timing. In run 019 its slew at the pin was not among the ten worst clock-tree
slews at SS, the last of which read 48.7 ps, so it is within the 60 ps limit.

``s_cclk`` stops low shortly after ``por_n`` is asserted and runs again
shortly after its release, as the Interface Specification, section 9.2 gives,
and it runs through every other reset.

2.3 Crossings
~~~~~~~~~~~~~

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
Each is synchronised inside the block. The inputs and their minimum lengths
are given in the table below. Every length holds with fclk and lclk running
throughout and is derived in the lifford-ord Specification, section 3.4.

==============  =====  ============================================  ========================
Input           Edge   Resets                                        Minimum length
==============  =====  ============================================  ========================
``fclk_rst_n``  west   the datapath on both clocks, counters         16 lclk cycles (16 ns)
``lclk_rst_n``  east   the datapath on both clocks, counters         16 lclk cycles (16 ns)
``cclk_rst_n``  south  registers and AXI slave                       8 cclk cycles (16 ns)
``por_n``       east   everything, the CQID generation included      16 lclk cycles (16 ns)
==============  =====  ============================================  ========================

Inputs asserted together form one reset, which ends when the last of them is
released and also needs 16 ns. ``w_up`` and ``e_up`` rise within 16 ns
after the last datapath reset input is released. The resets are timed only by
a bound of one fclk period (909 ps) from the pin to the first synchroniser
stage, and they carry no port budget.

At power-on, all four inputs are held low from power-up, fclk and lclk are
started, and all four stay low for at least 16 ns with both clocks running.
They may then be released in any order.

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

5.1 Pin order
~~~~~~~~~~~~~

The pins of each edge are grouped as the table below gives, west and east
listed from north to south.

=====  ======  ==========================================================================
Edge   Layers  Order
=====  ======  ==========================================================================
West   M4, M6  north half ``w_req``, ``w_data``, centre ``fclk``, ``fclk_rst_n``, credits,
               ``w_cqid*``, ``w_up``, south half ``w_io_*``
East   M4, M6  north half ``e_req``, ``e_data*``, ``e_rsp*``, ``e_rdone*``, centre
               ``lclk``, ``lclk_rst_n``, ``por_n``, ``e_up``, south half ``e_io_*``
South  M5, M7  ``s_*``, ``s_cclk``, ``cclk_rst_n``, from west to east
North  M5, M7  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, from west to east
=====  ======  ==========================================================================

Every pin, with its edge, layer, position along the edge and interface group,
is listed in ``lifford_ord_pins.txt``, which ``make pin-order`` writes from
the final database into the views folder. Bus bits alternate between the two
layers of their edge. The pin counts of run 019 are given in the table below.

=====  ==========  =====  ======  =====
Edge   Interface   Clock  Resets  Total
=====  ==========  =====  ======  =====
West   1,240       1      1       1,242
East   1,286       1      2       1,289
South  107         1      1       109
North  66          0      0       66
=====  ==========  =====  ======  =====

The floorplan check (``make check-floorplan`` on the placed database,
``make check-floorplan-routed`` on the final one) fails when a pin leaves its
planned edge or layers, or on the west and east edges its half or the 12 um
band at the centre. On the final database of run 019 it passed, with all
2,708 ports in place.

5.2 Port budgets
~~~~~~~~~~~~~~~~

The block is timed with the external budgets in the table below. Each input
is taken as driven by a ``BUFx4_ASAP7_75t_L`` and each output as loaded with
5 fF. Every minimum delay is 0, so the neighbour must hold its side of each
path for the block's hold as well.

=====  ===========================  ======  ======  ===========
Edge   Reference                    Input   Output  Modes
=====  ===========================  ======  ======  ===========
West   fclk, mean arrival           410 ps  410 ps  func, shift
East   lclk, mean arrival           400 ps  450 ps  func, shift
South  ``s_cclk`` at its pin        900 ps  900 ps  func, shift
North  the chain's clock, mean      400 ps  450 ps  func, shift
=====  ===========================  ======  ======  ===========

A budget against fclk or lclk counts from the mean clock arrival at the
block's registers, so the neighbour sees the block's insertion delay cancel
apart from its 5% OCV share. In the hand-off SDC each such budget names the
register that sits nearest the mean at SS, TT and FF as its
``-reference_pin``. For run 019 these are
``u_cache_queue.sb_pstamp[6][4]_reg/CLK`` on fclk in both modes (within
0.4 ps of the mean at every corner), on lclk
``u_egress.u_io_stage.g_entry[1].value[293]_reg/CLK`` in func (within 0.5 ps)
and ``u_egress.u_data_stage.g_entry[1].value[451]_reg/CLK`` in shift (within
0.2 ps), and, for the cclk chains in func, ``u_regs.lclk_taken[3]_reg/CLK`` on
cclk. A new layout names other registers, so the SDC is rebuilt with every
layout.

-------
6. Scan
-------

The scan ports are ``test_mode``, ``scan_en``, ``scan_in[31:0]`` and
``scan_out[31:0]``. Every flop is a scan flop (``SDFH``), and every chain
holds the flops of one clock domain. The chains of run 019, in the order
after the clock tree, are given in the table below.

======  ======  =========================================  ======  ==========
Domain  Chains  Ports                                      Flops   Length
======  ======  =========================================  ======  ==========
fclk    10      ``scan_in[9:0]``, ``scan_out[9:0]``         3,623  362 to 363
lclk    20      ``scan_in[29:10]``, ``scan_out[29:10]``     7,055  352 to 353
cclk    2       ``scan_in[31:30]``, ``scan_out[31:30]``       103  51 to 52
======  ======  =========================================  ======  ==========

Release 1.1 adds twelve cclk flops to chain 31, after ``u_regs.err_status[2]``,
so its cclk chains hold 51 and 64 flops (115 in all). Its chain list is
``scan_chains_cts.txt`` in the ECO's build folder.

After the clock tree the flops of each domain are ordered by leaf clock
driver. A link whose capture clock is still more than 15 ps later than its
launch clock at FF gets a ``DLLx1`` lockup latch, clocked by the launching
flop's clock net. Run 019 placed 163 of them. A latch passes the bit without
inversion and takes no shift. ``SDFHx*`` has only an inverted output, so each
chain inverts once per flop, and ``scan_out`` is the last flop's inverted
output. The chain list with every flop in order is ``scan_chains_cts.txt`` in
the flow's build folder. In run 019 every chain shifted without a mismatch
(32 chains, 790 shifts), by the check's own command after its ``make``
target was stopped (section 11).

For shift, ``test_mode`` and ``scan_en`` are held at 1, the reset inputs are
held high, and the 100 MHz scan clock drives the ``lclk`` and ``fclk`` pins.
Every clock gate is then open, and the clock mux passes lclk to the cclk
registers. Chains 30 and 31 therefore shift on the ``lclk`` pin. In
functional operation ``test_mode`` and ``scan_en`` must be held low.

--------
7. Power
--------

The block's supply pins are the VDD and VSS straps of its M8/M9 mesh (2 um
wide at a 5.4 um pitch). The block assumes that the accelerator feeds each
rail from micro-bumps on M9, 27 um apart along a row and 54 um between rows,
each taken as a 16 um square pad, so that each rail has a bump every 54 um in
both directions. The bump map of the accelerator is not fixed yet, and a
sparser map raises the drop.

With these feed points and each register file at its Liberty power plus the
specification's 3 mW, sign-off of run 019 read a static IR drop of 2.25% on
VDD and 2.21% on VSS, within the 3% per rail. The drop of the chip's grid up to the bumps adds to
it, so the two levels must share the chip's budget.

------------------
8. Register Files
------------------

The 19 register files are the kit's two-clock macros, for which the kit gives
only a typical Liberty view and no GDS. Timing at their pins carries a 10%
derate at every corner, DRC and LVS treat them as black boxes, and the block's
GDS holds no layout for them. Every figure that rests on their views, which
includes the SS and FF timing at their pins, the Liberty views of the block
and the power and IR drop, is an estimate.

-----------------
9. Hand-off Views
-----------------

``make views`` builds the hand-off views from the final database into the
views folder of the build. None of them is kept in the repository. They are
listed in the table below.

=============================  =================================================================
File                           Contents
=============================  =================================================================
``lifford_ord.gds``            layout of the routed block, register files as empty cells
``lifford_ord.lef``            abstract with the signal pins of section 5 and the M8/M9 power pins
``lifford_ord_slow.lib``       timing model at SS, 0.63 V, 100 C
``lifford_ord_typical.lib``    timing model at TT
``lifford_ord_fast.lib``       timing model at FF
``lifford_ord.v``              routed netlist, without fillers and tap cells
``lifford_ord.spef``           parasitics of the routed layout, for every corner
``lifford_ord_func.sdc``       constraints of the func mode
``lifford_ord_shift.sdc``      constraints of the shift mode
``lifford_ord_pins.txt``       pin order of section 5.1
=============================  =================================================================

Each timing model is written in a session of its own with one corner loaded,
from the constraints without their port drivers, since the top level adds its
own. The models take only clocks defined on input pins. The south port and
``scan_in``/``scan_out[31:30]``, which are timed against cclk or ``s_cclk``,
therefore carry no arcs, and the arcs that the model gives ``s_cclk`` refer to
itself and are dropped when it is read. These ports must be timed flat, from
the netlist, the SPEF and the hand-off SDC.

The kit's extraction rules hold one corner only, so one SPEF serves SS, TT
and FF. Its resistance and capacitance do not change with the corner.

The hand-off SDC of each mode holds the constraints of the repository with
every port budget resolved to its number and reference register, so it reads
in plain OpenSTA without the flow or the sign-off tools. It keeps the port
drivers and loads. In shift it also holds every clock gate's SE input low,
because OpenSTA passes no rising edge through a clock gate whose SE is held at
1. ``make check-handoff`` reads the netlist, the kit's and the register files'
Liberty at SS or FF, the SPEF and each mode's SDC in OpenSTA. It fails on any
warning while reading them, on a loaded net without parasitics and on any
warning of ``check_setup`` (unconstrained endpoints, unclocked registers,
loops). Only the ``s_cclk`` port, which carries the forwarded clock, and in
shift the clock gates that the SDC holds open are not counted.
``make check-handoff-faults`` adds a constraint on a port that does not exist
and must see that check fail.

On the run 019 database every run read the netlist, the SPEF and the SDC
without a warning, found every loaded net annotated and no unconstrained
endpoint. The runs are given in the table below with the worst slack that
OpenSTA then read.

=====  ======  =======================================  ===========  ==========
Mode   Corner  Result                                   Setup        Hold
=====  ======  =======================================  ===========  ==========
func   SS      pass                                     13.7 ps      6.3 ps
shift  SS      pass, 179 clock gates held open          344.0 ps     6.3 ps
func   FF      pass                                     185.4 ps     6.8 ps
shift  FF      pass, 179 clock gates held open          584.1 ps     6.8 ps
=====  ======  =======================================  ===========  ==========

The setup slack equals the 13.7 ps at SS and the 584.1 ps in shift at FF that
sign-off read in run 019. The hold slack is 0.4 ps below sign-off's 6.7 ps at
SS and 0.2 ps above its 6.6 ps at FF, and the difference was not traced to a
path. ``make check-handoff-faults``, which is not part of ``make signoff``,
ran on the run 019 views and failed the planted SDC as it must.

The RTL, the pin order and the report of hold-buffer area by cause
(lclk-to-cclk paths, register-file pins and scan chains) are handed over with
the views.

----------------------
10. Hold-Buffer Report
----------------------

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

The report of run 019, on its final database and SPEF at FF, is given in the
table below (56,600 standard cells of 8,314.49 um2 without fill, decap, taps
and macros; 2,162 runs of buffers). The causes with no buffer in either mode
(outputs on any edge, no timed path) are left out.

================  =================================  =================================
Cause             func: buffers, um2, share, spare   shift: buffers, um2, share, spare
================  =================================  =================================
lclk and cclk     180, 13.12, 0.16%, 172             132, 9.62, 0.12%, 98
SRAM pins         70, 5.10, 0.06%, 10                70, 5.10, 0.06%, 10
scan chains       325, 23.69, 0.28%, 25              325, 23.69, 0.28%, 20
west inputs       4,045, 294.88, 3.55%, 566          4,045, 294.88, 3.55%, 465
east inputs       175, 12.76, 0.15%, 25              175, 12.76, 0.15%, 0
south inputs      161, 11.74, 0.14%, 156             179, 13.05, 0.16%, 174
gated subtrees    458, 33.39, 0.40%, 246             462, 33.68, 0.41%, 250
one subtree       101, 7.36, 0.09%, 87               127, 9.26, 0.11%, 113
total             5,515, 402.04, 4.84%, 1,287        5,515, 402.04, 4.84%, 1,130
================  =================================  =================================

The west inputs, on the edge with 1,240 interface pins, hold most of the
area. Every input budget has a minimum delay of 0 (section 5.2), so the
hold of each input path is repaired inside the block.

``make report-hold-faults`` plants runs of buffers on one path of each cause
in a copy of the placed database, with a different count on each, and checks
every line of the table in both modes.

--------------
11. Open Items
--------------

The sign-off run of run 019 ended with the line below, and the project's
clock, four-state, hold-buffer, cell and hand-off checks passed.

::

    SIGNOFF PASS lifford_ord: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that stay open are given in the table below.

============================  =========================================  ==================================
Item                          Run 019                                    Limit
============================  =========================================  ==================================
writes alone at 127 ns        55.68 GB/s                                 64 GB/s
============================  =========================================  ==================================

The ECO's clock step costs setup at the enables of the clock gates that it
moves from LVT to RVT, whose setup time there is about 33 ps longer. The
ECO's setup step recovers it; the step itself does not read that check
(lifford-ord Design Review, finding C16).

Writes alone reach full rate up to a host round trip of 105.8 ns, which the
specification derives, and no slot count within 64 to 128 changes that. In
run 019 the ECO stage ran on the routed database before the GDS was written,
with 364 threshold-voltage swaps in func and one in shift. The project's clock
check passed at SS and FF in both modes, with lclk skew 72.9 ps, fclk skew
71.2 ps, lclk insertion 318.8 ps, cclk insertion 325.0 ps and the worst
clock-tree slew 57.7 ps at SS in func. The DRC deck found no judged marker on
the routed layout, and hold buffers took 4.84% of the standard-cell area.
