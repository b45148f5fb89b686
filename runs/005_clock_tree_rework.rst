.. ===========================================================================
.. 005_clock_tree_rework.rst
.. Clock tree with moved tree buffers and a shorter rclk lead, routed
.. ===========================================================================

==================================
Run 005: clock tree rework, routed
==================================

1. Run
------

``make cts`` and ``make route`` on 8 threads at commit ``2691143``, from the
placement of run 004 (the same RTL and placement scripts). The run ended at
detailed routing. Its ECO, finishing and sign-off were not run, for lack of
time in the session.

2. Cause and fix
----------------

In run 004 the registers behind the data output stage's clock gates came up
to 53 ps after the lclk mean at the clock tree stage. Their leaf buffers were
fed through two repeaters that the slew repair had put on a long wire from a
tree buffer placed 55 um from its loads. The repair now moves such a buffer
to the centre of its loads when it alone loads its own input net, which costs
no stage. The rclk pins lead the lclk register mean by 20 ps instead of 40,
which keeps them inside the register spread. The wclk lead stays at 40 ps.

A trial that moved clock gates and leaf buffers to other taps, to balance
each subtree against its domain's mean, lost 26 lclk sinks from the sink
list and left skew at 98.5 ps. It was dropped and is not in the flow.

3. Result
---------

The table below compares runs 004 and 005 at SS in func, over all sinks
including the register-file clock pins.

======================  ==================  ==================
Figure                  Run 004             Run 005
======================  ==================  ==================
lclk skew, clock tree   110.9 ps            83.4 ps
fclk skew, clock tree   73.6 ps             73.6 ps
lclk skew, routed       126.8 ps            117.3 ps
fclk skew, routed       86.6 ps             101.7 ps
lclk slew, routed       154.7 ps            109.9 ps
fclk slew, routed       98.5 ps             90.3 ps
cclk slew, routed       122.5 ps            71.1 ps
Setup, routed, SS       +4.1 ps             -3.1 ps (2 endpoints)
Hold, routed, FF        +2.1 ps             -0.3 ps (1 endpoint)
Hold buffers, routed    9.10%               8.73%
Detailed-route DRC      0                   0
======================  ==================  ==================

The change helped the clock tree stage as intended, but the routed tree
still misses the specification's skew and slew limits in both runs, for the
reason given in run 004: the routed clock wires are far more resistive than
the M5 estimate that the tree was built against.
