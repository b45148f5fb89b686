.. ===========================================================================
.. 012_eco_stage.rst
.. ECO stage by Vt swaps on the routed design of run 009
.. ===========================================================================

=====================================
Run 012: ECO stage by Vt swaps
=====================================

1. Run
------

``flow/eco.tcl`` ran in its two passes (``MODE=func``, then ``MODE=shift``)
with 4 threads on a copy of run 009's routed database and extraction. The
stamps of run 009 do not match the current settings, so the routed inputs
were held with ``make -o build/flow/routed.odb -o build/flow/routed.spef eco
THREADS=4``, which ran the stage's rule and its four reports (``report.tcl``,
one session per mode and corner). Sign-off's ``slack`` and
``electrical`` groups ran on ``eco.odb``, copied to the build's ``final.odb``,
because the finish stage was not run. One routing trial ran beside the stage
on its result (section 2).

2. Read-back markers
--------------------

The finish stage of run 009 ran ``drt::check_drc`` on the final database and
found 758 markers, although detailed routing had ended with none. Every one
of them lies within 45 nm of a 3.99 um grid from the die origin, which is
seven global-routing cells of 0.57 um. The same grid shifted by 0.5, 1.0 or
2.0 um holds 26, 28 and 4 of them. The table below gives the markers by type
and layer.

=========================  =====  =====  =====  =====  =====
Type                       M2     M3     M4     M5     M6
=========================  =====  =====  =====  =====  =====
End-of-line keep-out       295    126    46     16     3
Metal spacing              75     24     2      2      1
End-of-line spacing        36     14     12     4      1
Corner spacing             30     40     7      4      0
Minimum width              1      14     4      1      0
=========================  =====  =====  =====  =====  =====

That grid matches the detailed router's worker tiles of seven cells at
offset zero. The markers sit on wires next to a tile edge, some of them
beside a patch that the router added, as on ``w_io_data[272]``::

    NEW M3 ( 3969 20331 ) ( * 20364 )
    NEW M3 ( 3969 20364 ) RECT ( -9 17 9 26 )

    violation type: Metal Spacing
        srcs: net:w_io_data[272]
        bbox = (3.9600, 20.3450) - (3.9780, 20.3470) on Layer M3

They therefore come from the router's own output along its tile edges.
``detail_route.tcl`` writes the database before extraction, and the
markers are already present there, so neither the extraction nor any ECO
makes them. Pin access computed again on read plays no part, since
``check_drc`` computes none. Whether the markers also exist in the router's
memory at the end of its run was not settled, because that needs a check in
the same session as a full detailed route.

The ECO route of run 004 did not see these markers as such. Its first pass
found 915 markers of another kind (183 M1 spacing, 88 M2 shorts and 75 M6 shorts
among them), and the 183 M1 markers stayed in the second pass. The first pass
of ``detailed_route`` visits every tile of the die whatever has changed, and
took 14.7 minutes on 8 threads for 45 nets.

A routing trial on the swapped database of this run repeated the stop. It
used the earlier stage's reroute: ``repair_design`` without a margin found 6
nets and inserted 1 buffer, and the wires of the 2 changed nets were taken
up. The router computed pin access again (7.0 minutes on 4 threads), and its
first pass over the whole die reached 321 markers at 90% after 29 minutes and
26.4 GB, then stopped::

    [ERROR DRT-1231] Pin u_egress.u_data_stage.g_entry\[1\].value\[430\]_reg/SE does not have access point

The trial took 2,526 s and at most 27.8 GB. That flop was not changed, and
the nearest swapped cell lies 12.7 um away.
As in run 004, the stop is on the scan-enable pin of an untouched scan flop,
so a routing ECO on this design costs at least one whole-die pass of about
half an hour on 4 threads before its result can be judged.

3. Fix
------

The stage changes only the Vt flavour of cells. The L, R and SL flavours of
every cell in the kit's LEF share one layout and differ only in the implant
layers, so the swaps need no new routing and keep every wire. Each pass loads
both corners with the routed extraction:

- func: drivers of nets over the slew limit step to a faster flavour, cells
  on paths with less than 5 ps of setup slack step to a faster flavour while
  their own hold slack stays above 5 ps, and cells on paths with less than
  5 ps of hold slack step to a slower flavour while their setup slack stays
  above 5 ps;
- shift: the same hold step, limited to cells that feed only scan inputs,
  since functional timing is not loaded in that pass.

The shift pass writes ``eco.odb`` and extracts ``eco.spef``. ``finish.tcl``
now reads ``eco.odb``, and the Makefile builds ``final.gds`` from it.

The stage made 46 swaps: 23 from LVT to SLVT, 12 from RVT to LVT and 11
from LVT to RVT. No cell moved and every instance kept its name. The
extraction of ``eco.odb`` differs from ``routed.spef`` in 130 lines, all of
them cell names of pins, and in no resistance or capacitance.
``drt::check_drc`` on two windows of 48 x 48 um, one at the die origin and one
shifted by 1.5 um, gave 25 and 30 markers on both databases, with identical
reports. A check of the whole die was not completed (see section 6).

Under make the two passes took 81 s and 98 s, at most 2.1 GB on 4 threads.
Three runs of the stage, one of them beside a detailed route, gave the same
cells.

4. Results
----------

The figures before and after the stage are given in the table below. The
flow's figures are one session per mode and corner on the flow's extraction.
Run 009's final reports serve as the before column, since its final database
holds the routed wires unchanged.

=================================  ======================  ======================
Figure                             Run 009 routed          After ECO
=================================  ======================  ======================
Setup, SS func (flow)              -25.6 ps, 8 endpoints   +12.7 ps
Setup, SS func, fclk (flow)        +3.3 ps                 +13.5 ps
Hold, FF func (flow)               +0.9 ps                 +0.9 ps
Hold, FF shift (flow)              -12.0 ps, 2 endpoints   -1.1 ps, 2 endpoints
Hold, SS shift (flow)              +2.8 ps                 +14.0 ps
Slew over 320 ps, SS (sign-off)    34 pins, 348.8 ps       21 pins, 345.1 ps
Slew over 320 ps, TT (sign-off)    24 pins                 23 pins
Slew over 320 ps, FF (sign-off)    30 pins, 377.7 ps       30 pins, 376.3 ps
Setup, sign-off                    -25.6 ps                +12.7 ps
Hold, sign-off                     -2.8 ps (FF shift)      +0.9 ps
SLVT cells                         9,372 (15.89%)          9,395 (15.93%)
Router markers, two windows        25 and 30               25 and 30
=================================  ======================  ======================

Sign-off's slack group passed every timing item and failed only on its
pending row, which nothing fails under any more::

    FAIL  slack        36 of 37 items passed, 209 s
            fail pending/*: nothing fails under the pending row lifford_ord:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.012661 hold_slack_ns=0.000878

The flow's stricter view of shift, with the clock gates' SE held low, still
shows -1.1 ps at ``u_regs.aw_word[6]_reg/SI`` from ``scan_in[30]``. The three
cells on that path are RVT already, and an RVT capture flop makes it worse
(-3.8 ps), so only a hold buffer closes it.

The remaining slews are set by the wire, not by the driver. On ``net9533``
the BUFx24 driver ``wire9533`` has an output slew of 43 ps, while its 81 loads
(scan-enable pins of ``u_io_queue.sb_stamp``) see up to 349 ps. An SLVT driver
took the worst load from 348.7 to 345.1 ps. These nets need a buffer, and
with it new routing.

5. Hold before detailed routing
-------------------------------

Hold at FF of every endpoint within 60 ps of failing was compared between
run 009's global-route estimate and its routed extraction. The distribution
of the change is given in the table below (negative is a loss at routing).

==========  ========  =========  =========  ===========  ==========
Mode        Median    5%         1%         0.1%         Worst
==========  ========  =========  =========  ===========  ==========
func        -0.7 ps   -4.8 ps    -10.0 ps   -13.5 ps     -19.2 ps
shift       -0.7 ps   -4.9 ps    -10.0 ps   -13.5 ps     -21.5 ps
==========  ========  =========  =========  ===========  ==========

The 10 ps hold margin of the global-route repair covers 99% of endpoints, and
in func no endpoint failed after routing. Both shift misses were under the
margin already at global route: ``u_regs.aw_word[6]_reg/SI`` at -11.6 ps and
``u_regs.s_rdata[4]_reg/SI`` at +3.3 ps (-5.1 ps routed). The global-route
repair times hold in func only, and in shift the cclk registers take lclk
through the clock mux, as the clock tree stage's own shift pass allows for.
A shift hold pass at global route with the same 10 ps margin would have
covered both, and needs no larger margin. Raising the margin to 15 ps instead
would reach 3,482 more endpoints in func, while the hold buffers (9.07% of
cell area) leave room for only about 1,070 more buffers under the 10% limit.

6. Not done
-----------

- 21 pins at SS, 23 at TT and 30 at FF stay over the 320 ps slew limit. They
  need buffers and so a routing ECO, which was not completed here.
- The flow's shift view keeps -1.1 ps of hold at two endpoints. Sign-off's
  view passes.
- The remedy of destroying the wires of the net that DRT-1231 names and
  routing again was not tried, since each attempt costs a whole-die pass.
  Why untouched SE pins lose their access point was not found.
- ``drt::check_drc`` on the whole routed database was stopped by the system
  at 39.6 GB on 4 threads, so router markers were compared only in the two
  windows.
- ``make signoff`` and the finish stage were not run on the ECO database, so
  neither the GDS with the swapped cells nor the other sign-off groups were
  checked.
- The ECO's own session, with both corners loaded, reads setup 3.8 ps worse
  than one corner a session (-29.4 ps against -25.6 ps before the stage),
  because the divided clock takes mixed latencies. Its margins are judged in
  that pessimistic view.
