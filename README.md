# lifford-ord

lifford-ord is the CXL.cache and CXL.io ordering merger of one x16 port of a
CXL type-2 accelerator. The coherent fabric delivers D2H requests, write data
and TLPs on the west edge under credits on fclk (1.1 GHz). The block queues
them in 19 two-clock register files, applies the fence-epoch, ordered-read
and PCIe ordering rules on lclk (1.0 GHz), and hands them to the CXL link
layer on the east edge. H2D GO and WritePull responses retire a 128-slot
scoreboard. An AXI4-Lite register port on the south edge runs on cclk, lclk
divided by two. The design is one flat ASAP7 block of 46,716 cells at
SLOTS = 128 (58,874 cells after routing), with full scan in 32 chains, built
for sign-off in the modes func and shift.

![Routed layout, run 004](doc/images/routed.png)

The picture is the routed design of run 004 (commit `4f9e850`), drawn from
its GDS with M4 (green), M5 (orange), M6 (blue) and M7 (red): the nine 128x64
macros stand on the north edge and the ten 64x64 macros on the south edge,
in facing pairs, with the datapath on M4 in the band between them and the
buses of each macro row on M6 above it.

## Status

The design is not signed off. The RTL is frozen at commit `5f73433`. Run 004
took it from synthesis to GDS, and `make signoff` then ran the whole
`signoff run` and the project's checks on that database. The flow figures
below come from run 004's own stage reports (the flow's extraction, one
session per mode and corner), the function figures from `signoff run` on the
same commit. The routed clock tree misses the skew and slew limits, and the
ECO stage could not yet route its changes (see `runs/004_first_full_pass.rst`).
No stage of run 004 started from a clean checkout.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, mixed traffic at 127 ns round trip | at least 64 GB/s | 64.00 GB/s | bench workload | met |
| Latency west to east, no contention | at most 10.727 ns | 8.804 ns | bench latency | met |
| Writes alone at 127 ns round trip | full rate | 55.68 GB/s | bench writes_127 | open (derived bound 105.8 ns) |
| Writes alone at 107 ns round trip | full rate | 64.00 GB/s | bench writes_bound | met |
| Bench runs | all pass | 12 of 12 | signoff bench | met |
| Scan shift through every chain of the final netlist | no error | 32 chains, 790 shifts, 0 failing | check-scan on run 004 | met |
| Four-state reset, control outputs known | none unknown | 0 of 31 | check-xprop | met |
| Setup, func and shift, SS with 5% OCV | no negative slack | func +4.1 ps (lclk), shift +306.2 ps | run 004 final reports | met by the flow's extraction |
| Hold, func and shift, SS and FF | no negative slack | +2.1 ps (lclk, FF) | run 004 final reports | met by the flow's extraction |
| Clock skew per domain, macro pins included | at most 80 ps | lclk 126.8, fclk 86.6, cclk 48.2 ps (SS); lclk 91.8 ps (FF) | check-clocks on run 004 | open |
| Insertion delay | at most 350 ps, 420 ps on cclk | lclk 345.7, fclk 246.9, cclk 396.4 ps (SS) | check-clocks on run 004 | met |
| Clock-tree slew, every corner and mode | at most 60 ps | 154.7 ps worst at SS, 57 pins over | check-clocks on run 004 | open |
| Hold buffers | at most 10% of cell area | 9.10% (10,408 cells, 758.7 um2) | run 004 final reports | met |
| SLVT share | at most 32% of cells | 15.59% | check-cells on run 004 | met |
| Utilization | 54% | 57.29% routed | check-cells on run 004 | open (outline in `runs/runs.rst`) |
| Global route overflow | none | 0 | run 004 | met |
| Detailed-route DRC | none | 0 | run 004 | met |
| Static IR drop per rail, SRAM at 3 mW | at most 3% | VDD 11.57%, VSS 9.27% (at the south payload macros) | `signoff run` ir | open |
| DRC, LVS | clean | passed | `signoff run` drc, lvs | met |
| Slew of signal pins (Liberty 320 ps) | none over | 49 pins at SS, worst 384 ps | `signoff run` electrical | open |
| Setup and hold, sign-off extraction, SS, TT, FF, both modes | no negative slack | passed (36 of 36 items) | `signoff run` slack | met |
| Port registers near their clock's mean arrival | within 50 ps | 55.2 ps at 2 of 1,480 (lclk) | `signoff run` clocks | open |

The whole `signoff run signoff/lifford_ord.toml` on run 004 (started by
`make signoff`, output in `build/signoff/full`) ended with
`SIGNOFF FAIL lifford_ord (not signed off): 25 passed; failed: ir, clocks,
electrical, record`. It passed lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, drc, lvs, corners, parasitics, slack, sdc, constrained,
exceptions and goals. clocks failed on port skew (55.2 ps against 50 ps at 2
of 1,480 port registers, lclk, func, SS), and record because
`runs/signoff.csv` has not been written. The project's checks gave SCAN
PASS, XPROP PASS, CHECK CELLS PASS and CHECK CLOCKS FAIL; the hold-buffer
report by cause had not finished at the close of the session.

Open items stand in `signoff/pending` with their figures.

## Building

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The model
checks need Debian's `rumur` (`apt-get install rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,mutants` beside the flow to global
placement, the floorplan and scan check with its planted faults, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a database in `build/flow` and reports per mode and corner |
| `make eco` | timing repair on the routed design (outside the chain to GDS, see the status) |
| `make views` | hand-off views: GDS, netlist, SPEF, abstract LEF, Liberty per corner, SDC |
| `make signoff` | rebuilds to GDS, then the whole `signoff run` and the project's checks; fails where one fails |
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
