.. ===========================================================================
.. eco_1.1.rst
.. Release 1.1 change: first error pointer, applied as an ECO
.. ===========================================================================

=======================================
lifford-ord Release 1.1 Change Plan
=======================================

----------
1. Change
----------

Release 1.1 adds a first error pointer to the register block. ERR_FIRST, at
offset 0x018, tells software which of several ERR_STATUS bits was set first,
as the First Error Pointer of PCIe AER does for its status register. The
register is described in the Interface Specification, sections 8.2, 8.3 and
8.5. No other register, port or offset changes, and ``s_irq`` is unchanged.

The change was taken as a functional ECO on the release 1.0 database
(``final.odb`` of run 019, after the Vt stage and finish), with the RTL,
scripts and constraints of release 1.0 unchanged. The ECO's last run (run
021, at commit ``cbf96ef``) left three routing markers open.

Release 1.1 is now built by the whole flow instead. Three faults of the RTL
and constraints (an error event lost in a datapath reset, the shift SDC's
clock gates and the bound of the generation copy) changed a design that was
already laid out, so the ERR_FIRST patch was applied to ``rtl/`` and ``tb/``
together with their fixes, and the block was placed and routed again. The
ECO's scripts, patches, make file (``eco/eco.mk``) and sign-off configuration
(``eco/lifford_ord_eco.toml``) stay in ``eco/`` outside the build and CI, and
run as written at commit ``cbf96ef``. The rest of this plan describes the ECO
as it ran there.

----------------
2. RTL Change
----------------

The change is confined to ``ord_regs``. Every ERR_STATUS bit has a set input
from the error events and a clear input from a write to ERR_STATUS
(``err_clear``). The seven fclk error bits, which arrive through the
fclk-to-cclk handshake, are first taken into one cclk flop a bit
(``fclk_taken``), and both ERR_STATUS and the pointer read those flops. In
release 1.0 a datapath reset could clear the handshake's word while cclk read
it, and logic that combines several of its bits, as the pointer's does, could
then have recorded a bit that ERR_STATUS never sets. fclk errors reach ERR_STATUS one cclk cycle
later than in release 1.0, at most 11.3 cclk cycles after the beat in error,
within the 16 of the Interface Specification, section 8.5. The new logic is
given in the table below.

================  ==========================================================
Signal            Function
================  ==========================================================
``fclk_taken``    the handshake's error word, one cclk flop a bit
``err_set``       ``{lclk_sticky, fclk_taken}``, the set inputs of ERR_STATUS
``err_new``       ``err_set & (~err_status | err_clear)``, the bits newly set
                  in this cycle
``new_index``     lowest index with ``err_new`` set
``first_drop``    ``first_held`` and the named bit cleared by the write and
                  not set in the same cycle
``first_held``    set with ``first_index <= new_index`` when ``err_new`` is
                  not 0 and no pointer is held or it is dropped; cleared, with
                  ``first_index``, when dropped with no new bit
``read_value``    ``{27'd0, first_held, first_index}`` at word 0x006
``write_mapped``  words 0x000 to 0x006 and 0x008 to 0x00E, so a write to
                  ERR_FIRST is ignored with OKAY
================  ==========================================================

``cclk_reset`` clears the pointer and ``fclk_taken``, as it clears
ERR_STATUS, so a cclk reset and power-on reset clear them and a datapath reset
alone does not.

The registers whose next state changes are listed in the table below
(``eco/registers.txt``). Every other register keeps its function, which the
equivalence check of the ECO's sign-off proves against the synthesis of the
patched RTL.

==============================  ======  =========================================
Register                        Bits    Change
==============================  ======  =========================================
``u_regs.fclk_taken``           [6:0]   new
``u_regs.first_held``           1       new
``u_regs.first_index``          [3:0]   new
``u_regs.err_status``           [6:0]   set from ``fclk_taken``
``u_regs.s_rdata``              [4:0]   reads ERR_FIRST at word 0x006
``u_regs.s_rresp``              [1]     word 0x006 is mapped
``u_regs.s_bresp``              [1]     word 0x006 is mapped
==============================  ======  =========================================

The crossing from ``u_error_handshake.held`` has ``u_regs.fclk_taken`` as its
only destination in the ECO's crossing list. All other paths into the new
flops are cclk or lclk, both timed as synchronous paths (the Specification,
section 4.10), and the clock-level bound of 909 ps between fclk and cclk
covers the new fclk paths, so no timing exception is added.

------------------
3. ECO Procedure
------------------

The RTL and testbench changes are patches in ``eco/``, which make applies to
a copy of the sources. The ECO is a set of flow scripts in ``eco/`` that start
from the release 1.0 database:

1. The patched RTL is synthesised by the flow's own synthesis script. Its
   netlist is ``files.synth`` of the ECO's sign-off.
2. For each register in the table above, the fan-in cone of its D input is
   copied from the patched netlist into the database, back to register
   outputs, macros, clock cells and ports, which are found by name. The D
   input is moved to the copy, and the old cone's gates that no longer drive
   anything are removed (``eco_netlist.tcl``).
3. The new flops are scan flops. Each takes the ungated cclk leaf net and the
   ``scan_en`` leaf net of the nearest ``err_status`` flop once it is placed.
   They are joined, in the order of the table, to the cclk chain 31 after the
   last ``err_status`` flop that does not end it, and the ECO writes its own
   chain list for the shift simulation and the floorplan check.
4. The fillers in a window around the new cells are lifted, the new cells are
   placed with every other cell locked, and each lifted filler that overlaps
   no new cell is put back under its name (``eco_place.tcl``,
   ``eco_fill.tcl``). Finish fills the gaps left.
5. Hold and setup of the paths into the changed registers and the new scan
   links are repaired with the flow's hold buffer, ahead of each failing
   endpoint. Every start cell and net is held, the clock tree too, so no cell
   of the tree is swapped or resized (``eco_repair.tcl``).
6. Only the nets whose pins changed are routed, and every other net keeps its
   wiring (``eco_route.tcl``). The router sees the held nets as special
   wiring, to which it keeps plain spacing but neither corner spacing nor the
   end-of-line rules.
7. The routed nets are then repaired against the held nets that share a LEF
   rule marker with them or with a partner (partners). Each round checks
   the routed nets' extent with the router's rule check, keeps the routed
   nets and the partners as regular nets with their wires in a scratch
   copy, and lets the router rip up and reroute only the nets of each
   marker. From the second round on, a marker between two nets that were
   both regular in the round before, which the router saw and left, is
   covered by an obstruction in the scratch copy. The wires of the routed
   nets and partners are spliced back, and every other net is compared
   unchanged (``eco_reroute.tcl``, two rounds and a last check).
8. The release 1.0 finish script then fills, checks and writes the final
   database, netlist, parasitics and GDS, and the views follow, as in release
   1.0.

---------------
4. Estimates
---------------

The ECO's own sign-off targets bound the change. They are set from the
estimates in the table below, which come from the cone extraction and trials
of the ECO's steps on the release 1.0 database, before the ECO's sign-off run.
The frozen check counts no filler.

===============  =====  ====================================================
Figure           Bound  Estimate
===============  =====  ====================================================
cells_added      350    281 cone cells, 12 flops and 18 hold buffers
cells_removed    120    94 gates and hold buffers of the old cones
cells_resized    0      no start cell is sized, since every one is held
cells_moved      0      every start cell is locked during placement
nets_rerouted    1,300  470 nets whose pins changed, 388 nets whose wiring
                        lay on a new cell's pin or within one pitch above
                        it, and the nets of the removed gates (944 counted),
                        and the partner nets of the route repair: 159 after
                        run 020's route, of which a trial repair changed
                        147, and those of a second round
===============  =====  ====================================================

A first set of bounds counted fillers as cells (1,600 added, 1,300 removed)
and left out the nets lifted off new pins (600 rerouted). A trial of the
frozen check on the routed ECO read 311 cells added, 94 removed and 944 nets
rerouted, and the bounds above were then set from the counts in the table.
Run 020's sign-off then failed its routing and DRC checks on rule markers
between routed and held nets, and the route repair (step 7) was added. Its
trial on run 020's routed database, with the held nets named in that
sign-off's markers as partners, changed the wires of 147 of the 159
partners, and the bound on rerouted nets was raised from 1,000 to 1,300 for
that, before run 021.
