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

The change is taken as a functional ECO on the release 1.0 database
(``final.odb`` of run 019, after the Vt stage and finish). The RTL, scripts and
constraints of release 1.0 stay as they are, so that ``make`` still rebuilds
release 1.0 with a final netlist and layout equal to run 019's.

----------------
2. RTL Change
----------------

The change is confined to ``ord_regs``. Every ERR_STATUS bit has a set input
from the error events (``{lclk_sticky, fclk_errors}``) and a clear input from
a write to ERR_STATUS (``err_clear``). The new logic is given in the table
below.

================  ==========================================================
Signal            Function
================  ==========================================================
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

``cclk_reset`` clears the pointer, as it clears ERR_STATUS, so a cclk reset
and power-on reset clear it and a datapath reset alone does not.

The registers whose next state changes are listed in the table below. Every
other register keeps its function, which the equivalence check of the ECO's
sign-off proves against the synthesis of the patched RTL.

==============================  =====  =========================================
Register                        Bits   Change
==============================  =====  =========================================
``u_regs.first_held``           1      new
``u_regs.first_index``          4      new
``u_regs.s_rdata``              [4:0]  reads ERR_FIRST at word 0x006
``u_regs.s_rresp``              [1]    word 0x006 is mapped
``u_regs.s_bresp``              [1]    word 0x006 is mapped
==============================  =====  =========================================

The new flops take ``fclk_errors``, which is the output of the fclk-to-cclk
error handshake, so the ECO's crossing list names them beside
``u_regs.err_status`` as destinations of the qualified crossing from
``u_error_handshake.held``. All other paths into them are cclk or lclk, both
timed as synchronous paths (the Specification, section 4.10).

------------------
3. ECO Procedure
------------------

The RTL and testbench changes are patches in ``eco/``, which make applies to
a copy of the sources. The ECO is a flow script on the release 1.0 database:

1. The patched RTL is synthesised by the flow's own synthesis script. Its
   netlist is ``files.synth`` of the ECO's sign-off.
2. For each register in the table above, the fan-in cone of its D input is
   copied from the patched netlist into the database, back to register
   outputs, ports and constants, which are found by name. The D input is
   moved to the copy, and the old cone's gates that no longer drive anything
   are removed.
3. The new flops are scan flops, clocked by the ungated cclk leaf net that
   clocks ``u_regs.err_status``, and are joined to the cclk scan chain that
   holds ``u_regs.err_status`` next to it.
4. The fillers are lifted, the new cells are placed with every other cell
   held, and the fillers that do not overlap a new cell are put back in
   place. The gaps left are filled anew.
5. Timing is repaired on the new paths, with no Vt swap or other change of a
   clock-tree cell.
6. Only the nets whose pins changed are routed. Every other net keeps its
   wiring.
7. Fill checks, the final database, netlist, parasitics and GDS, and the
   views follow, as in release 1.0.

---------------
4. Estimates
---------------

The ECO's own sign-off targets bound the change. They are set from the
estimates in the table below, made from the synthesis of the patched RTL
before the ECO was run.

===============  ========  ===============================================
Figure           Bound     Estimate
===============  ========  ===============================================
cells_added      TBD
cells_removed    TBD
cells_resized    TBD
cells_moved      TBD
nets_rerouted    TBD
===============  ========  ===============================================
