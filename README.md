# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed top, run C27, with the tiles' abstracts](runs/rs_cluster_routed.png)

**Status: not signed off.** The first full pass is closed: both levels are routed to GDS and have a recorded `signoff` run in both modes, with flat timing and our own checks run on the final layouts. Closure of either level is open. The tile (run T11) reads SIGNOFF OPEN: 24 checks pass, drc, lvs, routing, ir and hold among them, and slack (-40.0 ps at the wake pins, -36.5 ps at the grant outputs) and electrical (111 pins over the slew limit) stand in `signoff/pending` (`runs/tile_signoff.rst`). The top's first routed layout (run C27, commit 06f447b, on T11's views) reads SIGNOFF FAIL with 19 checks passing, bench, coverage, mutants, gatesim, power, ir, grid, placement, crossings, sdc and exceptions among them: the detailed route left 107 markers after its 21 passes in one column of the spine, where the routed wires took setup to -134.4 ps in func at SS (-13.5 ps at the global route); the spine grid's via stacks break the V6 spacing rule 25,809 times; electrical, clocks, lvs (21 shorts) and macros fail too, each with its cause in `signoff/pending`, written after that run; equiv and rtl stopped there on a fault of the configuration and pass 6 of 6 each in a run of their own with it fixed (commit 04adf7f). Flat timing of both final levels reads the grant loop at -32.7 ps (7 of 64 tile pairs miss) and the issue path at +402.7 ps. The scan shift simulation passes through all 32 chains of the final cluster netlist. Changes to the tile's flow that took its global route from -33.6 ps to -5.1 ps (probes R6 and R7, merged at c4df353) were repeated in the main build at the head to the global route with the same figures (run T12), but have not been routed in detail, so `make` at the head builds a tile that differs from T11 (`runs/tile_signoff.rst`, `runs/cluster_route.rst`). Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 0ebc55a.

RTL is frozen at commit 5b78883 (see the interface specification, RTL freeze). The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | -40.0 ps in `signoff` on the routed tile (wake pins; grant outputs -36.5 ps), after threshold swaps from -54.4 ps | T11 |
| Setup, func, SS, top alone | 0 ps | -134.4 ps in `signoff` on the routed top (512 endpoints, tile pins in one column of the spine; -182.9 ps in shift); -13.5 ps after the global route's repair | C27, C26 |
| Grant loop, flat, SS | 0 ps | -32.7 ps on both final levels with their extraction (tile 7 to tile 0; 7 of 64 pairs miss); +57.8 ps through the top on C27's global route with the tile's views (a probe) | C27 with T11 |
| Issue path, flat, SS | 0 ps | +402.7 ps on both final levels; hold at FF +29.5 ps | C27 with T11 |
| Hold, FF, both modes | 0 ps | tile +5.6 ps in `signoff` (both modes, SS and FF); top -2.1 ps in func at FF (4 endpoints) and -200.0 ps in shift (scan flops' functional D pins between phases) in `signoff` | T11, C27 |
| Routing overflow and DRC | 0 | tile: no overflow, no router violation, `signoff` drc and routing pass; top: 328 overflows after the global route's repair, 107 router markers after 21 detailed-route passes, and in `signoff` drc 25,809 V6 spacing markers in the spine grid's via stacks | T10, C27 |
| Static IR drop, func, 1.25 x peak | 3% (tile 0.5%, top 1.9%) | both pass `signoff` ir (top: 85.5 mW on the workload run) | T10, C27 |
| Static IR drop, shift at 200 MHz | 3% | 0.938% on VDD and 0.949% on VSS, tile and top drops added, on both final databases (power from placement parasitics) | own check, T11 and C27 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase, 22,818 scan flops, shift simulation passes | own check on C27's final netlist |
| Scan chains within 10% | 10% | 712 to 714 flops in all 32 chains (0.3%) | own check on C27's final netlist |
| Hold buffers | under 8% of cell area | tile 2.99% on its final database; top 7.03% on its final database (2,550 buffers, mostly HB4xp67), against 12.8% with BUFx2 alone | T11, C27, C24 |
| SLVT share | 35% of instances at most | tile 29.4% on its final database; top 0.41% | T10, C27 |
| Tile clock trees | balanced | 268.8 ps insertion at most and 35.4 ps skew at SS on the final tile with its extraction read (limit 30: a miss; 31.3 and 34.3 ps on the shift clocks); 20.2 ps at FF | own check at 1efd0ee, T11 |
| Top clock groups | tile pins early by the tile's insertion | skew inside top_0 to top_3 of 53, 54, 69 and 123 ps at SS after the tree; `signoff` port skew 118.1 ps at SS (limit 62.5) at the issue_disable synchronizers; our skew check over all the top's registers reads 493.8 ps at SS, since it spans every group | C24, C27 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 and top 8 of 8 in their full `signoff` runs | T10, C27 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster); mutants pass at both levels | C27's full `signoff` run on the frozen RTL |
| Tile starting utilization | 52% | 52.0% at floorplan | T4 |
| Cluster aspect | about 2.7:1 | 2.69:1 (460.080 x 171.180 um) | C4 |

## Done

- Specification, plan, integration notes, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13.
- Self-checking testbench and reference model: twelve runs pass, mutant bars met at both levels, 100% line and branch coverage, part of CI.
- Constraints of both levels in func and shift.
- Tile: synthesis, floorplan, scan (4 chains), placement, two balanced clock trees, hold repair in both modes, global route with repair, detailed route with no violation (run T10, 20 passes), a repair stage of threshold swaps on the routed wires, fill, GDS and abstracts from the routed tile. A stage that splits overloaded scan-enable nets on the routed database, with every other wire held fixed, cleared the scan-enable slew misses (run T11). Its full `signoff` run passes 24 checks, among them drc, routing, lvs (metal traced to the cells' pins), ir, power, clocks, crossings, equiv, gatesim and hold in both modes.
- Top: a detailed route capped at 20 passes, fill and GDS, and a full `signoff` run in both modes on the routed top (run C27); flat timing of both final levels; the scan shift simulation through all 32 chains of the final netlist.
- Top: scan swap and stitching of 32 chains on the shift phases, clock tree through the clock muxes with the tile pins launched early by the tile's insertion delay and the shift phase gates kept single, hold repair in both modes, pin access to every tile pin; a routing view of the tile that gives the global router M7 over the tiles; dispatch pins in groups of one value bit each, with the result value bits under them; a tap buffer per column for every result bit; no cells in the channels; issue ports spread over their columns; a global route that ends with 314 single-track overflows (run C21).
- The tile's views and our layout figures time the routed tile with its extraction read back (commit 1efd0ee).
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew, insertion delay, clock-tree slew), shift-mode IR, floorplan targets; flat timing of the final levels in each mode and corner. `make signoff` runs them after the command.

## Open work

- Tile setup at SS (-40.0 ps at the wake pins, -36.5 ps at the grant outputs) and 111 pins over the slew limit, both in `signoff/pending` (run T11). The tile's flow now places the wake compare beside the wake pins, balances its clock-gate branches, repairs with 20 ps of setup and 30% of slew margin and gives each tile leg of the grant loop 10 ps more of the cycle (merged at c4df353); at the global route that reads -5.1 ps for T11's -33.6 ps (probe R7), but it has not been routed in detail, and skew on the global route's wires is still 39.9 ps against the plan's 30 ps.
- The top's routed layout (run C27): a repair after the detailed route for the long nets in the spine column (x = 165 to 185 um) that took setup from -13.5 to -134.4 ps and left 394 slew misses, and for hold at FF; the router's 107 markers in that column; the spine grid's via stacks from the M2 rails to the M7 straps, which break the V6 spacing rule (spread cuts, or straps on M5 and M6 in the spine so that fewer stacks cross the signal layers); the issue_disable synchronizers clocked 118 ps after the mean and the phase counter's flops, whose clock slews 243.8 ps at TT; the database's tile LEF, which lacks the M6 obstructions that the top adds back.
- In shift mode sign-off times the scan flops' functional D pins between phases with scan_en held high (40 hold endpoints, -200 ps), and the flat shift figures show the same; this needs a constraint with its written reason, or a check that it is the kit's scan flops' timing and not the design.
- The grant loop misses by 32.7 ps in flat timing of the final levels (the end tiles 0, 3, 4 and 7); the tile's own changes above are the next step, then the top's trunks.
- Our floorplan check now runs on routed databases and passes on the final top; on the final tile it counts the filler cells in the utilization and traces two of the four chains short, faults of the check that are not yet mended. The layout-figure check's skew over all of the top's registers (493.8 ps at SS) spans the top's groups, the synchronizers and the phase counter, and is not the balance that the plan asks for.
- The tile's detailed route took 3 h 21 min and the top's 3 h 46 min; a tile run and a top run do not fit one session together.
- Three surviving cluster mutants, listed in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `lib/` (clock gate, clock mux and synchronizer wrappers) |
| `tb/`, `model/` | Self-checking cluster testbench, rename, execution and AHB master models, the reference model, and the four-state reset run (`tb/reset_x/`) |
| `doc/` | Plan, interface specification, integration notes, design review and verification notes (reStructuredText) |
| `constraints/` | SDC for each level and mode, scan ports in their own files |
| `flow/tile/`, `flow/cluster/`, `flow/common/` | ORFS synthesis settings and our own OpenROAD stages, to GDS |
| `flow/checks/` | Make rules of our own checks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | Stage runner, CI and sign-off scripts, our own checks, bump list generator |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout (with its Python module in `PYTHON_EXE`) and the ASAP7 platform of the flow. Sign-off is the machine's `signoff` command, which the project needs and does not contain. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Building and testing

- `make` rebuilds both levels from the committed files to GDS. Each stage reruns only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs `signoff` on the tile and then on the cluster, and then our own checks (flat timing of both levels in each mode and corner, floorplan targets, scan shift simulation at both levels, four-state reset run, layout figures, shift-mode IR), each also on its bad case. Only SIGNOFF PASS counts for the command's steps.
- `make ci` is the test command. It runs `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, both levels through global placement and scan stitching with their constraint checks, early sign-off of both levels, and the floorplan target check, and prints a count of passed and failed steps.
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` passed from a clean clone of commit 0def1c9 with an empty HOME: 9 steps passed, 0 failed, in 23.9 minutes. `make ci` passed again from clean clones with an empty HOME, of commit 0071114 (24.4 minutes) and of commit 3391ab0 with the new placement density (23.8 minutes): 9 steps passed, 0 failed, each time. `make ci` passed again from clean clones with an empty HOME, of commit 48f5b15, which holds the views fix (21.5 minutes), and of commit c9e1588, which holds the delay cells for hold repair (22.9 minutes): 9 steps passed, 0 failed, each time. `make ci` passed again from a clean clone of commit 94c4215, which holds the setup margin of the top's hold repair, with an empty HOME: 9 steps passed, 0 failed, in 21.6 minutes. `make ci` passed again from a clean clone of commit 2392033, with the tile's merged flow, the cluster's routing cap and sign-off configuration and the floorplan check's decoder, with an empty HOME: 9 steps passed, 0 failed, in 25.0 minutes. The commits after 2392033 change only the README and run records.
