.. ===========================================================================
.. 021_eco_route_repair.rst
.. Run 021: release 1.1 ECO with the route repair
.. ===========================================================================

==============================================
Run 021: Release 1.1 ECO with the route repair
==============================================

---------
1. Run
---------

Run 020's sign-off of the release 1.1 ECO failed its routing check (183 LEF
rule markers) and its DRC check (62 markers), all between a net that the ECO
routed and a held one. Run 021 adds a repair of the routed nets
(``eco/eco_reroute.tcl``) between the ECO's route and finish, and runs the
ECO again from the route on, under ``make``, in the working build. The
release 1.0 stages of that build are run 019's with finish rerun (run 020
record, section 1), and the ECO's stages before the route (netlist,
placement, hold repair, fill) are run 020's, whose scripts did not change.
All stages ran at 8 threads. The scripts are those of commit ``37e8677``.

-------------------------------------
2. The cause, and trials of a repair
-------------------------------------

The route step (``eco/eco_route.tcl``) routes the changed nets in a scratch
copy in which every other net is special, so that the router cannot move it.
The router keeps plain spacing to special shapes, but does not report corner
spacing or end-of-line conflicts against them. The trials below, on run
020's routed database, looked for a way to let the router see the held
wiring with every rule.

=====================================  ========================================
Trial                                  Result
=====================================  ========================================
``detailed_route`` on the whole        Its first iteration reroutes every net
spliced database, every net regular    (about 6.5 min per tenth of the die at
                                       8 threads); stopped.
Single steps (``-single_step_dr``),    About 20 min and 26.5 GB over the whole
first step in rip-up mode 3, on the    die, 1,131 violations at 90%, then
whole spliced database                 DRT-1231 (no access point) on
                                       ``u_egress.u_scoreboard.got_data[4]_reg/SE``,
                                       a pin of an untouched net.
Rip-up mode 3 on the route's scratch   857 of 858 wires came back unchanged,
database (858 regular nets)            9 violations, 414 s: mode 3 keeps
                                       existing wires and routes only what
                                       has none.
Scratch copy with the held nets        21,698 neighbours; 1,461 violations
within 1.5 um of a routed net regular  at 90% of the first step, then the
                                       same DRT-1231; 907 s, 26.8 GB.
Scratch copy with only the held nets   113 violations, 6 after 16 passes
named in run 020's sign-off markers    (end-of-line keep-outs at register-file
regular (159 partners)                 pins); 213 wires changed, 147 of them
                                       partners'; the whole-die check then
                                       found 3 markers between two nets on
                                       routed nets.
=====================================  ========================================

Release 1.0's own database carries markers in ``drt::check_drc`` that its
sign-off routing check, which reads the nets back from a DEF, does not:
finish's whole-die check of run 019 lists 812 (98 of them between two nets)
where sign-off passed. A check on the database therefore cannot be held to
zero, and the repair judges the markers that name a routed or partner net.

----------------------
3. The route repair
----------------------

Each round of ``eco_reroute.tcl``:

1. ``drt::check_drc`` in strips over the routed nets' extent, as finish
   checks the die; every net that shares a marker with a routed or partner
   net becomes a partner.
2. A scratch copy in which the routed nets and the partners keep their wires
   and stay regular, and every other net is special. The routed nets take
   the guides of the route that made them.
3. The router in single steps (``eco_reroute_round.tcl``): rip-up mode 3,
   which routes nothing that has a wire and checks every region, then marker
   passes (mode 0) until no violation or three passes without a gain.
4. The routed and partner nets' wires are spliced back, and every other net,
   the special nets and the placement are compared unchanged.

From the second round on, a marker between two nets that were both regular
in the round before, which the router saw and left, becomes an obstruction
in the gap between the two corners, in the scratch copy only. Run 021 ran
two rounds and a last check.

Three earlier ``make`` starts of the stage were stopped and are not part of
run 021. The first gave the new stage's stamp the name of the hold-repair
stage's and started that stage again; it was stopped before it wrote. The
second crashed in the route's hold step, which kept a shape that belongs to
the path iterator (since fixed in ``eco_route.py``). The third ran to
finish, but its marker step judged only markers on routed nets: finish's
check then listed 33 markers that run 019's does not, most between a partner
that the router had moved and a held net, and obstructions at marker boxes
that touch a wire had left shorts against them in the scratch copy. The
marker step now judges markers on routed and partner nets, and an
obstruction is the marker box less 1 nm on each side.

---------------------------
4. Route and repair figures
---------------------------

The route step ran again under ``make``, since its script had changed since
run 020 (shared helpers, and the splice's count of changed wires). Its
figures equal run 020's: 2,343 pins of listed nets under held wiring of 388
nets, 858 nets routed, the router at 6 end-of-line keep-outs after 30
iterations, 22,530.3 um of wire, 0 held nets changed, 1,693 s and 16.3 GB.
851 of the 858 wires differ from release 1.0's.

The repair's figures are given in the table below, from
``eco_reroute.rpt``, the round logs and the splice reports in
``build/eco/flow/eco_reroute``.

=======================================  ==============  ==============  ==============
Figure                                   After route     After round 1   After round 2
=======================================  ==============  ==============  ==============
``drt::check_drc`` markers, whole die    982             809             800
on routed and partner nets               207             49              40
of them between two nets                 185             12              3
partner nets                             160             169             172
router violations at the round's start   (none run)      113             29
router violations at its end             (none run)      6               10
wires changed in the round               (none run)      228             21
=======================================  ==============  ==============  ==============

The second round placed 3 steering obstructions. The router's last
violations in each round are six end-of-line keep-outs against register-file
pins of held nets (``io_hdr_rdata[71]``, ``io_hdr_rdata[97]``,
``scan_lockup_output_50``), and in the second round also one against a
steering obstruction and one metal spacing between
``clknet_0_u_egress.u_io_stage.entry_clk[1]`` and VDD in the scratch copy;
the check of the spliced database finds neither of the last two. Both
splices changed no held net, no special net and no placement. Over both
rounds 241 wires changed: 86 routed nets' and 155 partners', 12 of the
partners clock nets (leaf and gate nets of the lclk, fclk and cclk trees,
whose cells did not change). The stage took 2,229 s with a peak of 25.9 GB.

Finish (373 s, 20.7 GB) checked the die in strips and found 800 markers,
against 812 in run 019's final database. 26 are not in run 019's list, and 3
of those are between two nets, the same 3 as the repair's last check:

::

    Corner Spacing  _13993_ and clknet_5_27__leaf_fclk_regs   M3 at (97.614, 68.711) um
    Corner Spacing  clknet_5_27__leaf_fclk_regs and net7934   M3 at (101.862, 66.718) um
    Corner Spacing  net9000 and u_egress.u_io_stage.entry_next[1560]  M3 at (160.758, 32.011) um

The first two came in the second round, when the fclk leaf net, a partner,
was moved beside held nets. The third was on routed nets after the first
round already, and its box has no height, so it was not steered.

--------------
5. Sign-off
--------------

``make eco-signoff THREADS=12`` ran the ECO configuration's whole sign-off
run and the project's checks on the ECO's database, from 09:24 UTC, with
nothing else running. The project's checks all passed: SCAN PASS, XPROP
PASS on the patched RTL, CHECK CLOCKS PASS at SS and FF in both modes,
REPORT HOLD BUFFERS PASS (5,502 buffers, 4.81%), CHECK CELLS PASS, CHECK
FLOORPLAN PASS on the final database and HANDOFF STA PASS in both modes at
SS and FF. The sign-off run ended

::

    SIGNOFF FAIL lifford_ord_eco (not signed off): 28 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, record

Routing (open, listed in ``signoff/pending``) found the same 3 markers as the
repair's last check:

::

    OPEN  routing      5 of 6 items passed, 2570 s
            fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _13993_ and clknet_5_27__leaf_fclk_regs at 97.623 68.713 um, clknet_5_27__leaf_fclk_regs and net7934 at 101.871 66.720 um, net9000 and u_egress.u_io_stage.entry_next[1560] at 160.767 32.011 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The DRC deck found nothing in its windows (run 020: 62 markers in M2.S.6,
M3.S.6 and M4.S.2). The check failed one item only, the run-020 row for DRC
in ``signoff/pending``, under which nothing failed any more:

::

    FAIL  drc          3 of 4 items passed, 2407 s
            fail pending/*: nothing fails under the pending row lifford_ord_eco:drc: remove the row

The row is removed; the check was not run again. Every other check passed,
among them equivalence with the patched synthesis, the RTL comparison,
crossings, slack, clocks, electrical, power, IR, LVS, mutants (one
survivor, a control mutant of the cache queue's read enable in
``ord_egress.sv``, within the bar), the fault of the new logic and frozen, with the ECO's own bounds: 311 cells added (at
most 350), 94 removed (at most 120), 0 resized, 0 moved and 1,099 nets
rerouted (at most 1,300). The record check wrote the ECO's rows of
``runs/signoff.csv``; hold slack (6.504 ps) and wire length (654,051 um)
changed, and release 1.0's rows did not.

-------------------------------------
6. Before and after
-------------------------------------

The figures of release 1.0 (run 019), of run 020 and of run 021 are given in
the table below. Flow figures come from the final reports of each database,
the rest from the project's checks and the sign-off runs.

======================================  ==================  ==================  ==================
Figure                                  Release 1.0 (019)   Run 020             Run 021
======================================  ==================  ==================  ==================
setup, SS func (flow report)            +13.7 ps            +13.1 ps            +13.1 ps
hold, FF func (flow report)             +6.6 ps             +6.2 ps             +6.5 ps
hold, SS shift (flow report)            +5.3 ps             not read            +5.4 ps
standard cells (flow report)            55,381              55,598              55,598
cell area (flow report)                 8,261.2 um2         8,282.1 um2         8,282.1 um2
lclk, fclk, cclk skew at SS             72.9, 71.2, 49.2    72.9, 71.6, 48.7    72.9, 71.6, 48.7
hold buffers                            5,515, 4.84%        5,502, 4.81%        5,502, 4.81%
nets rerouted (frozen check)            -                   944                 1,099
sign-off routing markers                0                   183                 3
sign-off DRC markers (deck windows)     0                   62                  0
router check, whole die (finish)        812                 982                 800
======================================  ==================  ==================  ==================

-----------
7. CI
-----------

CI now runs the ECO configuration's ``--only lock,design,bench,coverage``;
the ECO's mutants (52 min in run 020's CI) run in ``make eco-signoff`` and
``make signoff``. That part alone, ``signoff run signoff/lifford_ord_eco.toml
--only lock,design,bench,coverage -j 4``, took 2,083 s (peak 3.7 GB) beside
the 8-thread route trials of section 2; the bench's Verilator build took 17
min of it. The whole of ``make ci`` was not timed after the change, and no
run was on an idle machine, so the 20 minutes that CI aims at are not shown
to be met.

----------------------
8. Not checked
----------------------

- ``make signoff`` from a clean clone, which would rebuild release 1.0 and
  then the ECO in one run, was not run.
- The DRC check was not run again after its pending row was removed.
- The repair's trials (section 2) ran by hand on copies of run 020's
  databases; only the stage as committed ran under ``make``.
- The release 1.0 sign-off run was not repeated on the rerun finish.
