# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed tile, run T10 after its repair stage](runs/rs_tile_routed.png)

**Status: not signed off; nothing is closed.** The tile is routed to GDS with no router violation (run T11). `signoff run signoff/rs_tile.toml --record` on it reads SIGNOFF OPEN: 24 checks pass, drc, lvs, routing, ir and hold among them, and slack (-40.0 ps at the wake pins, -36.5 ps at the grant outputs) and electrical (111 pins over the 0.32 ns slew limit) stand in `signoff/pending` (`runs/tile_signoff.rst`). A repair of both on the routed wires was tried on a copy and did not converge; sizing alone cannot reach the setup target there. The tile's Liberty views and our layout-figure check had timed the routed tile without its extracted wires; both now read the extraction (commit 1efd0ee), and with it the final tile's clock skew at SS is 35.4 ps, over the plan's 30 ps. Every run of the top since the tile was routed (C13 to C23) was built against those optimistic views, so the top is being built again on the corrected ones. The top's run C23 (flow at commit 4de17b5, old views) reached 50 violations after 24 detailed-route passes and was stopped; run C24 on the corrected views (commit 48f5b15) reached its global route with 353 overflows, setup -19.0 ps and hold -9.9 ps after repair, but with hold buffers at 12.8% of the top's cell area. Hold repair now may use the kit's delay cells (run C25, commit 474d594) and keeps a setup margin (commit 58872e4): in a probe of that flow the global route's repair left setup -13.5 ps at one endpoint, hold -19.8 ps and hold buffers at 7.03% of the top's cell area; the flow's own run C26 at that commit gave the same figures, and its detailed route was running when this was written. The top has no routed database, GDS or `signoff` run on a layout (`runs/cluster_route.rst`). Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 0ebc55a.

RTL is frozen at commit 5b78883 (see the interface specification, RTL freeze). The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | -40.0 ps in `signoff` on the routed tile (wake pins; grant outputs -36.5 ps), after threshold swaps from -54.4 ps | T11 |
| Setup, func, SS, top alone | 0 ps | -13.5 ps after repair on the global route's wires (tile 3's disp_src2_tag[0], the one miss), propagated clocks, corrected tile views | C26 |
| Grant loop, flat, SS | 0 ps | +122.4 ps at placement, ideal clocks, all 64 tile pairs; not run flat with trees. Through the top with the corrected tile views, on C23's global-route database (a probe, propagated clocks): +42.0 ps at worst | C4, C23 |
| Issue path, flat, SS | 0 ps | +336.7 ps at placement; not run with trees | C4 |
| Hold, FF, both modes | 0 ps | tile +5.6 ps in `signoff` (both modes, SS and FF); top +10.0 ps (func and shift) after hold repair on placement wires, -19.8 ps (func) on the global route's wires after its repair, on the corrected tile views | T11, C26 |
| Routing overflow and DRC | 0 | tile: no overflow, no router violation, `signoff` drc and routing pass; top: 312 after the global route's repair, passed on to the detailed route, which had 50 violations after 24 passes and was stopped (C23, old views); 353 in C24 | T10, C23, C24 |
| Static IR drop, func, 1.25 x peak | 3% (tile 0.5%, top 1.9%) | tile passes `signoff` ir (supplies on its M6 pins); top not measured | T10 |
| Static IR drop, shift at 200 MHz | 3% | tile 0.094% (VDD) and 0.093% (VSS) on its final database, supplies on its M6 pins; cluster 3.02% on VDD on development databases, not run on a final one | own check, T10; placed C4 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase | top stitch on C4's placement |
| Scan chains within 10% | 10% | 712 to 714 flops in all 32 chains (0.3%) | top stitch on C4's placement |
| Hold buffers | under 8% of cell area | tile 2.99% on its final database; top 7.03% after the global route's repair with the kit's delay cells freed for hold repair and a setup margin (2,550 buffers), against 12.8% with BUFx2 alone | T11, C26, C24 |
| SLVT share | 35% of instances at most | tile 29.4% on its final database; top 0.6% | T10, C8 |
| Tile clock trees | balanced | 268.8 ps insertion at most and 35.4 ps skew at SS on the final tile with its extraction read (limit 30: a miss; 31.3 and 34.3 ps on the shift clocks); 20.2 ps at FF | own check at 1efd0ee, T11 |
| Top clock groups | tile pins early by the tile's insertion | skew inside top_0 to top_3 of 53, 54, 69 and 123 ps at SS, with the tile's insertion from the corrected views (221.9 ps) | C24 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 in its full `signoff` run; top 8 of 8 (`signoff --only crossings`) on the hold-repaired database | T10, C9 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster) | `signoff --only coverage` on the frozen RTL (5b78883) |
| Tile starting utilization | 52% | 52.0% at floorplan | T4 |
| Cluster aspect | about 2.7:1 | 2.69:1 (460.080 x 171.180 um) | C4 |

## Done

- Specification, plan, integration notes, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13.
- Self-checking testbench and reference model: twelve runs pass, mutant bars met at both levels, 100% line and branch coverage, part of CI.
- Constraints of both levels in func and shift.
- Tile: synthesis, floorplan, scan (4 chains), placement, two balanced clock trees, hold repair in both modes, global route with repair, detailed route with no violation (run T10, 20 passes), a repair stage of threshold swaps on the routed wires, fill, GDS and abstracts from the routed tile. A stage that splits overloaded scan-enable nets on the routed database, with every other wire held fixed, cleared the scan-enable slew misses (run T11). Its full `signoff` run passes 24 checks, among them drc, routing, lvs (metal traced to the cells' pins), ir, power, clocks, crossings, equiv, gatesim and hold in both modes.
- Top: scan swap and stitching of 32 chains on the shift phases, clock tree through the clock muxes with the tile pins launched early by the tile's insertion delay and the shift phase gates kept single, hold repair in both modes, pin access to every tile pin; a routing view of the tile that gives the global router M7 over the tiles; dispatch pins in groups of one value bit each, with the result value bits under them; a tap buffer per column for every result bit; no cells in the channels; issue ports spread over their columns; a global route that ends with 314 single-track overflows (run C21).
- The tile's views and our layout figures time the routed tile with its extraction read back (commit 1efd0ee).
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew, insertion delay, clock-tree slew), shift-mode IR, floorplan targets; flat timing of the final levels in each mode and corner. `make signoff` runs them after the command.

## Open work

- Tile setup at SS (-40.0 ps at the wake pins, -36.5 ps at the grant outputs) and 111 pins over the slew limit (59 on three buffered functional nets, 52 on scan flop outputs that also feed the next scan input): both in `signoff/pending` (run T11). A repair on the routed wires with the other wires held fixed did not converge (runs E1 and E2, `runs/tile_signoff.rst`), and sizing on those wires reached -25.7 ps at best. The wake misses end at ready flops clocked about 37 ps before the mean that the budgets count from, while the grant misses start at ready flops, so skew cannot pay for both; the next tile run needs its trees balanced within 30 ps (35.4 ps now) and repair with the routed wires' 20 ps of margin ahead of routing.
- The tile's detailed route took 3 h 21 min, most of it on one 5 x 5 um square that holds the roots of its clock trees (`runs/tile_route.rst`).
- The top: every run since the tile was routed used tile views that timed no wires (about 95 ps early at grant_tag, 60 ps short at wake_tag setup and 39 ps short in the tile's insertion at SS). The views are now written from the extraction, and runs C24 and C25 build the top again on them (the stages key on the views' content).
- The top's detailed route at a placement density of 0.3 (run C23) fell to 50 violations in 24 passes, three to seven minutes a pass at the end. Two fifths of the last markers are M3 spacing beside the rails' via stacks to the M7 straps, and most others are shorts in two columns of the spine (`runs/cluster_route.rst`); the spine's grid needs fewer or shorter stacks between the rails and the straps, off the signal tracks. Fill, GDS and `signoff` of the top, flat timing of the final levels and the cluster's own checks wait on a routed top.
- The top's hold after its global route. With BUFx2 alone its hold buffers took 12.8% of the cell area on the corrected views (C24). Hold repair now may use the kit's delay cells and keeps a setup margin: in C26 the share after the global route is 7.03%, setup -13.5 ps and hold -19.8 ps after the second route; a hold repair on the routed database, with the other wires held fixed as in the tile's scan-enable stage, is still to be added.
- The shift IR check read 3.02% on VDD on the development databases; not run on a final cluster.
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
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` passed from a clean clone of commit 0def1c9 with an empty HOME: 9 steps passed, 0 failed, in 23.9 minutes. `make ci` passed again from clean clones with an empty HOME, of commit 0071114 (24.4 minutes) and of commit 3391ab0 with the new placement density (23.8 minutes): 9 steps passed, 0 failed, each time. `make ci` passed again from clean clones with an empty HOME, of commit 48f5b15, which holds the views fix (21.5 minutes), and of commit c9e1588, which holds the delay cells for hold repair (22.9 minutes): 9 steps passed, 0 failed, each time. `make ci` passed again from a clean clone of commit 94c4215, which holds the setup margin of the top's hold repair, with an empty HOME: 9 steps passed, 0 failed, in 21.6 minutes. The commits after 94c4215 change only the README and run records.
