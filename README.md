# lifford-ord

lifford-ord is the CXL.cache and CXL.io ordering merger of one x16 port of a
CXL type-2 accelerator. The coherent fabric delivers D2H requests, write data
and TLPs on the west edge under credits on fclk (1.1 GHz). The block queues
them in 19 two-clock register files, applies the fence-epoch, ordered-read
and PCIe ordering rules on lclk (1.0 GHz), and hands them to the CXL link
layer on the east edge. H2D GO and WritePull responses retire a 128-slot
scoreboard. An AXI4-Lite register port on the south edge runs on cclk, lclk
divided by two. The design is one flat ASAP7 block of 46,537 cells at
SLOTS = 128, with full scan in 32 chains, signed off in the modes func and
shift.

![Placed layout, run 002](doc/images/placed.png)

The picture is the placed design of run 002 (commit `73ca410`): the nine
128x64 macros stand on the north edge and the ten 64x64 macros on the south
edge, in facing pairs.

## Status

The design is not signed off. The RTL, testbench, models, constraints and the
flow to placement are complete at full size, and placement meets timing in
both modes. The clock tree, routing, GDS and the whole `signoff run` are open.
Figures below come from the runs named; the function figures are from
`signoff run --only lock,design,bench,mutants,coverage` on commit `73ca410`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, mixed traffic at 127 ns round trip | at least 64 GB/s | 64.00 GB/s | bench workload | met |
| Latency west to east, no contention | at most 10.727 ns | 8.804 ns | bench latency | met |
| Writes alone at 127 ns round trip | full rate | 55.68 GB/s | bench writes_127 | open (derived bound 105.8 ns) |
| Writes alone at 107 ns round trip | full rate | 64.00 GB/s | bench writes_bound | met |
| Bench runs | all pass | 12 of 12 | signoff bench | met |
| Coverage, lines and branches | 90% | passed | signoff coverage | met |
| Mutants, general / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | signoff mutants | met |
| Cells at synthesis | planned 50,000 | 46,537 | run 002 | met |
| Utilization | 54% | 52.1% placed | run 002 | met at placement |
| Setup, func, placed (SS, 5% OCV) | no negative slack | fclk +70.4, lclk +96.3, cclk +400.7, s_cclk +729.4 ps | run 002 | met at placement |
| Setup, shift, placed | no negative slack | fclk +240.0, lclk +226.6 ps | run 002 | met at placement |
| Hold at SS and FF, routed | no negative slack | not run | - | open |
| Clock skew per domain | at most 80 ps | not run | - | open |
| Insertion delay | at most 350 ps, 420 ps on cclk | not run | - | open |
| Clock-tree slew at SS | at most 60 ps | not run | - | open |
| Hold buffers | at most 10% of cell area | not run | - | open |
| SLVT share | at most 32% of cells | 3.33% placed | check-cells on run 002 | met at placement |
| Static IR drop per rail | at most 3% | 4.1% VDD, 3.2% VSS (flow estimate at SS, SRAMs at their Liberty power) | pdn stage | open |
| Global route overflow | none | 0 | run 002 | met at placement |
| DRC, LVS, antennas | clean | not run | - | open |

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
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, with a database in `build/flow` |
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
