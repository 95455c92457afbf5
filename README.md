# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed top, run C39, with the tiles' abstracts](runs/rs_cluster_routed.png)

**Status: not signed off.** The tile is signed off; the cluster top is open. The tile of record is run T13 (T12's routed tile through the setup stage on its routed database, commits 423a793 and a5f4f3a): `signoff` reads **SIGNOFF PASS rs_tile, 27 checks** (configuration at e017fc5; setup at SS +3.9 ps, hold at FF +4.4 ps; `runs/tile_signoff.rst`). The top of record is run C39 (flow at 9bff1a4: a457b9f from the floorplan and the tree stage's leaf balance; on T13's views): `signoff` on its final layout reads **SIGNOFF OPEN rs_cluster, 24 checks passing** (configuration at 9bff1a4, `--record`); ir, drc, macros, levels, parasitics, power and the port skew pass, and setup meets in every mode and corner (+11.4 ps). Open, each with its row in `signoff/pending`: slack (hold -6.3 ps at FF in func on 27 dispatch source-tag inputs, -2.6 ps at SS; -16.5 ps at FF in shift on 3 endpoints of an AHB scan hop), clocks (clock slew up to 63.8 ps at TT, 12 register clock pins over 60 ps, all on the result buses), electrical (28 slew pins at SS, 0.475 ns worst, in the dispatch crossbar), routing and lvs (5 M6 shorts between top nets over the tiles' pin strips, 10 M5 spacing markers at the tiles' pins) (`runs/cluster_route.rst`). Against C35 (the top of record at the start of this work), C38 and C39 met setup (C35: -28.4 ps), cut the clock pins over 60 ps from 58 to 12, gave the narrowest clock groups so far (worst 41.6 ps; C35: 45.3 ps) and gave the tiles' input pins the kit's slew limit in the flow (C35: up to 1.09 ns; on C38's final layout 9 pins over, 430 ps at worst; not measured on C39); flat timing's grant loop meets (+21.3 ps) and its func setup miss fell from -90.6 to -21.2 ps. They lost func hold (C35 met it) and gained slew pins (9 to 28). Run C38 (flow at a457b9f) read the same SIGNOFF OPEN with other figures (hold -13.0 ps, 49 slew pins, 2 shorts, grant loop -33.3 ps). Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 2ed4f99. The top's RTL changed at 2ed4f99 (the register read handshake, after a failing test); C39 and every figure of the top below were built from the RTL before it, and no layout of the mended top has been made yet. The tile is not affected.

RTL is frozen at commit 2ed4f99 (see the interface specification, RTL freeze); the tile's RTL is unchanged since 5b78883. The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster, within the specification's die-area goals. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9), and the global-route congestion by layer and the placement density of run C39 in `runs/rs_cluster_congestion.png` and `runs/rs_cluster_density.png`: M4 and M6, the horizontal layers, are full across the middle of the spine.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | +3.9 ps in `signoff` (T12: -12.8 ps at the grant outputs, -5.3 ps at the wake pins) | T13 |
| Slew, capacitance, tile | Liberty limits | every pin within its limits in `signoff` | T13 |
| Setup, func, SS, top alone | 0 ps | +11.4 ps in `signoff`, met in every mode and corner (C38: +5.0 ps; C35: -28.4 ps on 3 endpoints); -98.3 ps on the routed wires before the repair stage's threshold swaps | C39 |
| Hold, FF | 0 ps | tile +4.4 ps in `signoff`; top -6.3 ps in func (27 endpoints, the dispatch source-tag inputs into lanes 0 and 1; -2.6 ps at SS) and -16.5 ps in shift (3 endpoints, an AHB scan hop) in `signoff` (C38: -13.0 and -12.9 ps; C35: met in func, -21.3 ps in shift) | T13, C39 |
| Grant loop, flat, SS | 0 ps | +21.3 ps at worst; all 64 pairs meet (C38: -33.3 ps in one trunk hop; C35: +17.3 ps) | C39 with T13 |
| Issue path, flat, SS | 0 ps | +343.6 ps | C39 with T13 |
| Whole design, flat | 0 ps | setup -21.2 ps at SS from lane 3's select register into tile 3's dispatch value register (func; C35: -90.6 ps on such a path), +477.1 ps in shift; hold -3.0 ps at SS and -6.3 ps at FF (func), -16.5 ps at FF (shift). The shift figures come from a session that held scan_en high and so left every flop behind a clock gate unclocked; the session now frees scan_en and fails on an unclocked register or unconstrained endpoint, and has not run on a layout since | C39 with T13 |
| Slew, capacitance, top | Liberty limits | 28 slew pins at SS (0.475 ns worst, crossbar cells behind placement buffers with 11 to 20 loads), no capacitance pin in `signoff` (C38: 49; C35: 9 and one); the tiles' input pins, which their Liberty leaves without a limit, carry 320 ps in the flow since C38 (C35: up to 1.09 ns) | C39 |
| Routing overflow and DRC | 0 | tile: clean, `signoff` drc, lvs and routing pass; top: 190 overflows after the global route, 15 router markers; in `signoff` routing 5 M6 shorts between top nets over the tiles' pin strips and 10 M5 spacing markers at the tiles' pins, and 5 lvs shorts (C38: 2 shorts; C35: 6); `signoff` drc passes | T13, C39 |
| Static IR drop, func | top 1.9% at the workload's power (3% at 1.25 x peak in all) | tile and top pass `signoff` ir; our IR maps at 1.25 x peak with tile and top added: 2.24% on VDD and 2.24% on VSS (C38: 2.26% and 2.24%; C35: 2.23% and 2.23%; `runs/ir_maps.rst`) | T13, C39 |
| Static IR drop, shift at 200 MHz | 3% | 0.933% on VDD and 0.959% on VSS, tile and top added (`make check-ir-shift`; the top's part 0.847% and 0.858%); IR maps in `runs/ir_maps.rst` | C39 with T13 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase; the scan shift simulation passes on the final netlists | C39 with T13 |
| Scan chains within 10% | 10% | 712 to 714 flops a chain (0.3% apart), head segments of 61 to 63 flops | C39 with T13 |
| Hold buffers | under 8% of cell area | tile 3.23%; top 4.90% (C38: 5.62%; C35: 6.69%) | T13, C39 |
| SLVT share | 35% of instances at most | tile 24.79%; top 2.72% | T13, C39 |
| Tile clock trees | skew within 45 ps (the plan's figure, derived from flat timing of the grant loop on C35, +17.3 ps; 30 ps before) | 38.4 ps at SS in func, 33.3 ps on shift_clk_a, 23.4 ps at FF: passes (`make check-metrics-tile` at cee5ab0); the loop meets on C39 (+21.3 ps) | T13 (T12's tree) |
| Top clock groups | skew within 30 ps in each group | 41.6, 34.6, 34.0 and 33.0 ps in top_0 to top_3 at SS (a miss; C38: 35.4, 64.3, 45.1, 28.1; C35: 27.3, 37.0, 32.6, 45.3); `signoff` port skew passes and clock slew reaches 63.8 ps at TT, 12 register clock pins over 60 ps, all on the result buses (C35: 146.5 ps, 58 pins) | C39 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 and top 8 of 8 in their `signoff` runs | T13, C39 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster); mutants pass at both levels | `signoff` runs on the frozen RTL |
| Die area | goals of 7,058 and 78,757 um2 | 7,057.5 and 78,756.5 um2 | both outlines |

## Done

- Specification, plan, integration notes (pins, budgets, supply, clocks, resets, scan protocol, crossings, power), register map with reset values and reads in core reset, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13; self-checking testbench and reference model (twelve runs pass, mutant bars met, 100% line and branch coverage), part of CI; constraints of both levels in func and shift.
- Tile: the whole flow to GDS and views, signed off (run T13): the wake compare beside its pins, 20 ps of setup margin ahead of routing, a clean detailed route, threshold swaps on the routed wires, a stage that splits every net over the slew limit on the routed database and routes only the changed nets again, and a stage that repairs the grant loop's and wake inputs' last setup misses by logic changes on the routed database, with its checker in strips; `signoff` reads SIGNOFF PASS.
- Top: routed to GDS and run through `signoff` in both modes (runs C32 to C34): the spine grid through M5 straps every 5.4 um per net and M6 straps with spread V6 cuts (drc and ir pass), west pins clear of the M6 straps, the synchronizer and detour clock branches from a hub buffer, the branch balance inside each clock group, leaf clusters of ten, the tile master's M6 obstructions back for the detailed route (macros passes), a buffer at every port placed under its pin, 30% slew and capacitance margin at the global route, and shift constraints that cut the scan flops' D pins and the tiles' functional pins with their reasons. The repair stage on the routed database keeps every wire: threshold swaps for setup (again in a session with the slow corner alone, as sign-off times it), for the clock tree towards the mean arrival, for slow drivers of slew misses, and slower swaps for hold; the hold-buffer share is back under 8%. The detailed route on ten threads takes 61 to 77 minutes and up to 37.6 GB. Since run C36 the repair stage also has sessions with one corner loaded each, as sign-off times them, whose changes a shared step legalizes and routes again among the frozen wires: sizing for setup, slew and capacitance at SS, a clock-slew repair at TT that moves leaf drivers and far registers, and hold buffers on failing scan hops at FF in shift. They are off by default: in runs C36 and C37 the route of the changed nets cost more setup than the sizing gained and left new checker markers (`runs/cluster_route.rst`). Since run C38 the flow limits slew to 320 ps at every pin, the tiles' inputs among them, splits each tie cell per load, gives the phase counter's flops a clock buffer of their own, cuts leaves over 45 um among copies of their driver, delays the fabric tree to top_3's depth for the AHB scan hops in shift, and picks the global route's port-budget reference on placement parasitics (setup there -82.0 to -13.4 ps); the detailed route took 42.7 minutes. Since run C39 the leaves under each clock gate are balanced to the gate's latest leaf before the branch balance.
- Hand-off: `make views` writes GDS, LEF (the cluster's with its M9 straps as supply pins), Liberty at SS, TT and FF (a session each), netlists, SPEF and standalone SDC of both levels, and flat timing reads them; `make scan-chains` writes the 32 chains as DEF SCANCHAINS and a table; `make ir-maps` draws the IR maps of both modes; `make cluster-congestion-picture` draws the top's congestion by layer.
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew within each clock group, insertion delay, clock slew), shift-mode IR, IR maps, scan chain definitions, views, floorplan targets; flat timing of the final levels in each mode and corner. `make signoff` runs them after the command. On C39 with T13 (the flow at 9bff1a4): floorplan (23.6% of the rows), scan shift (RESULT PASS), scan chains, shift IR (0.933% and 0.959%) and the IR maps (2.24% in func at 1.25 x peak, 1.05% in shift) pass; layout figures pass the hold-buffer and SLVT shares and the tile's skew (38.4 ps against 45) and miss on group skew (top_0 41.6 ps); flat timing meets the grant loop (+21.3 ps) and the issue path and misses func setup (-21.2 ps), func hold (-6.3 ps at FF) and shift hold (-16.5 ps at FF).

## Open work

- The mended register read handshake (2ed4f99) is in the RTL and the testbench only. A new top run on T13's views, its `signoff`, flat timing (shift mode with scan_en free) and our own checks are still to be made, and the top's `signoff/pending` rows are then to be keyed to the items that fail. The tile was rebuilt from the committed files on a new machine for that run and repeated T12's and T13's figures at every stage through the setup stage, abstract and GDS (`runs/tile_signoff.rst`).
- Top (C39), hold: the dispatch source-tag inputs into lanes 0 and 1 (-6.3 ps at FF in func, 27 endpoints; -2.6 ps at SS) and an AHB scan hop (-16.5 ps at FF in shift, 3 endpoints), which met in C38 behind the delayed fabric tree. The repair stage's slower threshold swaps left -0.5 ps on its own two-corner timing; hold buffers on the routed database need a route of only the changed cells' own nets.
- Clock slew at TT: 12 register clock pins over 60 ps (63.8 ps worst), on three result-bus leaves whose driver the tree stage's leaf spread left at one end of a 52 to 57 um net, up to about 30 um from the run of registers that it kept; moving the kept driver to its run's middle gave mixed figures on the first global route in a probe (C40p: result-bus clock slew at SS up to 97.2, 66.8 and 80.1 ps in top_0 to top_2 against C39's 88.2, 59.4 and 116.8 ps), and without the spread the result buses read 109 ps at SS (probe C39p); a tree built per bus row is the next answer.
- Electrical: 28 slew pins at SS (0.475 ns), crossbar cells behind SLVT placement buffers with 11 to 20 loads, which the repair stage's threshold swaps cannot strengthen; its sizing session routes the changes among the frozen wires and left new markers in C36 and C37. Stronger drivers or split loads belong in the global route's repair or in a repair stage that routes only the changed cells' own nets.
- Grant trunks: in C38 one trunk hop of tile 0's grant_tag[3] routed at 184.3 ps against about 97 ps for its neighbours and the loop missed by 33.3 ps; C39's loop meets (+21.3 ps), but the grant stage holds the trunk nets, so a long-routed hop is repaired by nothing.
- Routing and lvs: 5 M6 shorts between top nets over the tiles' pin strips and 10 M5 spacing markers at the tiles' pins (C38: 2 shorts, C35: 6). Neither blocking the strips for the detailed route (7,088 M5 spacing markers, C36p) nor routing the marker nets again with their track blocked (28 markers) cleared them, and the spine's M5 straps are not the cause (a probe on C35); the pin rows' access (pins at 0.24 um average pitch) needs another answer, for example the tile pins' order or spacing in a new tile run.
- Group skew (41.6, 34.6, 34.0 and 33.0 ps at SS; limit 30).
- Flat func setup -21.2 ps from lane 3's select register into tile 3's dispatch value register.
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
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` has passed from clean clones with an empty HOME at every commit that changed the flow since 0def1c9 (9 steps passed, 0 failed, 21.5 to 34 minutes), and at aaed0d4, d98ab2b and 5bb76af (9 passed, 0 failed, 21 to 35 minutes; 5bb76af holds the mended read handshake, its testbench cases and the flat timing check); the later commits change a reason in the sign-off configuration, the records and this README.
