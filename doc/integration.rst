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

Release 1.1 is the block of run 024, which ``make`` builds with the whole
flow from the RTL at commit ``db16b95``. Against release 1.0 it adds the register ERR_FIRST at offset 0x018 and carries the following
fixes:

- The fclk side of the error handshake is reset only by power-on reset,
  through its own synchroniser of ``por_n`` on fclk.
- The lclk sticky error bits are cleared only by power-on reset, through the
  lclk synchroniser of ``por_n``, so a cclk reset keeps the lclk error events
  that arrive during it.
- The shift constraints hold the SE input of every clock gate at 0, so that
  the gated registers are clocked and timed in shift.
- The copy of the generation and flag limit from lclk to fclk is bound to
  400 ps.

Run 024's layout has no signal pin over its slew limit, and its worst
clock-tree slew is 56.5 ps at SS and 51.8 ps at FF, within the 60 ps
target. Every project check passed, and the sign-off run of run 024 ended
``SIGNOFF PASS``. Section 11 gives the figures and the open item. The
figures in these notes come from run 024, and each names it. Where run 024
did not repeat a check, the text gives the older run's result and names that
run.

Release 1.0 is the block of run 019, built at commit ``d111c3a``, which
passed sign-off (``SIGNOFF PASS``). The attempt to add ERR_FIRST as an ECO
on release 1.0's final database (runs 020 and 021) is no longer part of the
build.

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
of run 024, measured from an ideal edge at each clock pin with one corner
loaded (``make views``), is given in the table below in ps. The register-file
clock pins are left out. The mean is the figure to balance against.

=====  ======  =====  =====  =====
Clock  Corner  Min    Mean   Max
=====  ======  =====  =====  =====
fclk   SS      203.6  227.3  251.5
fclk   TT      160.8  180.5  192.9
fclk   FF      137.2  156.6  167.4
lclk   SS       42.5  254.1  295.8
lclk   TT       34.7  200.6  229.6
lclk   FF       30.8  173.0  196.2
cclk   SS      259.7  281.0  303.3
cclk   TT      193.0  210.9  229.1
cclk   FF      156.9  172.9  189.0
=====  ======  =====  =====  =====

The cclk figures count from the ``lclk`` pin. The lclk minimum belongs to the
divider register (``u_clock_reset.divided_reg``) beside the clock pin, not to
a port register. With the specified ``BUFx4_ASAP7_75t_L`` driving the pin,
sign-off of run 024 read 234.2 ps on fclk and 261.2 ps on lclk at SS at the
register that it takes as nearest the mean. The Liberty views carry the same
tree latency in their arcs, and each view's header states its figures.

2.2 Forwarded clock
~~~~~~~~~~~~~~~~~~~

``s_cclk`` is cclk as it leaves the south edge. Its rising edges follow every
second rising edge of ``lclk`` by the tree and divider delay, which the clock
check of run 024 puts at 304.6 ps at SS and 178.8 ps at FF at the pin (late
arrival with the 5% derate). The south budgets of section 5 count from
``s_cclk`` at this pin, so the control fabric's AXI4-Lite master must be
clocked by ``s_cclk`` as it leaves the block, and the wire from the pin to the
master counts against the 900 ps of the budget. The master must not run on a
copy of lclk or cclk of its own. ``s_cclk`` is loaded with 5 fF in the block's
timing. In run 024 the clock check read every clock-tree pin, the ``s_cclk``
pin among them, at 56.5 ps or less at SS, within the 60 ps limit.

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
layers of their edge. The pin counts of run 024 are given in the table below.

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
band at the centre. On the final database of run 024 it passed, with all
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
register or latch clock pin that sits nearest the mean at SS, TT and FF as its
``-reference_pin``. For run 024 these are the following pins:

- on fclk in both modes, ``scan_lockup_25/CLK``, a lockup latch (within
  0.2 ps)
- on lclk in func, ``u_egress.u_io_stage.g_entry[0].value[639]_reg/CLK``
  (within 0.1 ps)
- on lclk in shift, ``u_egress.u_writepull_queue.g_entry[21].value[5]_reg/CLK``
  (within 0.1 ps)
- on cclk, for the cclk chains in func, ``u_regs.err_status[2]_reg/CLK``
  (within 1.3 ps)

The log of the step that writes the hand-off SDC gives the fclk latch
20.6 ps from the mean at SS, because it reads a latch at its opening edge,
which is the falling one. The budgets count from the rising edge, and
OpenSTA, reading the hand-off views one corner at a time, puts that edge
within 0.2 ps of the mean at SS, TT and FF. A new layout names other
registers, so the SDC is rebuilt with every layout.

-------
6. Scan
-------

The scan ports are ``test_mode``, ``scan_en``, ``scan_in[31:0]`` and
``scan_out[31:0]``. Every flop is a scan flop (``SDFH``), and every chain
holds the flops of one clock domain. The chains of run 024, in the order
after the clock tree, are given in the table below.

======  ======  =========================================  ======  ==========
Domain  Chains  Ports                                      Flops   Length
======  ======  =========================================  ======  ==========
fclk    10      ``scan_in[9:0]``, ``scan_out[9:0]``         3,623  362 to 363
lclk    20      ``scan_in[29:10]``, ``scan_out[29:10]``     7,055  352 to 353
cclk    2       ``scan_in[31:30]``, ``scan_out[31:30]``       115  57 to 58
======  ======  =========================================  ======  ==========

After the clock tree the flops of each domain are ordered by leaf clock
driver. A link whose capture clock is still more than 15 ps later than its
launch clock at FF gets a ``DLLx1`` lockup latch, clocked by the launching
flop's clock net. Run 024 placed 145 of them. A latch passes the bit without
inversion and takes no shift. ``SDFHx*`` has only an inverted output, so each
chain inverts once per flop, and ``scan_out`` is the last flop's inverted
output. The chain list with every flop in order is ``scan_chains_cts.txt`` in
the flow's build folder. In run 024 every chain shifted without a mismatch
(32 chains, 10,793 flops, 790 shifts) in ``make check-scan``.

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
specification's 3 mW, sign-off of run 024 read a static IR drop of
2.24% (14.1 mV) on VDD and 2.20% (13.8 mV) on VSS, within the 3% per rail. The
drop of the chip's grid up to the bumps adds to it, so the two levels must
share the chip's budget.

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
drivers and loads. In shift it holds every clock gate's SE input low, as the
repository's shift constraints do, because OpenSTA passes no rising edge
through a clock gate whose SE is held at 1. ``make check-handoff`` reads the netlist, the kit's and the register files'
Liberty at SS or FF, the SPEF and each mode's SDC in OpenSTA. It fails on any
warning while reading them, on a loaded net without parasitics and on any
warning of ``check_setup`` (unconstrained endpoints, unclocked registers,
loops). Only the ``s_cclk`` port, which carries the forwarded clock, and in
shift the clock gates that the SDC holds open are not counted.
``make check-handoff-faults`` adds a constraint on a port that does not exist
and must see that check fail.

On the run 024 database every run read the netlist, the SPEF and the SDC
without a warning, found every loaded net annotated and no unconstrained
endpoint. The runs are given in the table below with the worst slack that
OpenSTA then read.

=====  ======  =======================================  ===========  ==========
Mode   Corner  Result                                   Setup        Hold
=====  ======  =======================================  ===========  ==========
func   SS      pass                                     6.4 ps       9.3 ps
shift  SS      pass, 182 clock gates held open          119.4 ps     9.3 ps
func   FF      pass                                     236.5 ps     2.1 ps
shift  FF      pass, 182 clock gates held open          255.2 ps     2.1 ps
=====  ======  =======================================  ===========  ==========

Against the flow's final reports of the same database, the setup slack is
equal at SS in both modes and in shift at FF, and 0.3 ps below the flow's
236.8 ps in func at FF. The hold slack is 0.2 ps above the flow's 9.1 ps at
SS and 0.1 ps above its 2.0 ps at FF, and the difference was not traced to a
path. Sign-off of run 024 read the same worst slack as the flow's final
reports, to 0.1 ps.
``make check-handoff-faults``, which is not part of ``make signoff``, ran on
the views of release 1.0 (run 019) and failed the planted SDC as it must. It
was not run on the views of run 024.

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

The report of run 024, on its final database and SPEF at FF, is given in the
table below (56,768 standard cells of 8,409.00 um2 without fill, decap, taps
and macros, and 2,092 runs of buffers). The causes with no buffer in either
mode (outputs on any edge, no timed path) are left out.

================  =================================  =================================
Cause             func: buffers, um2, share, spare   shift: buffers, um2, share, spare
================  =================================  =================================
lclk and cclk     198, 14.43, 0.17%, 175             177, 12.90, 0.15%, 129
SRAM pins         374, 27.26, 0.32%, 95              374, 27.26, 0.32%, 95
scan chains       354, 25.81, 0.31%, 34              354, 25.81, 0.31%, 33
west inputs       3,352, 244.36, 2.91%, 509          3,352, 244.36, 2.91%, 509
east inputs       188, 13.71, 0.16%, 32              188, 13.71, 0.16%, 31
south inputs      201, 14.65, 0.17%, 169             203, 14.80, 0.18%, 171
gated subtrees    87, 6.34, 0.08%, 25                92, 6.71, 0.08%, 30
one subtree       110, 8.02, 0.10%, 103              124, 9.04, 0.11%, 117
total             4,864, 354.59, 4.22%, 1,142        4,864, 354.59, 4.22%, 1,115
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

The sign-off run of run 024 ended with the line below.

::

    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check passed on the final database and SPEF of run 024: the
clock, four-state, scan, hold-buffer, cell, floorplan and hand-off checks.
The report of the generation copy read a worst margin of 459.7 ps in its
818 ps window. The figures of these checks and of the flow's final reports
are given in the table below, at SS in func where the row names no corner.

=========================================  ================  ============
Figure                                     Run 024           Limit
=========================================  ================  ============
signal pins over 320 ps, SS, TT, FF        0                 none
clock-tree slew, SS                        56.5 ps           60 ps
clock-tree slew, FF                        51.8 ps           60 ps
fclk skew, insertion                       49.6, 264.7 ps    80, 350 ps
lclk skew, insertion                       65.6, 304.2 ps    80, 350 ps
cclk skew, insertion                       46.8, 334.0 ps    80, 420 ps
hold buffers, share of cell area, FF       4.22%             10%
SLVT share of cells                        6.13%             32%
utilization                                54.70%            50% to 60%
=========================================  ================  ============

The signal slew comes from sign-off's electrical check in both modes, whose
worst pin read 279.4 ps at FF, and the clock-tree slew from the clock check over all 14,965 clock-tree pins in both
modes. The worst clock-tree pin at SS and at FF is ``clock_branch_48/A`` on
fclk. Skew and insertion delay are met at SS and FF in both modes. Sign-off's
DRC deck found no judged marker in the 56 of the die's 276 windows on
which it ran; 159,397 markers of 18 rules that stock blocks break too are
not judged.

One item stays open. It is given in the table below.

============================  =====================================  ==========
Item                          Measured                               Limit
============================  =====================================  ==========
writes alone at 127 ns        55.68 GB/s (bench ``writes_127``)      64 GB/s
============================  =====================================  ==========

Writes alone reach full rate up to a host round trip of 105.8 ns, which the
specification derives, and no slot count within 64 to 128 changes that. The
bench of run 024's sign-off measured 55.68 GB/s at 127 ns.

In run 024 the ECO stage ran on the routed database before the GDS was
written, with 230 threshold-voltage swaps in func and none in shift. Its
clock step costs setup at the enables of the clock gates that it moves from
LVT to RVT, whose setup time there is about 33 ps longer. In run 024 the
worst func setup read -10.9 ps before the clock step and -31.7 ps after it.
The setup step of the ECO stage recovers it (+6.4 ps), and the clock step
itself does not read that check (lifford-ord Design Review, finding C16).

Every figure that rests on the register files' typical Liberty view is an
estimate (section 8).
