# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed top, run C35, with the tiles' abstracts](runs/rs_cluster_routed.png)

**Status: not signed off.** The tile is signed off; the cluster top is open. The tile of record is run T13 (T12's routed tile through the setup stage on its routed database, commits 423a793 and a5f4f3a): `signoff` reads **SIGNOFF PASS rs_tile, 27 checks** (configuration at e017fc5; setup at SS +3.9 ps, hold at FF +4.4 ps; `runs/tile_signoff.rst`). The top of record is run C35 (flow at b3416a0 through the repair stage, on T13's views): `signoff` on its final layout reads **SIGNOFF OPEN rs_cluster, 24 checks passing** (configuration at 4b36e3c, `--record`); ir, drc, macros, levels, parasitics, power and the port skew pass, and hold in func mode meets. Open, each with its row in `signoff/pending`: slack (setup -28.4 ps at SS on 3 endpoints, a dispatch source-tag port into lane 0's value registers; hold -21.3 ps at FF in shift on 5 scan hops of the AHB registers), clocks (clock slew up to 146.5 ps at TT, 58 register clock pins over 60 ps), electrical (9 slew pins at SS and one pin 1% over its capacitance limit), routing and lvs (6 M6 shorts between top nets over the tiles' pin strips, 4 M5 spacing markers at two tiles' pins) (`runs/cluster_route.rst`). The flow at ecaa5b0 gives the same final layout again, and `signoff` on it (configuration at 5bab1f7) reads the same, with the routing row's DRC item, which the first run's memory limit had stopped. Against C34, C35 cut the setup misses from 11 endpoints (-45.0 ps) to 3 (-28.4 ps), met func hold and the port skew, and cut the slew pins from 35 to 9. Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 0ebc55a.

RTL is frozen at commit 5b78883 (see the interface specification, RTL freeze). The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster, within the specification's die-area goals. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9), and the global-route congestion by layer and the placement density of run C35 in `runs/rs_cluster_congestion.png` and `runs/rs_cluster_density.png`: M4 and M6, the horizontal layers, are full across the middle of the spine.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | +3.9 ps in `signoff` (T12: -12.8 ps at the grant outputs, -5.3 ps at the wake pins) | T13 |
| Slew, capacitance, tile | Liberty limits | every pin within its limits in `signoff` | T13 |
| Setup, func, SS, top alone | 0 ps | -28.4 ps in `signoff` (3 endpoints, -0.029 ns in all; disp_src2_tag[2] through the source-tag compare into lane 0's value registers; C34: -45.0 ps on 11); -72.6 ps on the routed wires before the repair stage's threshold swaps | C35 |
| Hold, FF | 0 ps | tile +4.4 ps in `signoff`; top meets in func and misses by 21.3 ps in shift (5 scan hops in the AHB registers; -2.9 ps at TT) in `signoff` (C34: -5.0 and -10.8 ps) | T13, C35 |
| Grant loop, flat, SS | 0 ps | +17.3 ps at worst; all 64 pairs meet (C34: +26.7 ps) | C35 with T13 |
| Issue path, flat, SS | 0 ps | +398.2 ps | C35 with T13 |
| Whole design, flat | 0 ps | setup -90.6 ps at SS into tile 0's dispatch value registers from lane 2's select register (func; C34: -74.7 ps), +452.4 ps in shift; hold +4.4 ps (func) and -21.3 ps (shift) at FF | C35 with T13 |
| Slew, capacitance, top | Liberty limits | 9 slew pins at SS (0.382 ns worst; a grant trunk hop of 118 um, 0.361 ns; a tie cell's 187 um net to the phase gates' SE pins) and one pin at 46.6 fF against 46.08 fF in `signoff` (C34: 35 and none); the tiles' input pins, which their Liberty leaves without a limit, see up to 1.09 ns on the dispatch value nets | C35 |
| Routing overflow and DRC | 0 | tile: clean, `signoff` drc, lvs and routing pass; top: 174 overflows after the global route, 10 router markers; in `signoff` routing 6 M6 shorts between top nets over the tiles' pin strips and 4 M5 spacing markers at the pins of tiles 2 and 6, and 6 lvs shorts (C34: 8 and 5); `signoff` drc passes | T13, C35 |
| Static IR drop, func | top 1.9% at the workload's power (3% at 1.25 x peak in all) | tile and top pass `signoff` ir; our IR maps at 1.25 x peak with tile and top added: 2.23% on VDD and 2.23% on VSS (C34 the same; C32: 3.14% and 3.16%; `runs/ir_maps.rst`) | T13, C35 |
| Static IR drop, shift at 200 MHz | 3% | 0.932% on VDD and 0.957% on VSS, tile and top added (`make check-ir-shift`; the top's part 0.846% and 0.856%; C34 read the same); 1.03% and 1.05% in the IR maps, which add both at each cell | C35 with T13 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase; the scan shift simulation passes on the final netlists | C35 with T13 |
| Scan chains within 10% | 10% | head segments of 61 to 63 flops, tile chains of 651 and 652 | C35 with T13 |
| Hold buffers | under 8% of cell area | tile 3.23%; top 6.69% (C34: 5.95%) | T13, C35 |
| SLVT share | 35% of instances at most | tile 24.79%; top 3.97% | T13, C35 |
| Tile clock trees | skew within the plan's 30 ps | 38.4 ps at SS in func (a miss; 33.3 ps on shift_clk_a), 23.4 ps at FF | T13 (T12's tree) |
| Top clock groups | skew within 30 ps in each group | 27.3, 37.0, 32.6 and 45.3 ps in top_0 to top_3 at SS (a miss; C34: 37.8, 32.1, 32.2, 94.5); `signoff` port skew passes (C34: 65.3 ps) and clock slew reaches 146.5 ps at TT, 58 register clock pins over 60 ps (a top_3 leaf spread over 139 um, result-bus leaf drivers at one end of their rows, the phase counter's buffer 60 um from its flops) | C35 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 and top 8 of 8 in their `signoff` runs | T13, C34 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster); mutants pass at both levels | `signoff` runs on the frozen RTL |
| Die area | goals of 7,058 and 78,757 um2 | 7,057.5 and 78,756.5 um2 | both outlines |

## Done

- Specification, plan, integration notes (pins, budgets, supply, clocks, resets, scan protocol, crossings, power), register map with reset values and reads in core reset, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13; self-checking testbench and reference model (twelve runs pass, mutant bars met, 100% line and branch coverage), part of CI; constraints of both levels in func and shift.
- Tile: the whole flow to GDS and views, signed off (run T13): the wake compare beside its pins, 20 ps of setup margin ahead of routing, a clean detailed route, threshold swaps on the routed wires, a stage that splits every net over the slew limit on the routed database and routes only the changed nets again, and a stage that repairs the grant loop's and wake inputs' last setup misses by logic changes on the routed database, with its checker in strips; `signoff` reads SIGNOFF PASS.
- Top: routed to GDS and run through `signoff` in both modes (runs C32 to C34): the spine grid through M5 straps every 5.4 um per net and M6 straps with spread V6 cuts (drc and ir pass), west pins clear of the M6 straps, the synchronizer and detour clock branches from a hub buffer, the branch balance inside each clock group, leaf clusters of ten, the tile master's M6 obstructions back for the detailed route (macros passes), a buffer at every port placed under its pin, 30% slew and capacitance margin at the global route, and shift constraints that cut the scan flops' D pins and the tiles' functional pins with their reasons. The repair stage on the routed database keeps every wire: threshold swaps for setup (again in a session with the slow corner alone, as sign-off times it), for the clock tree towards the mean arrival, for slow drivers of slew misses, and slower swaps for hold; the hold-buffer share is back under 8%. The detailed route on ten threads takes 61 to 77 minutes and up to 37.6 GB. Since run C36 the repair stage also has sessions with one corner loaded each, as sign-off times them, whose changes a shared step legalizes and routes again among the frozen wires: sizing for setup, slew and capacitance at SS, a clock-slew repair at TT that moves leaf drivers and far registers, and hold buffers on failing scan hops at FF in shift. They are off by default: in runs C36 and C37 the route of the changed nets cost more setup than the sizing gained and left new checker markers (`runs/cluster_route.rst`).
- Hand-off: `make views` writes GDS, LEF (the cluster's with its M9 straps as supply pins), Liberty at SS, TT and FF (a session each), netlists, SPEF and standalone SDC of both levels, and flat timing reads them; `make scan-chains` writes the 32 chains as DEF SCANCHAINS and a table; `make ir-maps` draws the IR maps of both modes; `make cluster-congestion-picture` draws the top's congestion by layer.
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew within each clock group, insertion delay, clock slew), shift-mode IR, IR maps, scan chain definitions, views, floorplan targets; flat timing of the final levels in each mode and corner. `make signoff` runs them after the command. On C35 with T13 (the flow's final layout at ecaa5b0): floorplan, scan shift (RESULT PASS), scan chains, shift IR (0.932% and 0.957%) and the IR maps (2.23% in func at 1.25 x peak, 1.05% in shift) pass; layout figures pass the hold-buffer and SLVT shares and miss on group skew (top_3 45.3 ps) and on the tile's skew (38.4 ps); flat timing meets the grant loop (+17.3 ps) and func hold (+4.4 ps) and misses func setup (-90.6 ps) and shift hold at FF (-21.3 ps).

## Open work

- Top (C35): setup on 3 endpoints from a dispatch source-tag port into lane 0's value registers (-28.4 ps, every cell already SLVT) and hold on 5 scan hops in shift (-21.3 ps at FF). The repair stage's sizing and scan-hop sessions meet both at their own corner (6 cells sized, 5 hold buffers), but in runs C36 and C37 the route of the changed nets and of the nets with M2 over the changed cells among the frozen wires took setup to -26.3 ps with -383.9 ps in all and left 8 new checker markers and a sliver short at a tile's pin row, and the stage stopped; they are off by default until the route changes only the changed cells' own nets.
- Clock slew at TT (58 register clock pins over 60 ps, 146.5 ps worst): top_3's leaves that the tree builder spread over up to 139 um, result-bus leaf drivers at one end of their rows and the phase counter's buffer 60 um from its flops. Repaired on the routed database (C36) it moved the clock arrivals that the other repairs stand on; the fix belongs in the tree stage (clustering of top_3's sparse registers, leaf drivers at the middle of their loads, one buffer per cluster of the phase counter's loads) and needs a new top run from the tree stage.
- Routing and lvs: 6 M6 shorts between top nets over the tiles' pin strips. Neither blocking the strips for the detailed route (7,088 M5 spacing markers, C36p) nor routing the marker nets again with their track blocked (28 markers) cleared them; the pin rows' access (pins at 0.24 um average pitch under the spine's M5 straps) needs another answer, for example the top's M5 straps further from the tiles' edges or the pins' order.
- Electrical: a grant trunk hop of 118 um (0.361 ns at SS) that the grant stage's repeater spacing leaves; the tiles' input pins, which their Liberty leaves without a slew limit, see up to 1.09 ns on the dispatch value nets, which no `signoff` check counts but flat timing does: the repair stages should carry a limit on those pins.
- Tile (T13): clock skew 38.4 ps at SS against the plan's 30 ps (our layout figure, not a sign-off item).
- Flat: func setup -90.6 ps into tile 0's dispatch value registers (the transitions at the tiles' pins above) and shift hold -21.3 ps (the scan hops).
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
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` has passed from clean clones with an empty HOME at every commit that changed the flow since 0def1c9 (9 steps passed, 0 failed, 21.5 to 34 minutes), in this session at 02bf2ed, a8ec1de and eb69698 (9 passed, 0 failed, 31 to 34 minutes); the later commits change the repair stage's defaults (not part of CI), the records and this README.
