.. ===========================================================================
.. 003_first_clock_tree.rst
.. First clock tree with early branches, and its gated taps
.. ===========================================================================

=================================
Run 003: first clock tree
=================================

1. Run
------

``make cts`` on 8 threads at commit ``c7e3053``, from the placement of that
commit. The stage builds the trees with the tree builder, then hangs the 38
register-file clock pins, the forwarded clock's port buffer and the cclk
generator on early branches of their domain's tree, repairs the clock slew at
SS to 50 ps by estimate, and repairs setup at SS and hold at SS and FF. The
stage reports time each mode and corner in a session of its own. Global
routing was started on the result and stopped once the fault below was found.

2. Result
---------

Before this commit, a draft of the stage (not committed) left the slew at
clock-tree pins over the specification's 60 ps, all at the far end of long
wires whose drivers switched in 15 to 23 ps. The slew repair now puts a
repeater halfway along such a wire, and a driver that cannot grow hands its
far loads to one. The table below compares the two at SS, by estimate over
all sinks including the register-file clock pins.

=====================  ==================  ==================
Figure                 Draft               Run 003
=====================  ==================  ==================
lclk worst slew        85.1 ps             49.4 ps
fclk worst slew        70.0 ps             49.1 ps
cclk worst slew        91.5 ps             45.9 ps
lclk skew              66.9 ps             70.8 ps
fclk skew              88.2 ps             126.1 ps
cclk skew              32.7 ps             30.4 ps
Hold buffers           7.36% of cell area  7.62% of cell area
=====================  ==================  ==================

Setup was met at SS in both modes (worst +6.1 ps on lclk) and hold at FF in
func (+8.7 ps). In shift at FF five paths missed hold, the worst at -20.4 ps
from ``u_regs.lclk_taken[4]_reg`` into ``u_regs.lclk_sticky[4]_reg``. In
shift the cclk registers take lclk through the clock mux, without the
divider's clock-to-output, so their clock is 15 ps earlier than in func,
where the repair had been done.

fclk skew grew because the root net of the fclk tree carried too many branch
drivers with long wires, and the slew repair then moved half of the root's
loads, tree branches among them, behind a repeater.

3. Fault
--------

A gate-level run of the workload on this database, made by ``signoff run
--only power`` on a scratch configuration, failed::

    BENCH FAIL watchdog expired
    CHECK FAIL 60.450 ns: e_req 0800000000000000 does not match the next request

The branch taps had been chosen among all buffers of the domain's tree,
including buffers below clock gates. Eight ``wclk`` pins of the .cache
queue hung below ``u_ingress.u_req_gate`` and one ``rclk`` of the .io
payload below a gate of the .io output stage, so those register files were
clocked only while the gate was open.

4. Fix
------

Commit ``2b0deb4`` takes taps only above every clock gate, places each
branch driver beside its tap so that the tree net takes a short stub,
repeats the slew repair in every branch pass so that the last pass measures
the repaired branches, and repairs hold in a second session under the shift
constraints. Run 004 carries these changes.
