# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed top, run C32, with the tiles' abstracts](runs/rs_cluster_routed.png)

**Status: not signed off.** Closure of both levels is open. The tile of record is run T12 (the merged flow, routed at commit fb232e3 with its slew stage at 418f89f): `signoff` reads SIGNOFF OPEN with 26 checks passing and slack alone open, at -12.8 ps at the grant outputs and -5.3 ps at the wake pins (run again on the same layout at commit fcb4cdf, with the same verdict; `runs/tile_signoff.rst`). A stage that repairs both legs by logic changes on the routed tile reached +4.7 and -4.5 ps in its own timing, but its final check ran out of the memory it was given, so it is not in the flow's path. The top of record is now run C32 (flow at commit 9e0916e, repair stage at d9e280e, on T12's views): a buffer at every port placed under its pin, routed in 65 minutes to 11 router markers, repaired by 783 threshold swaps, and read by `signoff` (configuration at fcb4cdf) as SIGNOFF OPEN with 22 checks passing (C27: SIGNOFF FAIL, 19). The top's drc and macros checks pass for the first time, every port has its buffer, shift-mode setup meets, and the synchronizers' and phase counter's clock misses of C27 are gone. Open, each with its row in `signoff/pending`: ir (2.20% and 2.28% against 1.9%, a cost of the new spine grid), slack (setup -6.4 ps, hold -1.1 ps in func and -13.5 ps in shift), electrical (72 slew and 6 capacitance pins), clocks, routing, lvs, and levels while the tile is open (`runs/cluster_route.rst`). Flat timing of T12's tiles in C32's top, from the hand-off views, misses the grant loop in one of 64 pairs by 5.5 ps. Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 0ebc55a.

RTL is frozen at commit 5b78883 (see the interface specification, RTL freeze). The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster, within the specification's die-area goals. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9), and the global-route congestion by layer and the placement density of run C32 in `runs/rs_cluster_congestion.png` and `runs/rs_cluster_density.png`: M4 and M6, the horizontal layers, are full across the middle of the spine.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | -12.8 ps at the grant outputs (3 endpoints) and -5.3 ps at the wake pins (5 endpoints) in `signoff`; +4.7 and -4.5 ps in the routed setup stage's own timing, not in the flow's path | T12 |
| Slew, capacitance, tile | Liberty limits | every pin within its limits in `signoff` | T12 |
| Setup, func, SS, top alone | 0 ps | -6.4 ps in `signoff` (4 endpoints, dispatch source-tag ports through their port buffers to the lanes' value registers); -109.9 ps on the routed wires before threshold swaps; shift mode meets | C32 |
| Hold, FF | 0 ps | tile +4.4 ps in `signoff`; top -1.1 ps in func (2 scan hops) and -13.5 ps in shift (6 scan hops) in `signoff` | T12, C32 |
| Grant loop, flat, SS | 0 ps | -5.5 ps, tile 0 to tile 7, the other 63 pairs met; +21.5 ps with C27's top | C32 with T12 |
| Issue path, flat, SS | 0 ps | +413.6 ps | C32 with T12 |
| Whole design, flat | 0 ps | setup -50.3 ps at SS into tile 4's dispatch value registers (func), +344.9 ps in shift; hold -1.1 ps (func) and -13.5 ps (shift) at FF | C32 with T12 |
| Slew, capacitance, top | Liberty limits | 72 slew pins (0.442 ns worst) and 6 capacitance pins (C31 without the 20% margin: 157 and 13); every port has its buffer | C32 |
| Routing overflow and DRC | 0 | tile: clean, `signoff` drc, lvs and routing pass; top: 175 overflows after the global route (C31: 443), 11 router markers at the tiles' edges, ten shorts of west-edge pins with M6 supply straps (3 LVS short groups); `signoff` drc passes | T12, C32 |
| Static IR drop, func | top 1.9% at the workload's power (3% at 1.25 x peak in all) | tile passes `signoff` ir; top 2.20% on VDD and 2.28% on VSS in `signoff` (a miss; C27's grid passed); our IR maps at 1.25 x peak with tile and top added: 3.14% on VDD and 3.16% on VSS, all of it the top's, at the result stage's clock buffers (a miss; `runs/ir_maps.rst`) | T12, C32 |
| Static IR drop, shift at 200 MHz | 3% | 0.933% on VDD and 0.958% on VSS, tile and top added (`make check-ir-shift`); 1.03% and 1.05% in the IR maps, which add both at each cell | C32 with T12 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase; chain files agree with the shift simulation, which passes on the final netlists | C32 with T12 |
| Scan chains within 10% | 10% | head segments of 61 to 63 flops, tile chains of 651 and 652 | C32 with T12 |
| Hold buffers | under 8% of cell area | tile 3.23%; top 6.68% (1,492 after the hold stage; C31: 1,835) | T12, C32 |
| SLVT share | 35% of instances at most | tile 24.79%; top 3.20% | T12, C32 |
| Tile clock trees | skew within the plan's 30 ps | 38.4 ps at SS in func (a miss; 33.3 ps on shift_clk_a), 23.4 ps at FF | T12 |
| Top clock groups | skew within 30 ps in each group | 49.6, 50.2, 52.7 and 79.6 ps in top_0 to top_3 at SS (a miss; C31: 34.2 to 59.2); `signoff` port skew 85.6 ps at the credit counter (limit 62.5) and clock slew 78.3 ps at TT (limit 60) | C32 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 and top 8 of 8 in their `signoff` runs | T12, C32 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster); mutants pass at both levels | `signoff` runs on the frozen RTL |
| Die area | goals of 7,058 and 78,757 um2 | 7,057.5 and 78,756.5 um2 | both outlines |

## Done

- Specification, plan, integration notes (pins, budgets, supply, clocks, resets, scan protocol, crossings, power), register map with reset values and reads in core reset, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13; self-checking testbench and reference model (twelve runs pass, mutant bars met, 100% line and branch coverage), part of CI; constraints of both levels in func and shift.
- Tile: the whole flow to GDS and views (run T12): the wake compare beside its pins, 20 ps of setup margin ahead of routing, a clean detailed route, threshold swaps on the routed wires, a stage that splits every net over the slew limit on the routed database and routes only the changed nets again; `signoff` passes every check but slack. A stage that repairs the grant loop's legs by logic changes on the routed database (`eco_setup`), not yet in the flow's path.
- Top: routed to GDS and run through `signoff` in both modes (run C32): the spine grid through M5 and M6 straps with spread V6 cuts (drc passes), the synchronizer and phase-counter clock branches, the branch balance inside each clock group, the tile master's M6 obstructions back for the detailed route (macros passes), a buffer at every port placed under its pin, 20% slew and capacitance margin at the global route, threshold swaps on the routed wires, and shift constraints that cut the scan flops' D pins and the tiles' functional pins with their reasons. The detailed route on ten threads takes about an hour.
- Hand-off: `make views` writes GDS, LEF (the cluster's with its M9 straps as supply pins), Liberty at SS, TT and FF (a session each), netlists, SPEF and standalone SDC of both levels, and flat timing reads them; `make scan-chains` writes the 32 chains as DEF SCANCHAINS and a table; `make ir-maps` draws the IR maps of both modes; `make cluster-congestion-picture` draws the top's congestion by layer.
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew within each clock group, insertion delay, clock slew), shift-mode IR, IR maps, scan chain definitions, views, floorplan targets; flat timing of the final levels in each mode and corner. `make signoff` runs them after the command. On C32 with T12: floorplan, scan shift, scan chains and shift IR pass; layout figures miss on skew and one clock slew; the IR maps miss in functional mode; flat timing misses as in the targets.

## Open work

- Tile (T12): setup at the grant outputs and wake pins in `signoff`; the routed setup stage (+4.7 and -4.5 ps in its own timing) needs its checks to finish within memory, and the wake leg 4.5 ps more. Clock skew 38.4 ps at SS against 30; flat timing leaves no loop margin to derive a larger figure from.
- Top (C32): IR in the spine (2.20% and 2.28% against 1.9%); the west-edge pins on the M6 straps (fixed in the pin stage, not yet run) and the 11 router markers at the tiles' edges; slew and capacitance on the spine's long nets; hold on scan hops after routing; the port skew of top_3's credit counter and the result stage's clock slew; setup into the lanes from the dispatch ports. A hold repair and a route of the marker nets on the routed database (both behind settings) left 24 markers among the frozen wires and are off. Horizontal capacity (M4, M6) is full across the middle of the spine.
- Flat: the grant loop between the end tiles (-5.5 ps) and setup into tile 4's dispatch value registers (-50.3 ps), where the tile's view reads 44 ps better than its netlist.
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
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` has passed from clean clones with an empty HOME at every commit that changed the flow since 0def1c9 (9 steps passed, 0 failed, 21.5 to 30 minutes), last at commit 499aeee with every flow change of runs C31 and C32 (29 minutes); the later commits change only records.
