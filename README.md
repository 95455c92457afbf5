# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed top, run C27, with the tiles' abstracts](runs/rs_cluster_routed.png)

**Status: not signed off.** Closure of both levels is open. The tile of record is now run T12 (the merged flow, routed at commit fb232e3 with its slew stage at 418f89f): its detailed route ended clean after ten passes in 1 h 42 min, threshold swaps and the slew stage repaired the routed wires, and `signoff` reads SIGNOFF OPEN with 26 checks passing and slack alone open, at -12.8 ps at the grant outputs and -5.3 ps at the wake pins (T11: -36.5 and -40.0 ps, and 111 slew misses, now none; `runs/tile_signoff.rst`). The top of record is still run C27 (commit 06f447b, on T11's views), which reads SIGNOFF FAIL with 19 checks passing. Runs C28 to C30 put the fixes for five of its failing causes into the flow before the detailed route: a spine grid whose rails stop at M5 (the cause of C27's 25,809 V6 markers), own clock branches for the issue_disable synchronizers and the phase counter, a balance of the branches inside each of the top's clock groups (26 to 29 ps of skew in top_0 to top_2, where C27 had 53 to 69), the tile master's M6 obstructions back for the detailed route, and the shift-mode cut of the scan flops' D pins, with which `signoff`'s exceptions and sdc checks pass. C30's global route matches C27's (344 overflows, -25.5 ps), but its detailed route was killed when the machine ran out of memory, so none of these has reached a routed top yet. Run C31, the same flow on T12's views, meets setup at its global route (+8.2 ps, 443 overflows, hold -31.8 ps at FF) and is where the top's next detailed route starts (`runs/cluster_route.rst`). Flat timing of T12's final tiles in C27's routed top, read from the hand-off views, meets the grant loop in all 64 tile pairs at SS (+21.5 ps at worst; -32.7 ps with T11's tiles), while the top's own long spine nets still read -244.1 ps. Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 0ebc55a.

RTL is frozen at commit 5b78883 (see the interface specification, RTL freeze). The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster, within the specification's die-area goals. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9), and the global-route congestion by layer and the placement density of run C30 in `runs/rs_cluster_congestion.png` and `runs/rs_cluster_density.png`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | -12.8 ps at the grant outputs (3 endpoints) and -5.3 ps at the wake pins (5 endpoints) in `signoff` on the routed tile; T11 read -36.5 and -40.0 ps | T12 |
| Slew, capacitance, tile | Liberty limits | every pin within its limits in `signoff` (T11: 111 pins over 0.32 ns) | T12 |
| Setup, func, SS, top alone | 0 ps | -134.4 ps in `signoff` on the routed top (512 endpoints, tile pins in one column of the spine; -182.9 ps in shift), -1.8 ps after the new repair stage's threshold swaps on the same routed database (a trial); +8.2 ps after C31's global route on T12's views | C27, C31 |
| Grant loop, flat, SS | 0 ps | +21.5 ps at worst (tile 4 to tile 3), all 64 tile pairs met, with T12's final tiles in C27's routed top, read from the hand-off views; -32.7 ps with T11's tiles | C27 with T12 |
| Issue path, flat, SS | 0 ps | +417.8 ps with T12's tiles in C27's top, from the views (+402.7 ps with T11's) | C27 with T12 |
| Hold, FF, both modes | 0 ps | tile +4.4 ps in `signoff`; top -2.1 ps in func at FF (4 endpoints) in `signoff`; the shift-mode misses at the scan flops' D pins (-200 ps) are cut by a constraint with its reason since commit 46944b7 | T11, T12, C27 |
| Routing overflow and DRC | 0 | tile: no overflow and no router violation, `signoff` drc, lvs and routing pass; top: 344 overflows after C30's global route (C27: 328), 107 router markers after C27's 21 passes, and in C27's `signoff` drc 25,809 V6 markers in the spine grid's stacks, which the new grid no longer has | T11, T12, C27, C30 |
| Static IR drop, func, 1.25 x peak | 3% per rail (tile 0.5%, top 1.9% at the peak) | both levels pass `signoff` ir; our IR maps with tile and top added at each cell: 2.19% on VDD and 2.22% on VSS (`runs/ir_maps.rst`) | T10, C27 with T11 |
| Static IR drop, shift at 200 MHz | 3% | 1.05% on VDD and 1.06% on VSS on the extracted final layouts (0.938% and 0.949% with placement parasitics) | C27 with T11 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase, 22,818 scan flops; chain files agree chain by chain with the shift simulation | C27 with T11 |
| Scan chains within 10% | 10% | 712 to 714 flops in all 32 chains (0.3%) | C27 with T11 |
| Hold buffers | under 8% of cell area | tile 3.23%; top 7.03% at C27 (2,550); C30's hold stage leaves 1,507 (C27's flow: 2,018) | T11, C27, C30 |
| SLVT share | 35% of instances at most | tile 24.79%; top 0.41% | T12, C27 |
| Tile clock trees | skew within the plan's 30 ps | 38.4 ps at SS in func on the final tile (a miss; 33.3 ps on shift_clk_a), 23.4 ps at FF; 24.9 ps after the tree stage on placement wires | T12 |
| Top clock groups | skew within 30 ps in each group | on C27's routed top 70.9, 64.5, 98.4 and 64.4 ps in top_0 to top_3 at SS (a miss); after C30's tree 26, 27, 29 and 46 ps; `signoff` port skew 118.1 ps at the synchronizers (C27), which now have their own branches | C27, C30 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 and top 8 of 8 in their full `signoff` runs | T10, C27 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster); mutants pass at both levels | C27's full `signoff` run on the frozen RTL |
| Die area | goals of 7,058 and 78,757 um2 | 7,057.5 and 78,756.5 um2 | both outlines |

## Done

- Specification, plan, integration notes (pins, budgets, supply, clocks, resets, scan protocol, crossings, power), register map with reset values and reads in core reset, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13; self-checking testbench and reference model (twelve runs pass, mutant bars met, 100% line and branch coverage), part of CI; constraints of both levels in func and shift.
- Tile: the whole flow to GDS and views (run T12): the wake compare beside its pins, 20 ps of setup margin ahead of routing, a clean detailed route, threshold swaps on the routed wires, and a stage that splits every net over the slew limit on the routed database (a scan flop's scan branch by a buffer beside the flop) and routes only the changed nets again; `signoff` passes every check but slack.
- Top: routed to GDS once with a full `signoff` run in both modes (C27); since then the spine grid through M5 and M6 straps, the synchronizer and phase-counter clock branches, the branch balance inside each clock group, the tile master's M6 obstructions back for the detailed route, and the shift-mode D-pin constraint (C28 to C30, to the global route).
- Hand-off: `make views` writes GDS, LEF (the cluster's with its M9 straps as supply pins), Liberty at SS, TT and FF (a session each), netlists, SPEF and standalone SDC of both levels, and flat timing reads them; `make scan-chains` writes the 32 chains as DEF SCANCHAINS and a table, with phase shares and lengths; `make ir-maps` draws the IR maps of both modes; `make cluster-congestion-picture` draws the top's congestion by layer.
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew within each clock group, insertion delay, clock slew), shift-mode IR, IR maps, scan chain definitions, views, floorplan targets (utilization of logic cells, chains traced through repeaters; passes on both final layouts of C27 and T11); flat timing of the final levels in each mode and corner. `make signoff` runs them after the command.

## Open work

- Tile (T12): setup at the grant outputs (-12.8 ps) and wake pins (-5.3 ps) in `signoff`, two legs of the grant loop that meet at the ready flops, so a clock shift there only trades one for the other, and upsizing on the routed wires found one cell; the routed wires read 25 to 60 ps worse than the global route's estimate, which the repairs ahead of routing do not see. Clock skew 38.4 ps at SS against 30.
- Top: the detailed route of run C31 (C30's flow on T12's views), with the machine to itself; then a scripted repair on the routed database (electrical, setup on the spine's long nets, hold), fill, GDS and `signoff`. Buffers at the top's ports need a placement of their own beside the pins (with them, run C29's placement spread along the spine and its global route overflowed 96,879 times). M4 and M6 are full across the middle of the spine, and the global route leaves 344 single-track overflows there.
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

The flow needs OpenROAD (with its GUI, run on an offscreen display for the heat maps), OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout (with its Python module in `PYTHON_EXE`), NumPy and ImageMagick for the IR maps, and the ASAP7 platform of the flow. Sign-off is the machine's `signoff` command, which the project needs and does not contain. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Building and testing

- `make` rebuilds both levels from the committed files to GDS. Each stage reruns only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs `signoff` on the tile and then on the cluster, builds the hand-off views and the scan chain definitions, and then runs our own checks (flat timing of both levels from the views in each mode and corner, floorplan targets, scan shift simulation at both levels, four-state reset run, layout figures, shift-mode IR, IR maps of both modes), each also on its bad case. Only SIGNOFF PASS counts for the command's steps.
- `make ci` is the test command. It runs `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, both levels through global placement and scan stitching with their constraint checks, early sign-off of both levels, and the floorplan target check, and prints a count of passed and failed steps.
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` has passed from clean clones with an empty HOME at every commit that changed the flow since 0def1c9 (9 steps passed, 0 failed, 21.5 to 30 minutes), last at commit d27c42b with every flow change of runs C28 to C31 and T12; the later commits change only records.
