# Nowata-RS scheduler cluster

Nowata-RS is the integer scheduler of one core: a data-capture reservation-station cluster in ASAP7 at 800 MHz. Rename sends up to six operations a cycle, eight scheduler tiles hold them until their operands are present, and each tile issues one operation a cycle to its own execution port. The cluster is built as eight placements of one hardened tile (`rs_tile`, 13 entries) and the cluster top (`rs_cluster`: dispatch router, result-bus stage, grant network, AHB-Lite registers and the staggered scan shift clocks).

![Routed top, run C46, with the tiles' abstracts](runs/rs_cluster_routed.png)

**Status: not signed off.** The tile is signed off; the cluster top is open. The tile of record is run T13 (T12's routed tile through the setup stage on its routed database, commits 423a793 and a5f4f3a), rebuilt from the committed files with the same figures at every stage: `signoff` reads **SIGNOFF PASS rs_tile, 27 checks** (at bab3482; setup at SS +3.9 ps, hold at FF +4.4 ps; `runs/tile_signoff.rst`).

**The last top built to GDS fails `signoff` on items that C46 passed.** Run C48 is a clean-checkout `make signoff` of a7d4ce6, made on two machines other than this one, the first top built from synthesis on the tile views that carry their derate; only its failing `signoff` items are known here, as reported with it. Beyond the items already under rows, it fails: setup at SS in func, -18.3 ps (2 endpoints, tile 7's `grant_tag[2]` into tile 0's `wake_tag[65]`); hold at FF, -10.0 ps in func (10 endpoints, the `result_value` inputs into the result stage's registers) and -5.0 ps in shift (5 scan hops in the result stage); clock slew at TT, 71.3 ps (2 of 1,986 register clock pins over 60 ps, dispatch lane 4); 2 M6 shorts between top nets at the tiles' pin strips, which lvs sees too; 3 M3 spacing markers at tiles 5 and 6; and the record (setup slack -0.018 ns and 7,683 excepted endpoints, against C46's +0.016 ns and 7,687 in `runs/signoff.csv`). Each stands under its own row in `signoff/pending` with its figure; none has been read on a layout. The flow has changed since a7d4ce6 in two ways, neither laid out to the end yet: the top's stages up to its detailed route read the views of the tile's first repair stage (its routed layout with its threshold swaps), and its repair stage the final views, so that the top no longer waits for the tile's slew and setup stages; and the repair stage's hold sessions give a register input that still misses hold a hold buffer of its own, for C48's hold misses at the `result_value` inputs and at the scan hops. Run C49, the first top of that flow, reached its detailed route (setup at SS -45.5 ps and hold at FF -33.3 ps at its global route; 12 router markers after 20 passes, 7 of them shorts and 5 on M6), but the machine was replaced before its repair stage ran and its build folder was lost (`runs/cluster_route.rst`). Since C49 the repair stage holds three more mends, none of them laid out yet: it starts by routing again, among the frozen wires, the nets at each marker that the detailed route left and the signal nets near it (219babb; for the M6 shorts and M3 markers at the pin strips); its setup swaps at SS alone may take the grant trunks' buffers to a faster threshold (219babb; for the wake miss); and its tree session gives a leaf driver that already stands at its registers' middle the next drive strength (89910f4; for the clock slew at TT). The tile's rebuild from an empty build folder takes five hours or more (its detailed route alone took 1.8 to 4.4 hours on the machines here; `runs/tile_signoff.rst`) and the top about three more; on 47 GB the tile's slew stage (33.3 GB at its peak) and the top's detailed route (about 37 GB) run one after the other. C48's layout, its other figures and our own checks on it are not known here.

The other top figures below come from run C46 (the RTL at 2ed4f99; flow at c1b4a23: C42's detailed route, then the repair stage with its clock-tree session and the swaps within each clock group), built against T13's views before they carried their derate, so they are not what the committed flow builds. `signoff` on C46's final layout read **SIGNOFF FAIL rs_cluster, 26 checks passing**, failing only because the pending row for clock slew had nothing under it any more (clock slew at TT 56.1 ps, no pin over 60 ps); with that row removed, `signoff --only clocks` read clocks PASS (22 of 22 items). Slack passed in every mode and corner (setup +16.2 ps, hold +2.1 ps), and so did lvs, drc, ir, macros, power, levels, clock slew and the port skew. Open on C46, each failing item under its own row in `signoff/pending`: electrical `slew/*` (31 pins over 0.32 ns at SS, 0.378 ns worst; no capacitance pin) and routing `rules/Metal_Spacing/M5` and `rules/Short/M3` (12 M5 spacing markers and 2 M3 shorts between top nets and the tiles at their pin strips; lvs found no short) (`runs/cluster_route.rst`). Our own checks missed on the skew within top_1 (35.6 ps at SS, limit 30) and in flat timing (func setup -22.3 ps and shift setup -93.8 ps at SS; see Open work). Other figures come from the runs named beside them in `runs/README.rst`, and the testbench's from commit 2ed4f99.

C48 has a detailed route of its own, where C46 repaired C41's, and its flow has two changes beyond C46's: the tile's timing views carry the derate of their setup and hold arcs, which `write_timing_model` leaves out (5% of the tile's own paths and clock tree; up to +45.9 ps of setup on the tile's stitched placement; `runs/timing_views.rst`), and the repair stage takes out delay buffers in front of late clock leaves (making no hold miss) and slows no clock cell above a register that launches into a tile with under 20 ps of setup slack.

RTL is frozen at commit 2ed4f99 (see the interface specification, RTL freeze); the tile's RTL is unchanged since 5b78883. The outlines are 107.568 x 65.610 um for the tile and 460.080 x 171.180 um for the cluster, within the specification's die-area goals. The placed cluster with its chains is in `runs/rs_cluster_placed.png` (run C9), and the global-route congestion by layer and the placement density of C41's global route, which runs C41 to C46 share (drawn with the label C42), in `runs/rs_cluster_congestion.png` and `runs/rs_cluster_density.png`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, tile | 0 ps | +3.9 ps in `signoff` (T12: -12.8 ps at the grant outputs, -5.3 ps at the wake pins) | T13 |
| Slew, capacitance, tile | Liberty limits | every pin within its limits in `signoff` | T13 |
| Setup, func, SS, top alone | 0 ps | C48: -18.3 ps in `signoff` (2 endpoints, tile 7 into tile 0's wake_tag; a miss). C46: +16.2 ps in `signoff`, met in every mode and corner (C42: +3.9 ps); -77.3 ps on the routed wires before the repair stage's threshold swaps | C48, C46 |
| Hold, FF | 0 ps | tile +4.4 ps in `signoff`; top in C48 -10.0 ps in func (10 endpoints at the result_value inputs) and -5.0 ps in shift (5 scan hops), misses; C46 +2.1 ps in `signoff`, met in every mode and corner (C42: +1.1 ps) | T13, C48, C46 |
| Grant loop, flat, SS | 0 ps | +4.2 ps at worst; all 64 pairs meet | C46 with T13 |
| Issue path, flat, SS | 0 ps | +382.7 ps | C46 with T13 |
| Whole design, flat | 0 ps | setup -22.3 ps at SS in func (dispatch lane 5's lane_select[4] register into tile 4's dispatch src2_value[12]; C42: -9.3 ps on another path) and -93.8 ps at SS in shift (the scan_en port into the tiles' clock-gate test enables on the next shift phase); hold +14.0 ps at SS and +1.7 ps at FF in func, +21.2 ps at SS and +2.2 ps at FF in shift; shift setup at FF +241.9 ps. The shift session frees scan_en, clocks all 22,826 registers and finds no unconstrained endpoint | C46 with T13 |
| Slew, capacitance, top | Liberty limits | 31 slew pins at SS (0.378 ns worst; 16 at TT, 20 at FF), no capacitance pin in `signoff` (C42: 33 pins) | C46 |
| Routing overflow and DRC | 0 | tile: clean, `signoff` drc, lvs and routing pass; top in C48: 2 M6 shorts between top nets (lvs sees both) and 3 M3 spacing markers at the tiles' pin strips, besides the items under the older routing rows (their count not known here); top in C46: 162 overflows after the global route, 14 router markers; in `signoff` routing 12 M5 spacing markers and 2 M3 shorts between top nets and the tiles at their pin strips, lvs and drc pass (C39: 5 M6 shorts, 10 M5 spacing markers, 5 lvs shorts) | T13, C48, C46 (C41's detailed route) |
| Static IR drop, func | top 1.9% at the workload's power (3% at 1.25 x peak in all) | tile and top pass `signoff` ir; our IR maps at 1.25 x peak with tile and top added: 2.23% on VDD and 2.23% on VSS (`runs/ir_maps.rst`) | T13, C46 |
| Static IR drop, shift at 200 MHz | 3% | 0.932% on VDD and 0.957% on VSS, tile and top added (`make check-ir-shift`; the top's part 0.846% and 0.856%); IR maps in `runs/ir_maps.rst` | C46 with T13 |
| Scan flops on one shift phase | 27% at most | 25.0% on each phase; the scan shift simulation passes on the final netlists | C46 with T13 |
| Scan chains within 10% | 10% | 712 to 715 flops a chain (0.4% apart), head segments of 61 to 64 flops | C46 with T13 |
| Hold buffers | under 8% of cell area | tile 3.23%; top 5.16% (C42: 5.16%) | T13, C46 |
| SLVT share | 35% of instances at most | tile 24.79%; top 3.21% | T13, C46 |
| Tile clock trees | skew within 45 ps (the plan's figure, derived from flat timing of the grant loop on C35, +17.3 ps; 30 ps before) | 38.4 ps at SS in func, 33.3 ps on shift_clk_a, 23.4 ps at FF: passes (`make check-metrics-tile` at cee5ab0); the loop meets on C39 (+21.3 ps) | T13 (T12's tree) |
| Top clock groups | skew within 30 ps in each group | C48: clock slew at TT 71.3 ps in `signoff`, 2 of 1,986 register clock pins over 60 ps (dispatch lane 4), a miss; its group skew is not known here. C46: 25.8, 35.6, 28.2 and 19.2 ps in top_0 to top_3 at SS (a miss in top_1 alone; C39: 41.6, 34.6, 34.0, 33.0; C42: 50.2, 37.0, 45.1, 42.3); `signoff` port skew passes and clock slew at TT reaches 56.1 ps, no register clock pin over 60 ps (C42: 72.0 ps, 10 pins); our clock-tree check finds every tree pin within its slew limit (132.2 ps at worst; C42: wire24597/A at 359.6 ps at SS) | C48, C46 |
| Dispatch rate | 6.0 a cycle | 6.000 | workload run |
| Issue rate | 8.0 a cycle | 8.000 | workload run |
| Clock-domain crossings | every crossing listed and of its scheme | tile 2 of 2 and top 8 of 8 in their `signoff` runs | T13, C46 |
| Coverage | 90% of lines and branches | 100% and 100% (cluster); mutants pass at both levels | `signoff` runs on the frozen RTL |
| Die area | goals of 7,058 and 78,757 um2 | 7,057.5 and 78,756.5 um2 | both outlines |

## Done

- Specification, plan, integration notes (pins, budgets, supply, clocks, resets, scan protocol, crossings, power), register map with reset values and reads in core reset, design review and verification notes in `doc/`; RTL freeze declared with both outlines.
- Full-size RTL of both levels, `ENTRIES` = 13; self-checking testbench and reference model (twelve runs pass, mutant bars met, 100% line and branch coverage), part of CI; constraints of both levels in func and shift.
- Tile: the whole flow to GDS and views, signed off (run T13): the wake compare beside its pins, 20 ps of setup margin ahead of routing, a clean detailed route, threshold swaps on the routed wires, a stage that splits every net over the slew limit on the routed database and routes only the changed nets again, and a stage that repairs the grant loop's and wake inputs' last setup misses by logic changes on the routed database, with its checker in strips; `signoff` reads SIGNOFF PASS.
- Top: routed to GDS and run through `signoff` in both modes (runs C32 to C34): the spine grid through M5 straps every 5.4 um per net and M6 straps with spread V6 cuts (drc and ir pass), west pins clear of the M6 straps, the synchronizer and detour clock branches from a hub buffer, the branch balance inside each clock group, leaf clusters of ten, the tile master's M6 obstructions back for the detailed route (macros passes), a buffer at every port placed under its pin, 30% slew and capacitance margin at the global route, and shift constraints that cut the scan flops' D pins and the tiles' functional pins with their reasons. The repair stage on the routed database keeps every wire: threshold swaps for setup (again in a session with the slow corner alone, as sign-off times it), for the clock tree towards the mean arrival, for slow drivers of slew misses, and slower swaps for hold; the hold-buffer share is back under 8%. The detailed route on ten threads takes 61 to 77 minutes and up to 37.6 GB. Since run C36 the repair stage also has sessions with one corner loaded each, as sign-off times them, whose changes a shared step legalizes and routes again among the frozen wires: sizing for setup, slew and capacitance at SS, a clock-slew repair at TT that moves leaf drivers and far registers, and hold buffers on failing scan hops at FF in shift. They are off by default: in runs C36 and C37 the route of the changed nets cost more setup than the sizing gained and left new checker markers (`runs/cluster_route.rst`). Since run C38 the flow limits slew to 320 ps at every pin, the tiles' inputs among them, splits each tie cell per load, gives the phase counter's flops a clock buffer of their own, cuts leaves over 45 um among copies of their driver, delays the fabric tree to top_3's depth for the AHB scan hops in shift, and picks the global route's port-budget reference on placement parasitics (setup there -82.0 to -13.4 ps); the detailed route took 42.7 minutes. Since run C39 the leaves under each clock gate are balanced to the gate's latest leaf before the branch balance. Since run C41 the repair stage also repairs hold in one-corner sessions (FF, TT and SS, each in func and shift, as sign-off times them) by slower threshold swaps, and since C42 by replacing a buffer with ample setup slack by the hold cell of its width where no threshold step is left, with its nets routed again among the frozen wires (11 cells, 49 nets, no marker on C42). Since run C46 the repair stage starts with a clock-tree session on the routed wires (a repeater on a tree net over 250 ps of slew at SS, leaf drivers over 10 um from their registers' middle moved there with the delay buffers in front of them, the changed nets routed among the frozen wires) and swaps tree cells one threshold step within each clock group to narrow its spread; the checker after the ECO checks each marker that the detailed route did not have again in a 2 um box, since its tile edges give false markers, and routes again at any that stays (`make check-eco-markers-bad` is its bad case). Since 8c93cf6 the top's stages up to its detailed route read the abstract of the tile's first repair stage (`build/rs_tile/early`) and its repair stage the tile's final views, once the recipe has checked that both LEFs are the same file (a LEF from the tile's stitched placement stops it); since 9853893 the repair stage's hold sessions give a register data or scan input that still misses hold after their swaps and hold cells a hold buffer of its own beside the register (`CLUSTER_ECO_HOLD_INPUTS`); since 219babb the repair stage first routes again at the detailed route's last markers (`flow/cluster/eco_start.sh`, up to three rounds, a round that leaves no fewer markers not kept) and its setup swaps at SS alone may take the grant trunks' buffers to a faster threshold; since 89910f4 its tree session gives a leaf driver already at its registers' middle the next drive strength where a register is over 50 ps of clock slew at SS. None of these has been laid out to the end.
- Timing views: the tile's abstract and the top's hand-off Liberty add to each input's setup and hold arcs the derate that `write_timing_model` leaves out, measured per input and transition (`flow/common/model_checks.tcl`); `make check-model-checks` shows a small block's model timing its input as its netlist does, and its bad cases fail (both in `make ci`).
- Hand-off: `make views` writes GDS, LEF (the cluster's with its M9 straps as supply pins), Liberty at SS, TT and FF (a session each), netlists, SPEF and standalone SDC of both levels, and flat timing reads them; `make scan-chains` writes the 32 chains as DEF SCANCHAINS and a table; `make ir-maps` draws the IR maps of both modes; `make cluster-congestion-picture` draws the top's congestion by layer.
- Our own checks, each seen failing on its bad case: scan shift simulation through every chain, four-state reset run, layout figures (hold buffers, SLVT, utilization, skew within each clock group, insertion delay, clock slew), shift-mode IR, IR maps, scan chain definitions, views, floorplan targets; flat timing of the final levels in each mode and corner, with scan_en free in shift mode and a failure on any unclocked register or unconstrained endpoint. `make signoff` runs them after the command. On C46 with T13 (the flow at c1b4a23): floorplan, scan shift (RESULT PASS), scan chains, shift IR (0.932% and 0.957%) and the IR maps (2.23% in func at 1.25 x peak on both rails) pass; layout figures pass the hold-buffer (5.16%) and SLVT (3.21%) shares, the tile's skew and every clock-tree pin's slew, and miss on top_1's skew (35.6 ps); flat timing meets the grant loop (+4.2 ps at worst) and the issue path (+382.7 ps setup, +28.2 ps hold) and clocks all 22,826 registers with no unconstrained endpoint in every mode and corner; it meets hold (+1.7 ps at FF in func, +2.2 ps in shift) and shift setup at FF, and misses func setup at SS (-22.3 ps, dispatch lane 5 into tile 4) and shift setup at SS (-93.8 ps, the scan_en port into the tiles' clock-gate test enables).

## Open work

- Flat timing, shift mode (C46 with T13; C42: -92.7 ps), with scan_en free: setup -93.8 ps at SS from the scan_en port to the test enables of the tiles' clock gates on the next shift phase. The port's input delay is given against shift_clk_0, so its buffer tree (about 740 ps) has one core_clk cycle to the next phase's edge; the integration notes let the tester change scan_en only with the clocks held low, so the path is timed more tightly than the protocol uses it. Either a constraint with a written reason and a testbench assertion of that protocol, or a faster scan-enable tree, is still to be made. Sign-off holds scan_en high in its shift sessions and times no such path.
- Electrical: 31 slew pins at SS (C46) (0.378 ns worst), crossbar and counter inputs behind drivers already in SLVT, which the repair stage's threshold swaps cannot strengthen; its sizing session routes the changes among the frozen wires and left new markers in C36 and C37. Stronger drivers or split loads belong in the global route's repair, or in a repair stage that routes only the changed cells' own nets, as the hold cells of C42 now do (49 nets, no marker).
- Routing: 12 M5 spacing markers and 2 M3 shorts between top nets and the tiles at their pin strips (C39: 5 M6 shorts and 10 M5 spacing markers). Neither blocking the strips for the detailed route (7,088 M5 spacing markers, C36p) nor routing the marker nets again with their track blocked (28 markers) cleared them; the pin rows' access (pins at 0.24 um average pitch) needs another answer, for example the tile pins' order or spacing in a new tile run.
- Group skew: top_1 at 35.6 ps at SS (limit 30; C39: 34.6 ps), set by result bus 2's `clkbuf_3_7_0` leaf, whose driver the repair stage's tree session moved along its bus's branch net and whose path is in SLVT up to the bus's split; top_0, top_2 and top_3 meet (25.8, 28.2 and 19.2 ps). At FF top_1 reads 35.8 ps and top_2 30.3 ps (C42: 29.6 and 33.1 ps). C47 took that leaf's delay buffer out (top_1 27.4 ps) but held top_2's earliest register for its launch into tile 4 (top_2 36.8 ps); the flow now holds only launches under 20 ps of slack against the derated views and makes no hold miss in that pass, not yet laid out.
- Grant trunks: the grant stage holds the trunk nets, so a long-routed hop is repaired by nothing (C38: -33.3 ps in one hop; C46: +4.2 ps at worst).
- Flat func setup -22.3 ps at SS (C46; C42: -9.3 ps on result bus 4's valid into tile 4's gate enable) from dispatch lane 5's lane_select[4] register into tile 4's dispatch src2_value[12] register (the dispatch budget into the tiles, with the clock groups moved by the repair stage's swaps). The top's flow and `signoff` met that path by 20.4 ps against views without their derate; with the derated views the top's repair sees it. The views' checks are still written for an input edge of no transition time, which leaves a few ps (4.1 ps on the small test block behind a BUFx2) between them and flat timing.
- Run C48's `signoff` misses, the first top on the derated views with the current repair stage, each under its row in `signoff/pending`: setup -18.3 ps at SS (tile 7's `grant_tag[2]` into tile 0's `wake_tag[65]`, 2 endpoints), hold at FF -10.0 ps in func (the `result_value` inputs into the result stage, 10 endpoints) and -5.0 ps in shift (scan hops in the result stage, 5 endpoints), clock slew at TT 71.3 ps (2 pins of dispatch lane 4), 2 M6 shorts (lvs and routing) and 3 M3 spacing markers at the tiles' pin strips, and the record, which stays at C46's figures until a top is recorded. Each of these items now has a mend in the flow (the hold buffers at register inputs, the route at the detailed route's last markers, the grant trunks' faster thresholds, the stronger leaf drivers), none of them laid out on a routed top yet. Run C49 reached its detailed route (12 router markers, 7 shorts) but lost its build folder with the machine before its repair stage; the next top is to be read at these items, and its group skew, flat timing and own checks read against C39's and C46's.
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
- `make ci` is the test command. It runs `signoff` on the sources (lock, design, bench, coverage, mutants) at both levels, both levels through global placement and scan stitching with their constraint checks, early sign-off of both levels, the timing-model check test and its bad cases, and the floorplan target check, and prints a count of passed and failed steps.
- `.ci/run` installs what CI needs and calls `make ci`. `make ci` has passed from clean clones with an empty HOME at every commit that changed the flow since 0def1c9 (9 steps passed, 0 failed, 21.5 to 34 minutes), and at aaed0d4, d98ab2b, 5bb76af and e5041d1 (9 passed, 0 failed, 21 to 35 minutes; e5041d1 took 29 minutes and holds the one-corner hold sessions, the hold cells and the keyed pending rows, and ran beside the top's sign-off); the later commits change the pending rows, the records and this README. The commits after e5041d1 that change the flow (the top's repair stage, c2d1c8f to c1b4a23, and the bad case of its marker check) change only stages and targets that CI does not run; `make ci` passed from a clean clone with an empty HOME at ea4f841, which holds them (9 passed, 0 failed, about 30 minutes), and at ce3b672, which adds the derated views (the tile's abstract from its stitched placement, and the early `signoff` of the top on it) and the timing-model check test with its bad cases (11 passed, 0 failed, 32 minutes, beside the tile's rebuild). At 9853893, which holds the Makefile change of the early tile views (CI's abstract still comes from the tile's stitched placement and serves every stage), `make ci` passed from a clean clone with an empty HOME (11 passed, 0 failed, 38 minutes, beside the tile's slew stage). At 219babb, which adds the route at the detailed route's last markers and the grant trunks' swaps to the top's repair stage (a stage CI does not run), `make ci` passed from a clean clone with an empty HOME (11 passed, 0 failed, 49 minutes, at low priority beside the tile's detailed route); 89910f4 changes only that stage too.
