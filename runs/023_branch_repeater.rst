.. ===========================================================================
.. 023_branch_repeater.rst
.. Run 023: repeater for a register-file branch wire, at global route
.. ===========================================================================

=====================================================================
Run 023: Repeater for a register-file branch wire, at global route
=====================================================================

---------
1. Cause
---------

Run 022's clock check failed its 60 ps clock-tree slew target at six pins,
and the three worst stand on one fclk net. ``clock_branch_34``, the branch
driver of four register-file buffers on the south row, stands beside its tap
at x = 55.9 um. It drives its buffers at x = 58.1, 78.3, 86.7 and 107.0 um,
and the routed net is 134 um long (72.7 um on M5, 55.8 um on M4) for a
51 um span. The far buffers' inputs read, at SS in func::

    91.7  fclk   BUFx12_ASAP7_75t_SL          clock_branch_38/A
    74.5  fclk   BUFx12_ASAP7_75t_SL          clock_branch_36/A
    73.8  fclk   BUFx12_ASAP7_75t_SL          clock_branch_37/A

The driver's own output switches in 27.5 ps, so the slew comes from the wire.
The clock tree's slew repair judges placement estimates, where the net was
under the target. On global-route wires the net already read 82.9 ps
(run 022's global-route log), but neither slew step there acts on it: the
driver is at its largest size, and the leaf split takes only nets whose loads
are registers.

---------
2. Fix
---------

``repeat_slow_branch_wires`` (``flow/clock_tree.tcl``) runs beside the two
existing slew steps inside the incremental global route. A branch driver
whose buffers are over the slew target while its own output switches fast
hands the far half of its buffers to a ``BUFx12f`` repeater, placed halfway
from the driver to their centre.

---------
3. Run
---------

``flow/global_route.tcl`` of commit ``003c101`` ran on run 022's
``cts.odb`` in a build of its own, at 8 threads, and stopped there. Its log
reads::

    repeat clock_branch_34  82.9 ps at its loads, 2 of 4 to clock_branch_34_repeater
    clock lclk  worst slew  68.2 ps at clkbuf_2_1__f_u_egress.u_io_stage.entry_clk[2]/A
    clock fclk  worst slew  51.6 ps at clock_branch_46/A
    clock cclk  worst slew  44.1 ps at clkbuf_3_0_0_net2539_regs/A

The figures on global-route wires, before and after, are given in the table
below.

===============================  =========  ===========
Figure                           Run 022    Run 023
===============================  =========  ===========
fclk worst clock slew (ps)       82.9       51.6
lclk worst clock slew (ps)       68.2       68.2
fclk skew (ps)                   77.4       77.4
lclk skew (ps)                   64.0       64.0
setup after repair (ps)          +0.3       +0.5
hold after repair (ps)           +10.0      +10.0
overflow                         0          0
===============================  =========  ===========

---------------
4. Not done
---------------

The run was not routed. Two more pins of run 022's final database are over
60 ps, ``clock_branch_26/A`` (lclk, 67.0 ps) and ``clock_repeater_28/A``
(fclk, 62.8 ps), and one lclk buffer input reads 60.6 ps. They were under the
target on global-route wires, apart from the lclk buffer
``clkbuf_2_1__f_u_egress.u_io_stage.entry_clk[2]``, whose input reads
68.2 ps there in both runs. Why the global-route steps leave that input was
not looked into. This step does not reach any of the three.
