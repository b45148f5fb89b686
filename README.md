# lifford-ord

lifford-ord is the CXL.cache and CXL.io ordering merger of one x16 port of a
CXL type-2 accelerator. The coherent fabric delivers D2H requests, write data
and TLPs on the west edge under credits on fclk (1.1 GHz). The block queues
them in 19 two-clock register files, applies the fence-epoch, ordered-read
and PCIe ordering rules on lclk (1.0 GHz), and hands them to the CXL link
layer on the east edge. H2D GO and WritePull responses retire a 128-slot
scoreboard. An AXI4-Lite register port on the south edge runs on cclk, lclk
divided by two. The design is one flat ASAP7 block of 46,697 cells at
SLOTS = 128 (60,207 cells after routing), with full scan in 32 chains, built
for sign-off in the modes func and shift.

![Floorplan of the routed design, run 014](doc/images/routed.png)

The picture is the final database of run 014 (commit `0c3498c`), drawn by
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

The design is not signed off. The RTL is frozen at commit `5f73433`, and the
outline is fixed at a 222.480 x 110.160 um core (die 25,568 um2).

Run 014 ran `make signoff THREADS=12` in the working checkout at commit
`0c3498c`, from its own placed database: the clock tree with the scan order,
global routing with the clock balance, detailed routing, the ECO, finish,
the views, the whole `signoff run --record` and the project's checks. The
figures below come from that run unless a row names another. The sign-off
run ended `SIGNOFF FAIL lifford_ord (not signed off): 22 passed; failed:
power, ir, parasitics; open: slack, clocks, electrical`.

Closed in run 014: setup in both modes, DRC and LVS, fclk port skew and
clock-tree slew at sign-off, the function, coverage and mutants, equivalence,
crossings, scan (SCAN PASS through the reordered chains), four-state reset,
SLVT share and utilization. Open:

- The slew step on global wires named five twin leaf buffers with a bus bit
  inside the name. Their nets lost their parasitics in the SPEF round trip,
  so sign-off judged neither power nor IR drop, its parasitics check failed,
  and the project's clock check and hold-buffer report could not read the
  SPEF. Twin and clone names keep no bracket or escape since commit
  `8a4965d`, which is not yet routed.
- lclk port skew is 63.7 ps against 50 ps at 19 of 1,477 port registers,
  and the flow reads lclk skew 124.3 ps and insertion 365.3 ps at SS. The
  late sinks sit in the gated subtrees of the egress output stages. Run 015
  clones each clock gate at its registers: at global route it reads lclk
  skew 79.1 ps and insertion 330.4 ps, with cclk skew 104.8 ps and setup
  -8.5 ps, and run 016 repeats that on the merged flow (commit `1d74a4a`).
  Neither has been routed.
- Hold misses by 18.5 ps at FF on a path launched from one of the nets
  without parasitics, and by 3.4 ps at the `s_bvalid` output, which no
  session repairs now.
- 7 signal pins exceed the 320 ps Liberty slew at SS (worst 327.9 ps).
- Writes alone at a 127 ns round trip reach 55.68 GB/s (derived bound
  105.8 ns).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, mixed traffic at 127 ns round trip | at least 64 GB/s | 64.00 GB/s | bench workload | met |
| Latency west to east, no contention | at most 10.727 ns | 8.804 ns | bench latency | met |
| Writes alone at 127 ns round trip | full rate | 55.68 GB/s | bench writes_127 | open (derived bound 105.8 ns) |
| Writes alone at 107 ns round trip | full rate | 64.00 GB/s | bench writes_bound | met |
| Bench runs | all pass | 16 of 16 items | signoff bench | met |
| Line and branch coverage | at least 90% | 100% lines, 99.27% branches | signoff coverage | met |
| Scan shift through every chain of the final netlist | no error | 32 chains, 790 shifts, 0 failing | check-scan | met |
| Four-state reset, control outputs known | none unknown | 0 of 31 | check-xprop | met |
| Setup, func and shift, SS with 5% OCV | no negative slack | +11.4 ps | `signoff run` slack | met |
| Hold, func and shift, SS, TT and FF | no negative slack | -18.5 ps (FF, 3 endpoints, on incomplete parasitics), -3.4 ps at s_bvalid | `signoff run` slack | open |
| Clock skew per domain, macro pins included | at most 80 ps | lclk 124.3, fclk 64.3, cclk 57.4 ps (SS, flow report) | check-clocks could not read the SPEF | open |
| Insertion delay | at most 350 ps, 420 ps on cclk | lclk 365.3, fclk 248.5, cclk 435.4 ps (SS, flow report) | check-clocks could not read the SPEF | open |
| Clock-tree slew, every corner and mode | at most 60 ps | met at sign-off; the flow report reads 114.9 ps at one lclk leaf | `signoff run` clocks | open |
| Port registers near their clock's mean arrival | within 50 ps (fclk 45.45) | lclk 63.7 ps at 19 of 1,477, fclk met | `signoff run` clocks | open |
| Hold buffers | at most 10% of cell area | not read (SPEF); 9.01% in run 009 | report-hold | open |
| SLVT share | at most 32% of cells | 16.71% | check-cells | met |
| Utilization | 54% | 53.72% routed | check-cells | met |
| Global route overflow | none | 0 | run 014 | met |
| Detailed-route violations | none | 0 | run 014 | met |
| Static IR drop per rail | at most 3% | not judged (parasitics); VDD 2.64%, VSS 2.43% in run 009 | `signoff run` ir | open |
| DRC | no class beyond a stock block's | passed | `signoff run` drc | met |
| LVS | clean | passed | `signoff run` lvs | met |
| Slew of signal pins (Liberty 320 ps) | none over | 7 pins at SS, 5 at FF, worst 327.9 ps | `signoff run` electrical | open |

The lock check passed in the working checkout. The record check wrote the
run's figures to `runs/signoff.csv`. The project's checks gave SCAN PASS,
XPROP PASS, CHECK CELLS PASS and HANDOFF STA PASS in both modes at SS and FF;
CHECK CLOCKS and REPORT HOLD BUFFERS failed, as they could not read the SPEF.

IR is judged with each register file at its Liberty power plus the 3 mW that
the limits add, about 8.8 mW, where the specification takes 3 mW. The feed
points model micro-bumps on M9 at 27 by 54 um, an assumption until the
accelerator's bump map is fixed. `make ir` is the project's own estimate of
the drop; it reads higher than sign-off, so it serves to compare grids
(run 013), not to sign off.

The ECO stage, in the chain to GDS, swaps Vt flavours only, which needs no
new routing. A routing ECO on the routed database still reruns the whole
die's detailed routing and stops with DRT-1231 (run 012), so buffers are
placed before detailed routing.

Open items stand in `signoff/pending` with their figures. The run records
in `runs/` give each run's reports, causes and fixes.

## Building

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The model
checks need Debian's `rumur` (`apt-get install rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,mutants,coverage` beside the flow to global
placement, the floorplan and scan check with its planted faults, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a database in `build/flow` and reports per mode and corner |
| `make eco` | Vt swaps on the routed design for slew, setup and hold, in the chain to GDS |
| `make ir` | the project's own static IR estimate of the final database |
| `make views` | hand-off views: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, SDC per mode, pin order |
| `make pin-order` | the pin table along each edge, from the final database |
| `make check-handoff` | the hand-off netlist, SPEF and SDC read in plain OpenSTA, in both modes at SS and FF |
| `make signoff` | rebuilds to GDS, then the whole `signoff run --record` and the project's checks side by side; fails where one fails |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | placed design against the floorplan and scan plan |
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
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
