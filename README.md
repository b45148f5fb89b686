# lifford-ord

lifford-ord is the CXL.cache and CXL.io ordering merger of one x16 port of a
CXL type-2 accelerator. The coherent fabric delivers D2H requests, write data
and TLPs on the west edge under credits on fclk (1.1 GHz). The block queues
them in 19 two-clock register files, applies the fence-epoch, ordered-read
and PCIe ordering rules on lclk (1.0 GHz), and hands them to the CXL link
layer on the east edge. H2D GO and WritePull responses retire a 128-slot
scoreboard. An AXI4-Lite register port on the south edge runs on cclk, lclk
divided by two. The design is one flat ASAP7 block of 46,763 cells after
synthesis at SLOTS = 128 (56,768 standard cells after routing in run 024),
with full scan in 32 chains, built for sign-off in the modes func and shift.

![Floorplan of the routed design, run 024](doc/images/routed.png)

The picture is the final database of run 024 (flow inputs of commit
`db16b95`), drawn by `flow/routed_image.py` as `make finish` does. The nine
128x64 register files of the .cache queue stand on the north edge and the
ten 64x64 register files of the .io queue on the south edge, in facing
pairs. Standard cells are shaded by the unit in the first level of their
instance name. Cells that synthesis and repair named without hierarchy take
the unit of most of their neighbours, and cells that no named cell reaches
are grey. Ingress lies at the west edge, the queues' logic in the middle of
the central band, the registers near the south edge and egress, which holds
the scoreboard, over most of the east. The black wires are the clock trunks
above the clock gates. The clock trees of the same database, with their
buffers, gates and gated subtrees, are drawn in
[doc/images/clock_tree.png](doc/images/clock_tree.png) by
`flow/clock_tree_image.py`.

## Status

Release 1.1 passes the whole sign-off run and every project check. One
target of the requirements stays missed, full rate for writes alone at a
127 ns host round trip, so the design is not signed off against every
target; it is listed below.

What `make` builds is release 1.1: release 1.0 with the register ERR_FIRST
(offset 0x018, the first error pointer) and four fixes. An error event
waiting in the fclk-to-cclk handshake survives a datapath reset, the lclk
sticky error bits are cleared by power-on reset alone so that a cclk reset
keeps the lclk error events that arrive in it, the shift SDC clocks and
times every register behind a clock gate, and the fclk copy of the
generation and flag limit has a bound derived from its window. The release
note is `doc/release_1.1.rst`.

Release 1.1 was laid out by the whole flow in run 024
(`runs/024_release_1.1_slew.rst`), and the figures below are that run's.
`make` at commit `db16b95` builds its layout. The commits after it change
documents only, so `make` at this commit builds the same layout.

The sign-off comes from a clean clone of commit `617f982`. `make signoff
THREADS=12` ran there from start to end, without a change to the
clone, and rebuilt every stage from synthesis to GDS and the views, then ran
the whole `signoff run --record` and the project's checks. Its sign-off run
ended

    SIGNOFF PASS lifford_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every project check passed. The layout is run 024's: the final DEF,
netlist, abstract, Liberty views, SDC of both modes and pin order are
identical to run 024's byte for byte, and
the SPEF and GDS differ only in their date stamps, so every figure below
holds for both builds.

Run 024 itself ran `make signoff THREADS=12` in a clean clone that was moved
forward while it ran. The stages up to the clock tree ran at commit
`8ce523f`, whose inputs to those stages are the same as `db16b95`'s, and
global routing and the stages after it at `db16b95`. Its sign-off run,
`make signoff-run THREADS=12` in that clone, also ended `SIGNOFF PASS` with
29 checks passed.

Open in `signoff/pending`:

- Writes alone at a 127 ns host round trip reach 55.68 GB/s, not full
  rate. The Specification, section 7, derives full rate for writes alone up
  to a 105.8 ns round trip, and no slot count from 64 to 128 changes that.

Other weaknesses:

- One mutant survives, within the bar: `~pull_head_bogus` stuck at 1 in the
  cache queue's read enable (`rtl/ord_egress.sv`, line 239). No test was
  added for it.
- The bench's lclk cases of an error event across a datapath reset pass on
  the RTL before release 1.1's datapath-reset fix too, so they guard that
  change but do not show a loss.
- The bench runs at SLOTS = 128. The cclk-reset cases of the lclk error bits
  also ran at SLOTS = 64, on scratch copies of the bench with the size
  changed, since the bench takes no size parameter.
- The slew margins of global route (Specification, section 11) rest on the
  rise from global-route to routed slew measured on run 022 alone.
- The DRC deck ran on 56 of the die's 276 windows, as sign-off's note says;
  159,397 markers of 18 rules that stock blocks break too are not judged.
- The router's own check of the final database (`reports/final_drc.rpt` of
  the finish stage) lists 741 markers along the detailed router's tile
  edges, although detailed routing ended with none. Run 012's record,
  section 2, gives their kind. Sign-off's DRC deck is the judge of the
  layout.
- The register files have a typical Liberty view only, read at every
  corner, so their timing and power are estimates.
- The Vt-swap ECO's clock step does not read the setup check at a clock
  gate's own enable (lifford-ord Design Review, finding C16).
- CI took 47 min when last timed (commit `ff290e0`), over the 20 minutes
  that it aims at (section Building). It was not timed again.

Release 1.0, the block of run 019 (`make signoff` in a clean clone of
commit `d111c3a`), gave `SIGNOFF PASS lifford_ord: 28 passed` with the
write-rate miss listed; its record is `runs/019_release_run.rst`. Run 022,
the first layout of release 1.1, failed sign-off on signal slew and the
project's clock check on clock-tree slew; run 024 replaces it.

The table gives the targets and run 024's figures.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, mixed traffic at 127 ns round trip | at least 64 GB/s | 64.00 GB/s | bench workload, window in which every TLP carries a line | met |
| Latency west to east, no contention | at most 10.727 ns | 8.804 ns | bench latency | met |
| Writes alone at 127 ns round trip | full rate | 55.68 GB/s | bench writes_127 | open (derived bound 105.8 ns) |
| Writes alone at 107 ns round trip | full rate | 64.00 GB/s | bench writes_bound | met |
| Bench runs | all pass | 12 of 12 runs | `signoff run` bench | met |
| Line and branch coverage | at least 90% | 100% lines, 99.30% branches | `signoff run` coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff run` mutants | met |
| Scan shift through every chain of the final netlist | no error | 32 chains, 790 shifts, 0 failing | check-scan | met |
| Four-state reset, control outputs known | none unknown | XPROP PASS | check-xprop | met |
| Setup, func and shift, SS with 5% OCV | no negative slack | +6.4 ps (func SS), +119.4 ps (shift SS) | `signoff run` slack | met |
| Hold, func and shift, SS, TT and FF, gated registers included in shift | no negative slack | +2.0 ps (FF, func and shift) | `signoff run` slack | met |
| Clock skew per domain, macro pins included | at most 80 ps | lclk 65.6, fclk 49.6, cclk 46.8 ps (SS) | check-clocks | met |
| Insertion delay | at most 350 ps, 420 ps on cclk | lclk 304.2, fclk 264.7, cclk 334.0 ps (SS) | check-clocks | met |
| Clock-tree slew, every pin of the tree, SS and FF | at most 60 ps | 56.5 ps at SS, 51.8 ps at FF, 0 of 14,965 pins over | check-clocks | met |
| Clock slew at register clock pins, TT | at most 60 ps | 28.8 ps | `signoff run` clocks | met |
| Port registers near their clock's mean arrival | within 50 ps (fclk 45.45) | lclk 19.7 ps, fclk 23.8 ps, cclk 22.3 ps at SS in func; 0 of 1,471 lclk port registers over | `signoff run` clocks | met |
| Generation copy within its 818 ps window | positive margin | 459.7 ps at SS | report-generation-copy | met |
| Hold buffers | at most 10% of cell area | 4.22% (4,864 buffers, 354.6 um2) at FF, func and shift | report-hold | met |
| SLVT share | at most 32% of cells | 6.13% | check-cells | met |
| Utilization | 54% | 54.70% routed | check-cells | met |
| Global route overflow | none | 0 | run 024 global route | met |
| Detailed-route violations | none | 0 | run 024 detailed route | met |
| Static IR drop per rail | at most 3% | VDD 2.24% (14.1 mV), VSS 2.20% (13.8 mV) | `signoff run` ir | met |
| DRC | no class beyond a stock block's | passed | `signoff run` drc | met |
| LVS | clean | passed | `signoff run` lvs | met |
| Slew of signal pins (Liberty 320 ps) | none over | 0 pins over at SS, TT and FF in both modes; worst 279.4 ps at FF | `signoff run` electrical | met |
| Pins on their planned edges, layers and halves; no signal wire above M7 | all | 2,708 ports in place, 59,319 routed nets within M2 to M7 | check-floorplan-routed | met |

IR is judged with each register file at its Liberty power plus the 3 mW that
the limits add, where the specification takes 3 mW. The feed points model
micro-bumps on M9 at 27 by 54 um, an assumption until the accelerator's bump
map is fixed. `make ir` is the project's own estimate of the drop; it reads
higher than sign-off, so it serves to compare grids (run 013), not to sign
off.

The ECO stage in the chain to GDS swaps Vt flavours only, which needs no new
routing: clock gates and leaf buffers towards their clock's mean, then slew,
setup and hold. Open items stand in `signoff/pending` with their figures.
The run records in `runs/` give each run's reports, causes and fixes.

## Building

The project needs the installed tools `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The model
checks need Debian's `rumur` (`apt-get install rumur`).

The test command is `make ci`, which `.ci/run` calls. It runs, side by side,
`signoff run --only lock,design,bench,coverage` and the flow to global
placement with the floorplan and scan check and its planted faults; then
`signoff run --early` on the placed database. The mutants run in `make
signoff`. `.ci/run` on a fresh clone of `ff290e0` with an empty HOME, on an
otherwise idle machine, passed in 2,820 s (47 min), over the 20 minutes that
CI aims at. The bench and coverage took 2,712 s of it, most of which one
compiler process spent on the bench's C++ model.

The design is built from `rtl/`, `tb/` and `flow/` as they stand. The
release 1.1 ECO of runs 020 and 021 (ERR_FIRST on release 1.0's database)
is no longer part of the build or CI. Its scripts, patches, make file
(`eco/eco.mk`) and sign-off configuration (`eco/lifford_ord_eco.toml`) stay
in `eco/` and run as written at commit `cbf96ef`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a database in `build/flow` and reports per mode and corner |
| `make eco` | Vt swaps on the routed design for clock skew, slew, setup and hold, in the chain to GDS |
| `make ir` | the project's own static IR estimate of the final database |
| `make views` | hand-off views: GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, SDC per mode, pin order |
| `make pin-order` | the pin table along each edge, from the final database |
| `make check-handoff` | the hand-off netlist, SPEF and SDC read in plain OpenSTA, in both modes at SS and FF |
| `make signoff` | rebuilds the design to GDS and signs it off: the whole `signoff run --record` and the project's checks side by side; fails where one fails |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | placed design against the floorplan and scan plan |
| `make check-floorplan-routed` | the same check on the final database, with the reordered chains |
| `make check-scan`, `check-xprop` | scan shift through every chain, four-state reset simulation |
| `make check-clocks`, `report-hold`, `check-cells` | clock tree, hold buffers by named cause, SLVT share and utilization |
| `make report-generation-copy` | the routed paths of the fclk generation copy against their 818 ps window |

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
| `signoff/` | the sign-off configuration, its shared settings, limits and open items |
| `eco/` | the release 1.1 ECO of runs 020 and 021, outside the build (commit `cbf96ef`) |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
