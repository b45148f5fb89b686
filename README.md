# lifford-ord

lifford-ord is the CXL.cache and CXL.io ordering merger of one x16 port of a
CXL type-2 accelerator. The coherent fabric delivers D2H requests, write data
and TLPs on the west edge under credits on fclk (1.1 GHz). The block queues
them in 19 two-clock register files, applies the fence-epoch, ordered-read
and PCIe ordering rules on lclk (1.0 GHz), and hands them to the CXL link
layer on the east edge. H2D GO and WritePull responses retire a 128-slot
scoreboard. An AXI4-Lite register port on the south edge runs on cclk, lclk
divided by two. The design is one flat ASAP7 block of 46,697 cells at
SLOTS = 128 (55,381 standard cells after routing in run 019), with full scan in 32 chains, built
for sign-off in the modes func and shift.

![Floorplan of the routed design, run 019](doc/images/routed.png)

The picture is the final database of run 019 (commit `d111c3a`), drawn by
`flow/routed_image.py` as `make finish` does. The nine 128x64 register files
of the .cache queue stand on the north edge and the ten 64x64 register files
of the .io queue on the south edge, in facing pairs. Standard cells are
shaded by the unit in the first level of their instance name. Cells that
synthesis and repair named without hierarchy take the unit of most of their
neighbours, and cells that no named cell reaches are grey. Ingress lies at
the west edge, the queues' logic in the middle of the central band, the
registers near the south edge and egress, which holds the scoreboard, over
most of the east. The black wires are the clock trunks above the clock gates.
The clock trees of the same database, with their buffers, gates and gated
subtrees, are drawn in [doc/images/clock_tree.png](doc/images/clock_tree.png)
by `flow/clock_tree_image.py`.

## Status

Two releases are built. Release 1.0 is the design as it was routed and handed
over. Release 1.1 adds the register ERR_FIRST (offset 0x018, the first error
pointer) as an ECO on release 1.0's final database, as the Release 1.1 Change
Plan (`doc/eco_1.1.rst`) and the release note (`doc/release_1.1.rst`)
describe.

Release 1.0 gave SIGNOFF PASS from the sign-off command, and every project
check passed on its database, with one requirement missed and listed: writes
alone at a 127 ns host round trip reach 55.68 GB/s, not full rate. The
Specification, section 7, derives full rate for writes alone up to a 105.8
ns round trip. By the specification's rule that listed miss leaves the design
not signed off, and it stands in `signoff/pending`. Release 1.1 is not signed
off: in run 021 its sign-off routing check still finds 3 LEF corner-spacing
markers on nets that the ECO moved, listed in `signoff/pending`; every other
check of its sign-off and every project check passed.

### Release 1.1

![The release 1.1 ECO on release 1.0's final database, run 021](doc/images/eco_1.1_change.png)

The picture is run 021's final ECO database, drawn by `eco/eco_image.py` as
`make eco-layout` does: the 293 cells that the ECO added in red, the wires
of the 470 nets whose pins changed in orange, and in blue the 536 nets whose
wires moved with their pins unchanged (nets lifted off new pins and routed
again, and the partners of the route repair). Other cells are grey.

Run 021 applied the ECO to release 1.0's final database in the working build
with the scripts of commit `37e8677` and ran the ECO's whole sign-off
configuration (`signoff/lifford_ord_eco.toml`, commit `bfef838`) and the
project's checks on the result. Its release 1.0 stages are run 019's, with
finish rerun, and its ECO stages before the route are run 020's, whose
scripts did not change. The ECO copied the fan-in cones of 26 registers from
the patched synthesis (311 cells added with 18 hold buffers, 94 removed, none
resized or moved), placed them with every start cell locked, routed 858 nets
with every other net held, and then repaired the routed nets against the
held nets that share a LEF rule marker with them (`eco/eco_reroute.tcl`, run
021 record). The repair took the markers between two nets from 185 to 3, in
the router's check of the database, and changed 155 held nets' wires. Its
sign-off run ended

    SIGNOFF FAIL lifford_ord_eco (not signed off): 28 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, record

Routing found 3 corner-spacing markers on M3, against 183 in run 020, and is
open in `signoff/pending`. The DRC check's deck found nothing in its windows
(62 markers in run 020); its only failed item was the run-020 row for DRC
left in `signoff/pending`, which is now removed, and the check was not run
again. Every other check passed: equivalence with the patched synthesis, the
RTL comparison, crossings, timing, power, IR, LVS, the planted fault of the
new logic, and the frozen check keeping placement, clock tree, pins, pin
order and outline, with the ECO's own bounds: 311 cells added (at most 350),
94 removed (at most 120), none resized or moved, and 1,099 nets rerouted (at
most 1,300). The project's checks all passed on the ECO's database: shift
simulation through all 32 chains, four-state reset on the patched RTL, clock check (lclk skew 72.9 ps, fclk 71.6,
cclk 48.7 at SS), hold buffers 4.81% of cell area, the cell check, the
routed floorplan check and the hand-off STA of its views. The flow's final
reports give setup +13.1 ps at SS and hold +6.5 ps at FF in func, +5.4 ps at
SS in shift, against +13.7, +6.6 and +5.3 ps in release 1.0.

Open for release 1.1:

- Routing: 3 corner-spacing markers (`signoff/pending`). Two came when the
  repair moved an fclk leaf net, a partner, beside held nets in its second
  round; a third round would take those nets as partners. The router does
  not report the third marker, whose box has no height, and the repair's
  obstructions do not cover such a box.
- `make signoff` from a clean clone, which rebuilds release 1.0 and then the
  ECO, has not run; runs 020 and 021 ran the ECO stages in a build whose
  release 1.0 stages are run 019's.
- CI now runs the ECO's lock, design, bench and coverage, and the ECO's
  mutants run in its whole sign-off. CI took 53 min with the mutants (run
  020); the ECO's part without them took 35 min beside an 8-thread route
  here, and CI was not timed again on an idle machine.
- The release 1.0 sign-off run was not repeated after finish moved its
  router DRC check into strips; final.def, final.v and the GDS equal run
  019's.

### Release 1.0

Run 019, the release run, ran `make signoff THREADS=12` from start to end in
a fresh clone of commit `d111c3a` beside the locked limits, without a change
to the clone. It rebuilt every stage from synthesis through placement, the
clock tree, global and detailed routing, the Vt-swap ECO and finish to GDS and
the views, then ran the whole `signoff run --record` and the project's checks,
and ended without an error. The RTL of release 1.0 is frozen at commit
`5f73433`, and the outline is fixed at a 222.480 x 110.160 um core (die
25,568 um2). The figures below come from run 019 unless a row names another.
Its sign-off run ended

    SIGNOFF PASS lifford_ord: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `signoff run --release` on the same build ended

    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closed in run 019, by the project's checks: clock skew and insertion in
every clock, mode and corner (lclk skew 72.9 ps, fclk 71.2 ps, cclk 49.2 ps
at SS), clock-tree slew (worst 57.7 ps at SS), hold buffers (4.84% of cell
area at FF, every buffer under a named cause), scan shift through every
reordered chain, four-state reset, SLVT share and utilization, and the
hand-off views read in plain OpenSTA. The flow's final reports meet setup
(+13.7 ps at SS) and hold (+5.3 ps at SS in shift, +6.6 ps at FF) in both
modes with no slew, capacitance or fanout violation. The whole sign-off run
passed every check that applies, slack, clocks, electrical, parasitics, power
(198.3 mW), IR, DRC and LVS included. At the release commit the floorplan
check stopped on a routed database (CI runs it on the placed one); commit
`f6a5a1d` mends it, and it then passed on run 019's final database.

Finish peaked at 46.2 GB in run 019, in the router's whole-die DRC check
after fill. The check now runs in eight strips (commit `0003f5c`): rerun on
run 019's database at 12 threads, finish peaked at 20.8 GB in 385 s, and
final.def, final.v and the GDS equal run 019's. final.odb differs only in its
DRC marker categories, one for each strip.

Open for release 1.0:

- Writes alone at a 127 ns round trip reach 55.68 GB/s (derived bound
  105.8 ns), listed in `signoff/pending`.
- The DRC deck ran on 56 of the die's 276 windows in the sign-off run, as
  sign-off's note says; 159,537 markers of 18 rules that stock blocks break
  too are not judged. Thirteen more draws (`--only drc --seed 1` to `13`)
  on run 019's build passed on about 208 distinct windows in all; the rest
  of the die was not drawn, and no further draws are made (run 019 record,
  section 8).
- The Vt-swap ECO's clock step does not read the setup check at a clock
  gate's own enable: moving gates from LVT to RVT lengthens their enable
  setup time by about 33 ps, and the step took setup from -22.3 to -31.0 ps
  before the ECO's setup step recovered it (lifford-ord Design Review,
  finding C16; paths read on run 018's routed design). The release 1.1 ECO
  swaps no clock-tree cell.
- The register files have a typical Liberty view only, read at every
  corner, so their timing and power are estimates.

The table gives release 1.0's targets and run 019's figures.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, mixed traffic at 127 ns round trip | at least 64 GB/s | 64.00 GB/s | bench workload, window in which every TLP carries a line | met |
| Latency west to east, no contention | at most 10.727 ns | 8.804 ns | bench latency | met |
| Writes alone at 127 ns round trip | full rate | 55.68 GB/s | bench writes_127 | open (derived bound 105.8 ns) |
| Writes alone at 107 ns round trip | full rate | 64.00 GB/s | bench writes_bound | met |
| Bench runs | all pass | 16 of 16 items | signoff bench | met |
| Line and branch coverage | at least 90% | 100% lines, 99.27% branches | signoff coverage | met |
| Scan shift through every chain of the final netlist | no error | 32 chains, 790 shifts, 0 failing | check-scan | met |
| Four-state reset, control outputs known | none unknown | XPROP PASS | check-xprop | met |
| Setup, func and shift, SS with 5% OCV | no negative slack | +13.7 ps (func SS) | `signoff run` slack | met |
| Hold, func and shift, SS, TT and FF | no negative slack | +6.6 ps (func FF) | `signoff run` slack | met |
| Clock skew per domain, macro pins included | at most 80 ps | lclk 72.9, fclk 71.2, cclk 49.2 ps (SS); 54.8, 55.6, 33.6 ps (FF) | check-clocks | met |
| Insertion delay | at most 350 ps, 420 ps on cclk | lclk 318.8, fclk 261.1, cclk 325.0 ps (SS) | check-clocks | met |
| Clock-tree slew, every corner and mode | at most 60 ps | 57.7 ps (SS), 53.5 ps (FF); sign-off passed at every corner | check-clocks, `signoff run` clocks | met |
| Port registers near their clock's mean arrival | within 50 ps (fclk 45.45) | lclk 25.4 ps, fclk 18.5 ps, cclk 25.3 ps at SS in func; 0 of 1,469 lclk port registers over | `signoff run` clocks | met |
| Hold buffers | at most 10% of cell area | 4.84% (5,515 buffers, 402.0 um2) at FF, func and shift | report-hold | met |
| SLVT share | at most 32% of cells | 16.36% | check-cells | met |
| Utilization | 54% | 54.31% routed | check-cells | met |
| Global route overflow | none | 0 | run 019 global route | met |
| Detailed-route violations | none | 0 | run 019 detailed route | met |
| Static IR drop per rail | at most 3% | VDD 2.25% (14.1 mV), VSS 2.21% | `signoff run` ir | met |
| DRC | no class beyond a stock block's | passed | `signoff run` drc | met |
| LVS | clean | passed | `signoff run` lvs | met |
| Slew of signal pins (Liberty 320 ps) | none over | 0 pins over at SS, TT and FF (worst 311.1 ps at SS) | `signoff run` electrical | met |
| Pins on their planned edges, layers and halves; no signal wire above M7 | all | 2,708 ports in place, 59,151 routed nets within M2 to M7 | check-floorplan-routed (commit `f6a5a1d`, on run 019's final database) | met |

The lock check passed in the clone. The record check wrote the run's
figures to `runs/signoff.csv`, identical to the committed file. The
project's checks gave CHECK CLOCKS PASS at SS and FF in both modes, REPORT
HOLD BUFFERS PASS, SCAN PASS, XPROP PASS, CHECK CELLS PASS and HANDOFF STA
PASS in both modes at SS and FF.

IR is judged with each register file at its Liberty power plus the 3 mW that
the limits add, about 8.8 mW, where the specification takes 3 mW. The feed
points model micro-bumps on M9 at 27 by 54 um, an assumption until the
accelerator's bump map is fixed. `make ir` is the project's own estimate of
the drop; it reads higher than sign-off, so it serves to compare grids
(run 013), not to sign off.

Release 1.0's ECO stage, in the chain to GDS, swaps Vt flavours only, which
needs no new routing: clock gates and leaf buffers towards their clock's
mean, then slew, setup and hold. A whole-die detailed route on the routed
database stopped with DRT-1231 (run 012); the release 1.1 ECO instead routes
only its changed nets, with every other net held as fixed wiring, and then
repairs them against the held nets that share a rule marker with them.

Open items stand in `signoff/pending` with their figures. The run records
in `runs/` give each run's reports, causes and fixes.

## Building

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The model
checks need Debian's `rumur` (`apt-get install rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs, side by side,
release 1.0's `signoff run --only lock,design,bench`, the release 1.1 ECO
configuration's `--only lock,design,bench,coverage` on the patched copy of
the sources, and the flow to global placement with the floorplan and scan
check and its planted faults; then `signoff run --early` on the placed
database. Release 1.0's RTL is frozen, and its mutants and coverage run in
`make signoff`; the ECO's mutants run in `make eco-signoff` and `make
signoff`. With the ECO's mutants, CI on a fresh clone of `7807982` passed in
53 min beside a sign-off run, set by the mutants (52 min; run 020 record,
section 7). Without them, the ECO's part took 2,083 s (35 min) here beside an
8-thread route (run 021 record, section 7), still over the 20 minutes that CI
aims at; CI was not timed on an idle machine.

Release 1.0 is built from `rtl/`, `tb/` and `flow/` as they stand. Release
1.1 is built from them by the ECO: make copies the sources to
`build/eco/src`, applies the patches in `eco/`, synthesises the copy with
`flow/synth.tcl`, and runs the scripts in `eco/` on release 1.0's final
database into `build/eco/flow`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a database in `build/flow` and reports per mode and corner |
| `make eco` | Vt swaps on the routed design for clock skew, slew, setup and hold, in the chain to GDS |
| `make ir` | the project's own static IR estimate of the final database |
| `make views` | hand-off views: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, SDC per mode, pin order |
| `make pin-order` | the pin table along each edge, from the final database |
| `make check-handoff` | the hand-off netlist, SPEF and SDC read in plain OpenSTA, in both modes at SS and FF |
| `make signoff` | rebuilds release 1.0 to GDS and signs it off (the whole `signoff run --record` and the project's checks side by side), then builds and signs off the release 1.1 ECO; fails where one fails |
| `make eco-src`, `eco-synth` | the patched copy of the sources in `build/eco/src`, and its synthesis |
| `make eco-layout`, `eco-views` | the release 1.1 ECO on release 1.0's final database, to GDS, reports, the change picture and views in `build/eco/flow` |
| `make eco-signoff` | the ECO configuration's whole sign-off run and the project's checks on the ECO's database |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | placed design against the floorplan and scan plan |
| `make check-floorplan-routed` | the same check on the final database, with the reordered chains |
| `make check-scan`, `check-xprop` | scan shift through every chain, four-state reset simulation |
| `make check-clocks`, `report-hold`, `check-cells` | clock tree, hold buffers by named cause, SLVT share and utilization |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register-file models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the message protocol and the lclk pipeline |
| `constraints/` | SDC for func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/`, `tests/cases/` | the project's own checks and their fault inputs |
| `signoff/` | sign-off configurations of release 1.0 and of the release 1.1 ECO, their shared settings, limits and open items |
| `eco/` | the release 1.1 patches of the RTL and testbench, and the ECO's scripts |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
