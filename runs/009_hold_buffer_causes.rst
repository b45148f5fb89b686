.. ===========================================================================
.. 009_hold_buffer_causes.rst
.. Hold buffers of run 009 by cause
.. ===========================================================================

=================================
Run 009: hold buffers by cause
=================================

1. Run
------

The hold-buffer report ran on the routed database of run 009 (its
``final.odb`` and ``final.spef``, with its ``placed.odb`` as the reference)
at FF in func and in shift, through ``make report-hold`` with ``TIMING_DB``,
``TIMING_REFERENCE_DB`` and ``TIMING_SPEF_FF`` set to those files. The same
script ran at SS in both modes (``CHECK_CORNER=SS``) to see which buffers any
corner needs. No stage of the flow ran, so the run table has no new row.
``make report-hold-faults`` passed on the placed database of run 009.

Hold repair placed the 10,400 buffers in three sessions, as its own lines
give::

    cts.log:            [INFO RSZ-0032] Inserted 8968 hold buffers.
    cts_shift_hold.log: [INFO RSZ-0032] Inserted 314 hold buffers.
    global_route.log:   [INFO RSZ-0032] Inserted 1118 hold buffers.

2. Causes
---------

The report of run 009 charged 4,205 buffers (3.64% of the standard-cell
area) to one class with no cause. Each run of buffers in series is now
charged to its path of least hold slack, by the rules of the integration
notes, section 9. The table below gives the buffers by cause before and
after, at FF, with the spare buffers that every corner and mode could lose
and still keep 10 ps of hold slack, counted by their cause in func.

==============  ==========  ==============  ===============  ==============
Cause           Before      FF func         FF shift         Spare at FF
                (FF func)                                    and SS, both
                                                             modes
==============  ==========  ==============  ===============  ==============
lclk and cclk   364         364 (0.32%)     254 (0.22%)      147
SRAM pins       353         353 (0.31%)     353 (0.31%)      7
scan chains     5,478       5,478 (4.74%)   5,478 (4.74%)    560
west inputs                 2,952 (2.56%)   2,952 (2.56%)    549
east inputs                 155 (0.13%)     155 (0.13%)      5
south inputs                158 (0.14%)     158 (0.14%)      150
south outputs               296 (0.26%)     296 (0.26%)      238
gated subtrees              455 (0.39%)     465 (0.40%)      12
one subtree                 189 (0.16%)     289 (0.25%)      170
other           4,205       none            none
total           10,400      10,400 (9.01%)  10,400 (9.01%)   1,838
==============  ==========  ==============  ===============  ==============

No buffer lies on a west or east output or on no timed path. The 1,838
spare buffers take 134.0 um2, or 1.59% of the standard-cell area. The 110
buffers that move from lclk and cclk in func to a subtree class in shift sit
on D pins of cclk registers, which take lclk in shift, so that a path within
the lclk tree is their worst there (100 to one subtree, 10 to gated
subtrees).

3. Fixes by cause
-----------------

West inputs (2,952 buffers, 215.2 um2). 1,161 bits of the 1,216-bit west
datapath take 2.5 buffers each on average between the pin and the input
register in ``u_ingress``. The inputs carry a minimum input delay of 0
against the fclk register nearest the mean (135.9 ps at FF), and the path
from the pin to the register is 11 to 21 ps. The capture registers, below
``u_data_gate`` and ``u_io_gate``, are clocked a median 4 ps after that
register and up to 45 ps after it, and the hold time (about 4.7 ps) and the
10 ps hold uncertainty come on top. These clock figures are from 25 sampled
paths at FF func. The fix belongs in the port budget. With a minimum input
delay of 20 ps from the fabric, 2,641 of the 2,952 buffers lie on paths that
meet hold without them at FF and SS in both modes, and with 40 ps, 2,944 of
them. The repair adds its 10 ps margin on top of these figures. The budget of 0 ps is a locked limit, so the
figure must be agreed with the fabric. Within the block, balancing the two
ingress gates to the fclk mean removes only the late tail.

East inputs (155 buffers, 11.3 um2). ``e_rsp`` and ``e_rdone`` enter the
scoreboard's response registers (``rsp_in_*``, ``rdone_in_*``), which are
clocked 24 to 28 ps after the lclk register nearest the mean (157.8 ps at
FF). 34 of the 42 paths lack 29 to 36 ps without their buffers. A tap of
these registers at the lclk mean would save about two buffers a bit, and a
minimum input delay of 40 ps from the link layer would clear all 155.

South outputs (296 buffers, 21.6 um2). The hold repair under the shift
constraints, whose session holds both corners, found the south outputs at
-87.0 ps and added 314 buffers, with ``s_bresp``, ``s_rdata`` and
``s_bvalid`` as its worst endpoints. The clock tree and global route stages
cut hold to ``s_cclk`` during repair for this reason, but ``flow/cts_shift_hold.tcl`` does not. One corner at a time,
``s_cclk`` reaches its pin at 289.4 ps at FF, 77 ps after the ``s_rdata``
registers are clocked, and 42.6 ps of that is the wire from its output
buffer (``output2539``) to the pin. The fix is the same cut of hold to
``s_cclk`` in the shift hold repair, and placement of the ``s_cclk`` output
buffer at its pin. At FF, one corner a session, no south output lacks more
than 16.2 ps without its buffers.

South inputs (158 buffers, 11.5 um2). The AXI inputs count from ``s_cclk`` at
its pin, which arrives late as above, so without their buffers they would
keep at least 33 ps of hold slack at FF. 150 of them are spare at FF and SS
in both modes, and the logs do not show which repair placed them. A repair of the south port one corner
per session would not place them.

Gated subtrees (455 buffers, 33.2 um2). 453 sit in ``u_egress``, on the
paths from one entry of the output stages (``u_data_stage``, ``u_io_stage``)
to the next and from ``data_read_uqid`` into the stages. The registers of
entry 0 are clocked 31 to 105 ps (median 46 ps) after those of entry 1, of
which 2 to 13 ps is common-path pessimism, in 25 sampled paths at FF func.
The entry-0 subtree of ``u_io_stage`` carries a slew repeater
(``clock_repeater_12``) and a 14.4 ps wire ahead of its leaf. The fix is in
the clock tree: balance the three entry gates of each stage against each
other. The data path between entries is about 47 ps, which covers hold at
the skew of one subtree.

One subtree (189 buffers in func, 289 in shift). These are the feedback
loops of the ``u_regs`` registers (``s_rdata``, ``aw_word``, ``w_data``),
whose D pins also take the lclk-to-cclk and AXI input paths. The feedback is
the worst path left at FF, with a median hold slack of 94 ps in func and
99 ps in shift. 170 of them are spare at FF and SS in both modes. They
share their D pins with the lclk-to-cclk paths and go with the fix below.

lclk and cclk (364 buffers in func). The cclk registers are clocked 70 to
84 ps after the lclk counters that they read (``counter`` to ``s_rdata``) in
six sampled paths at FF func, as the specification plans.
The paths without their buffers are 56 to 86 ps, which covers that skew with
one buffer or none. 147 of them are spare at FF and SS in both modes.
Which stage placed them is not recorded. The fix is a hold repair on the
routed wires (the ECO stage) that also removes spare buffers.

The scan-chain and SRAM classes show the same causes. 4,804 of the 5,478
scan-chain buffers are at SI pins in ``u_egress``, where chains join
registers of the stage and WritePull entries below different gates, so the
entry gate balance above serves them too, as would stitching each chain
within one gate's subtree first. At the SRAM write pins the ``wclk`` branches
arrive 8 to 21 ps after the ingress registers that launch the data, not the
40 ps ahead of the fclk mean that the specification plans, so the 50 ps hold
at the write pins takes 339 of the 353 buffers. These figures rest on the
typical-only register-file view and are estimates.

4. Not checked
--------------

The spare counts are computed from the path of least slack and the delay of
the buffers on it. No buffer was removed and timed again, so they are
estimates, and a removed buffer also unloads its driver. Each run is charged
at FF only, so a buffer that an SS path needs shows under the cause of its FF
path. The failure on a path of no known cause is not planted in the fault
test. The clock arrivals quoted above come from 117 sampled paths at FF
func, not from every path. Run 009 is not the current main, whose M7 straps
differ, and the report was not run on a database of main.
