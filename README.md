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

![Floorplan of the routed design, run 009](doc/images/routed.png)

The picture is the final database of run 009 (commit `e576fda`), drawn by
`flow/routed_image.py` as `make finish` does. The nine 128x64 register files
of the .cache queue stand on the north edge and the ten 64x64 register files
of the .io queue on the south edge, in facing pairs. Standard cells are
shaded by the unit in the first level of their instance name. Cells that
synthesis and repair named without hierarchy take the unit of most of their
neighbours, and the 244 cells that no named cell reaches are grey. Ingress
lies at the west edge, the queues' logic in the middle of the central band,
the registers near the south edge and egress, which holds the scoreboard,
over most of the east. The black wires are the clock trunks above the clock
gates. The clock trees of the same database, with their buffers, gates and
gated subtrees, are drawn in
[doc/images/clock_tree.png](doc/images/clock_tree.png) by
`flow/clock_tree_image.py`.

## Status

The design is not signed off. The RTL is frozen at commit `5f73433`. Run 009
ran `make signoff` from a clean checkout of commit `e576fda` (moved to
`0b4c1e5`, which changes no stage input, before the sign-off step): every
stage from synthesis to GDS and views, the whole `signoff run --record`, and
the project's checks. The figures below come from that run: the flow figures
from its final reports (the flow's extraction, one session per mode and
corner), the others from `signoff run` and the project's checks on the same
database. Run 008 did the same on the earlier commit `7577f78`.

Closed in run 009: static IR drop, utilization, DRC apart from the one rule
below, LVS, the function, coverage and mutants, scan and reset checks, hold
buffers and SLVT share. Open: the routed clock trees miss skew, insertion and
slew, so setup at SS misses by 25.6 ps and hold in shift by 2.8 ps; the grid's
M7 straps break the maximum width rule; 34 signal pins exceed the Liberty
slew at SS; the ECO stage that would repair them stands outside the chain.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, mixed traffic at 127 ns round trip | at least 64 GB/s | 64.00 GB/s | bench workload | met |
| Latency west to east, no contention | at most 10.727 ns | 8.804 ns | bench latency | met |
| Writes alone at 127 ns round trip | full rate | 55.68 GB/s | bench writes_127 | open (derived bound 105.8 ns) |
| Writes alone at 107 ns round trip | full rate | 64.00 GB/s | bench writes_bound | met |
| Bench runs | all pass | 16 of 16 items | signoff bench | met |
| Line and branch coverage | at least 90% | 100% lines, 99.3% branches | signoff coverage | met |
| Scan shift through every chain of the final netlist | no error | 32 chains, 790 shifts, 0 failing | check-scan | met |
| Four-state reset, control outputs known | none unknown | 0 of 31 | check-xprop | met |
| Setup, func and shift, SS with 5% OCV | no negative slack | -25.6 ps (cclk to lclk, 8 endpoints) | `signoff run` slack | open |
| Hold, func and shift, SS, TT and FF | no negative slack | -2.8 ps (FF shift, 1 endpoint) | `signoff run` slack | open |
| Clock skew per domain, macro pins included | at most 80 ps | lclk 132.4, fclk 120.2, cclk 64.6 ps (SS) | check-clocks | open |
| Insertion delay | at most 350 ps, 420 ps on cclk | lclk 373.8, fclk 280.2, cclk 435.4 ps (SS) | check-clocks | open |
| Clock-tree slew, every corner and mode | at most 60 ps | 142.5 ps worst at SS (s_cclk), 31 pins over | check-clocks | open |
| Port registers near their clock's mean arrival | within 50 ps (fclk 45.45) | lclk 78.0 ps at 59 of 1,476, fclk 56.6 ps at 1 | `signoff run` clocks | open |
| Hold buffers | at most 10% of cell area | 9.01% (scan chains 4.74%, other 3.64%, SRAM 0.31%, lclk-cclk 0.32%) | report-hold | met |
| SLVT share | at most 32% of cells | 15.57% | check-cells | met |
| Utilization | 54% | 54.73% routed | check-cells | met |
| Global route overflow | none | 0 | run 009 | met |
| Detailed-route violations | none | 0 | run 009 | met |
| Static IR drop per rail | at most 3% | VDD 2.64%, VSS 2.43% | `signoff run` ir | met |
| DRC | no class beyond a stock block's | 71 markers of M7.W.2 (grid straps 1.088 um wide) | `signoff run` drc | open |
| LVS | clean | passed | `signoff run` lvs | met |
| Slew of signal pins (Liberty 320 ps) | none over | 34 pins at SS, worst 348.8 ps | `signoff run` electrical | open |

The whole `signoff run signoff/lifford_ord.toml` of run 009 ended with
`SIGNOFF FAIL lifford_ord (not signed off): 23 passed; failed: drc, slack;
open: clocks, electrical`. It passed design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions
and goals. The lock check is not applicable in a clone without the locked
limits' source; `signoff lock` in the working checkout passes. The record
check wrote the run's figures to `runs/signoff.csv`. The project's checks
gave SCAN PASS, XPROP PASS, REPORT HOLD BUFFERS PASS, CHECK CELLS PASS and
CHECK CLOCKS FAIL.

IR is judged with each register file at its Liberty power plus the 3 mW that
the limits add, about 8.8 mW, where the specification takes 3 mW. The feed
points model micro-bumps on M9 at 27 by 54 um, an assumption until the
accelerator's bump map is fixed. `make ir` is the project's own estimate of
the drop; it takes the cells at default activity and reads 4.0% VDD on the
grid where sign-off read 2.55%, so it serves to compare grids, not to sign
off.

Open items stand in `signoff/pending` with their figures.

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
| `make eco` | timing repair on the routed design (outside the chain to GDS, see the status) |
| `make ir` | the project's own static IR estimate of the final database |
| `make views` | hand-off views: GDS, netlist, SPEF, abstract LEF, Liberty per corner, SDC |
| `make signoff` | rebuilds to GDS, then the whole `signoff run --record` and the project's checks side by side; fails where one fails |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | placed design against the floorplan and scan plan |
| `make check-scan`, `check-xprop` | scan shift through every chain, four-state reset simulation |
| `make check-clocks`, `report-hold`, `check-cells` | clock tree, hold buffers by cause, SLVT share and utilization |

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
