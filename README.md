# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Placed cluster, run C4](runs/rs_cluster_placed.png)

**Status: not signed off.** Both levels are placed at full size on their own floorplans, and the testbench passes with its mutant and coverage bars. The tile has a clock tree and a global route that misses setup. Detailed routing, GDS and the full `signoff` runs of both levels are not done yet. Figures come from the runs named beside them (`runs/README.rst`): T6 at commit 0ce2d4b, C4 at commit 7b1f253, and the testbench at commit 0ebc55a.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | -32.0 ps at placement, ideal clocks; -68.4 ps at global route with its trees | T6 |
| Setup, func, SS, top alone | 0 ps | +18.5 ps at placement, ideal clocks | C4 |
| Grant loop, flat, SS | 0 ps | +122.4 ps at placement, ideal clocks, all 64 tile pairs | C4 |
| Issue path, flat, SS | 0 ps | +336.7 ps at placement | C4 |
| Hold, FF, both modes | 0 ps | tile +10.0 ps after hold repair (both modes), +0.4 ps at global route; top not measured | T6 |
| Shift-mode setup and hold | 0 ps | not measured | |
| Static IR drop, func, 1.25 x peak | 3% (tile 0.5%, top 1.9%) | not measured | |
| Static IR drop, shift at 200 MHz | 3% | not measured | |
| Scan flops on one shift phase | 27% at most | not measured on a scan netlist | |
| Hold buffers | under 8% of cell area | tile 2.97%; top not measured | T6 |
| SLVT share | 35% of instances at most | tile 28.7%, top 0% | T4, C2 |
| Scan chains within 10% | 10% | tile chains 606 to 607 flops at 12 entries; top not stitched | T3 |
| Tile clock trees | balanced | 262.7 and 269.8 ps insertion at SS, 27.9 ps skew over both | T6 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Tile starting utilization | 52% | 52.0% at floorplan, 53.2% placed | T4 |
| Cluster aspect | about 2.7:1 | 2.69:1 (460.080 x 171.180 um) | C4 |
| Channels between tiles | 10 um at most | 9.936 um | C4 |
| Instances per tile | about 26,000 | 25,388 placed, before the clock tree | T6 |

## Done

- Specification, plan, integration notes and design review table in `doc/`, with the cases of both reviews.
- Full-size RTL of both levels, `ENTRIES` = 13 chosen from the placed counts.
- Self-checking testbench and reference model: twelve runs pass, mutant bars met at both levels, 100% line and branch coverage.
- Constraints of both levels in func and shift, passing early sign-off at both levels.
- Both levels placed on their floorplans: placed setup within 60 ps at both levels and the flat grant loop met at placement.
- CI (`make ci`) through global placement of both levels.

## Open work

- Tile setup at global route (-68.4 ps): the tile's share of the grant loop and the operand clock gate enables (`runs/tile_clock_tree_route.rst`).
- The top's clock tree (first trial fails, `runs/cluster_clock_tree.rst`), with the tile pins launched about 266 ps early, and the grant loop with propagated clocks.
- Scan stitching at the top, the scan shift simulation, detailed routing, GDS, and `signoff` in both modes at both levels.
- Own scripts not yet written: four-state reset run, shift-mode IR, phase counts on the scan netlist, flat timing after routing.
- Three surviving cluster mutants, listed in `doc/verification.rst`.
- RTL freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `lib/` (clock gate, clock mux and synchronizer wrappers) |
| `tb/`, `model/` | Self-checking cluster testbench, rename, execution and AHB master models, and the reference model |
| `doc/` | Plan, interface specification, integration notes and design review (reStructuredText) |
| `constraints/` | SDC for each level and mode, scan ports in their own files |
| `flow/tile/`, `flow/cluster/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configurations and the specification's limits |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | Stage runner, CI script, floorplan check, bump list generator |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow. Sign-off is the machine's `signoff` command, which the project needs and does not contain. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Building and testing

- `make` rebuilds both levels from the committed files through placement and flat timing. Each stage reruns only when the content of its inputs changes.
- `make ci` is the test command. It runs `signoff` on the sources (lock, design, bench, mutants) at both levels, both levels through global placement with their constraint checks, early sign-off of both levels, and the floorplan target check, and prints a count of passed and failed steps.
- `.ci/run` installs what CI needs and calls `make ci`.
