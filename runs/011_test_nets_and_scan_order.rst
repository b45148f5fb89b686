.. ===========================================================================
.. 011_test_nets_and_scan_order.rst
.. Buffer trees of the test and reset nets, scan order after the tree
.. ===========================================================================

==============================================================
Run 011: buffer trees of test and reset nets, scan chain order
==============================================================

1. Run
------

Run 011 started from the synthesis, floorplan and power grid of commit
``8a01f04`` and ran placement and the clock tree stage of branch
``exp-scan`` on 4 threads. The clock tree stage now runs ``cts.tcl``,
``scan_reorder.tcl``, ``scan_repair.tcl`` and ``cts_shift_hold.tcl`` in that
order. Global routing ran once on an earlier state of the clock tree stage.
Detailed routing, the final views and ``signoff run`` were not run, so the
sign-off slew figures of run 009 have no counterpart here. The slew figures
below come from a short measuring session of each database (placement or
global-routing estimate, one corner), not from a script of the flow.

2. Test and reset nets
----------------------

Run 009 ended with 34 signal pins over the 320 ps Liberty slew at SS, 24 at
TT and 30 at FF. Signoff reported::

    fail slew/func/SS: 34 pins over; worst wire9532/A 0.3488 ns (at most 0.32),
    u_io_queue.sb_stamp[59][5]_reg/SE 0.3486 ns (at most 0.32)

Most of these pins lie on ``scan_en``, which drives 10,828 pins. Placement
had lifted its case analysis so that ``repair_design`` could buffer it, and
the repair built a tree of long wires (``wire*`` buffers) that met the slew
on the placement estimate and missed it once routed. The datapath reset
registers of ``u_clock_reset`` drive a few hundred loads each through the
two-level buffer trees of synthesis. The reset pins themselves and
``test_mode`` have one or two loads each and need no tree.

``flow/fanout_tree.tcl`` now builds a tree for each of these nets after scan
stitching. The loads are split by location until a group has at most 24 loads
within a half-perimeter of 40 um, which gets a ``BUFx4`` leaf buffer at its
centroid. Each higher node is a ``BUFx8`` at the centroid of at most four
groups, and a root far from its tree drives it through a buffer beside the
root. The buffers of synthesis on these nets are removed first. Placement
logged::

    fanout tree scan_en                         10828 loads,  854 buffers,   0 synthesis buffers removed
    fanout tree u_clock_reset.u_lclk_side.drain[4]_reg  700 loads,   68 buffers,  19 synthesis buffers removed
    fanout tree u_clock_reset.u_fclk_side.drain[4]_reg  318 loads,   24 buffers,   8 synthesis buffers removed

The slew of the tree pins at SS is given in the table below, against the
placement of main at the same commit (``repair_design`` on ``scan_en``) and
the global route of run 009 (after its repair with a 10% margin).

==========================  =================  ==========  ===============
Database                    Net                Worst (ps)  Pins over 160 ps
==========================  =================  ==========  ===============
main, placed                ``scan_en``        154.1       0
main, placed                reset registers    181.5       167
run 011, placed             ``scan_en``        220.3       1
run 011, placed             reset registers    165.7       16
run 011, placement's route  ``scan_en``        145.5       0
run 011, placement's route  reset registers    110.4       0
run 009, global route       ``scan_en``        279.6       4,882
run 009, global route       reset registers    200.0       499
==========================  =================  ==========  ===============

The placed figures are the placement estimate of ``placed.odb``. The lines
"placement's route" are the trees' own report in ``place.tcl`` on the
routability global route at the end of placement. Over the whole design the
placed databases of main and of run 011 both have one pin over 320 ps at SS
(``_75129_/A``, a ``scan_out`` port buffer, 327.6 ps) and none at TT. The
worst ``scan_en`` pin of run 011 at placement is the input of the tree's top
buffer, driven by the port buffer of ``scan_en``.

Global routing ran on an earlier ``cts.odb`` of this run, whose scan order
differed from the final one in the place of the cclk divider (at the end of
its domain), and met no overflow
(777,825 um of wire). Its repair with the 10% margin found 103 slew
violations (run 009: 79), and it ended at -12.5 ps of setup and +7.8 ps of
hold (run 009: +2.1 ps and +9.4 ps). The slew on the global routes after that
repair is given in the table below, for the whole design and for the trees.

===========  ======  ==================  =================  ==================
Database     Corner  Pins over 320 ps    ``scan_en`` worst  Reset trees worst
===========  ======  ==================  =================  ==================
run 009      SS      1 (364.0 ps)        279.6 ps           200.0 ps
run 009      TT      1 (339.2 ps)        271.3 ps           166.4 ps
run 009      FF      1 (326.5 ps)        283.3 ps           FF_009_RESET
run 011      SS      0 (287.3 ps)        172.4 ps           177.3 ps
run 011      TT      0 (261.2 ps)        136.5 ps           146.2 ps
run 011      FF      0 (248.2 ps)        120.6 ps           FF_011_RESET
===========  ======  ==================  =================  ==================

In parentheses is the worst signal pin, off the trees in both runs. On the
global routes of run 009, 4,882 ``scan_en`` pins were above 160 ps at SS, and
2 in run 011.

The deeper reset trees cost setup at placement. With ideal clocks, lclk ended
at -36.4 ps (main +71.2 ps) on ``e_req_valid``, which
``u_clock_reset.u_lclk_side.drain[4]_reg`` reaches through five tree stages
and an ``AND3x1``. After the clock tree and its repair, setup at SS is
+4.1 ps, and the same stage without the scan reorder gave +4.8 ps.

3. Scan order
-------------

The chains were stitched by location at placement, before the tree existed,
so neighbouring flops often sit on leaf drivers of different latency. In run
009 the functional hold repair of ``cts.tcl`` (``scan_en`` free) put 8,968
hold buffers in, and the hold report charged 4,736 of them to the scan
chains on ``cts.odb`` and 5,478 on the final database.

``flow/scan_reorder.tcl`` runs after ``cts.tcl``. It removes every buffer
between the old links (4,450 in this run), groups each domain's flops by leaf
clock driver, takes the groups along a serpentine, and puts the latest clock
first within each window of eight groups. A link whose capture clock is
later than its launch clock by more than 15 ps at FF, with the pessimism of
the common clock path removed, gets a ``DLLx1`` lockup latch clocked by the
launching flop's net. Each chain keeps its domain, ports and length, and the
new order is written to ``scan_chains_cts.txt``. ``flow/scan_repair.tcl``
then repairs slew at SS and shift hold at both corners with the clock gates'
SE held low, since ``cts_shift_hold.tcl`` loads the shift constraints with
SE at 1, which leaves every gated register untimed in OpenSTA. The reorder
logged::

    scan reorder: 4450 buffers removed from the old links
    scan reorder: location order   worst shift hold at FF  -136.6 ps,  1727 of 10781 scan inputs below zero,  3547 below 10 ps
    scan reorder: 270 lockup latches
    scan reorder: cluster order    worst shift hold at FF  -144.7 ps,    17 of 11051 scan inputs below zero,   177 below 10 ps

Both lines of hold are taken on the same clock tree with the old hold
buffers removed, so they compare the two orders before any repair. The worst
link after the reorder is the one after the cclk divider, which is clocked
at the lclk root. It gets no latch, since a latch there would be a sink at
the root, and hold repair mends it. The figures of the stage are given in
the table below. The baseline is ``cts_shift_hold.tcl`` run on the same
``cts_func.odb`` without the reorder.

==========================================  ===============  ==============
Figure                                      Location order   Cluster order
==========================================  ===============  ==============
scan inputs below 0 ps at FF, unrepaired    1,727            17
scan inputs below 10 ps at FF               3,547            177
worst shift hold at FF, unrepaired          -136.6 ps        -144.7 ps
lockup latches                              0                270
hold buffers added after ``cts.tcl``        308              518
hold buffers on ``cts.odb``                 9,078            4,885
hold buffer area on ``cts.odb``             661.8 um2        356.1 um2
share of cell area                          7.98%            4.42%
standard-cell area                          8,297.2 um2      8,051.3 um2
setup at SS, func                           +4.8 ps          +4.1 ps
hold at FF, func                            +7.9 ps          +9.1 ps
hold at FF, shift                           not reported     +10.0 ps
lclk skew at SS, func                       91.9 ps          91.9 ps
cclk insertion at SS, func (max)            404.1 ps         403.6 ps
==========================================  ===============  ==============

The repair after the reorder found 22 slew violations (49 buffers), which
are the long port wires and cluster links whose placement buffers went with
the old links, and 244 hold endpoints (518 buffers). ``cts_shift_hold.tcl``
then found no hold violation. The hold report (``report_hold_buffers.tcl``
on the placement estimate) charges the buffers of each ``cts.odb`` as the
table below shows.

===================  ==================  ==================  ==================
Cause                run 009             location order      cluster order
===================  ==================  ==================  ==================
lclk and cclk        295                 285                 323
SRAM pins            279                 242                 280
scan chains          4,736 (4.15%)       4,645 (4.06%)       203 (0.18%)
other                3,972               3,906               4,079
total                9,282 (8.14%)       9,078 (7.93%)       4,885 (4.39%)
===================  ==================  ==================  ==================

The shift simulation passed on the netlist of the final ``cts.odb``::

    790 shifts at 100 MHz, 32 chains, 0 failing
    SCAN PASS

4. Not checked
--------------

- Detailed routing, the final views and ``signoff run`` were not run, so the
  sign-off slew counts at SS, TT and FF, the ``structure`` check with the
  latches under ``[[allow]]``, ``equiv`` and ``crossings`` on the latches are
  not measured.
- Global routing ran on the earlier clock tree stage (divider link at the
  end of its domain), not on the final ``cts.odb``.
- The commands of ``make check-scan-faults`` were run by hand on the netlist
  of ``cts.odb`` with ``scan_chains_cts.txt``, and every broken copy failed on
  its chain. ``make check-floorplan`` was not run. It reads ``placed.odb``
  with ``scan_chains.txt``, which keep the order of placement.
- The reset trees make the reset paths deeper. At placement one lclk output
  path missed by 36.4 ps, which repair after the tree recovered, and a tree
  with branches of eight would be one stage shorter.
- The ``scan_en`` tree has 854 buffers, against about 160 in the repair of
  main, because of its 40 um span bound.
