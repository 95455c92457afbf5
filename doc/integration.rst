Integration notes
=================

The cluster is delivered as one hard block, ``rs_cluster``, with the scheduler tile hardened inside it and placed eight times. It sits between rename on its north edge and the execution units on its south edge, with the AHB-Lite fabric and the tester on its west edge. The ports and their cycle behaviour are given in the Interface specification, and the floorplan, clocking and budgets in the Design plan. These notes give what the chip team needs to place and connect the block.

Views
-----

``make views`` builds the hand-off views of both levels from their final databases into ``build/views/rs_tile`` and ``build/views/rs_cluster``, and fails on a view that is missing or empty. Which of them have been built so far, and from which run, is stated in the README.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of each level, the cluster with the tile's layout included
   * - LEF
     - The tile's abstract, exactly as the top was routed on it, and the cluster's abstract with its pins, outline and blockages
   * - Liberty
     - Timing model of each level's ports at SS, TT and FF, each corner written in a session of its own, without a driver on the clock ports. The delay arcs carry no derate, since the level above derates them as its own cells; the setup and hold arcs carry the 5% derate of the level's own paths and clock tree, measured per input and transition, since no level above derates a check. The checks are written for an input edge of no transition time.
   * - Netlist
     - Verilog netlists of the cluster top and the tile
   * - SPEF
     - Extracted parasitics of the cluster top and the tile at SS, TT and FF (the kit has one set of extraction rules, so the three are the same)
   * - SDC
     - Constraints for each mode, ``func`` and ``shift``, written out by the timer with every helper evaluated, so that they source no other file

Flat timing of the cluster (``make cluster-flat-final``) reads its netlists, SPEF and SDC from these views, so the views handed off are the ones that were timed. The cluster's LEF blocks every layer over the block, M9 only between its supply straps, and gives the M9 straps as the VDD and VSS pins, where the bumps below land.

The hand-off also carries the scan chain definitions (Scan chain files below), the IR maps for both modes and the register map, which is the AHB-Lite register table in the Interface specification.

Placement and pins
------------------

The block's outline is 460.080 x 171.180 um (fixed at the RTL freeze, Interface specification). Rename must be placed on its north edge and the execution units on its south edge, and the AHB-Lite fabric and the tester come in on its west edge. The pins of the final layout (C32; C27 before it had the same pins) are placed as the Design plan (Floorplan) gives them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - north
     - ``core_clk``, ``core_rst_n``, dispatch in, ``disp_credit``
     - 1,024
     - M7
   * - south
     - result buses in, issue out
     - 1,772
     - M7
   * - west
     - ``fabric_clk``, ``fabric_rst_n``, AHB-Lite, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 154
     - M6

- ``core_clk`` and ``core_rst_n`` are in the middle of the north edge. The dispatch lanes enter over its two middle tile columns, about 225 um wide. Bit k of both source values, for all six lanes, forms one group of pins, with bits 0 to 31 west of the middle, bits 32 to 63 east of it, and the other fields in the middle.
- Each issue port leaves the south edge under its own tile's column. Each result value bit enters the south edge under the dispatch group of the same bit, and the result tags and valids enter in the middle.
- The block uses every layer from M1 to M9. Signals use M1 to M7, and a third of the M6 tracks over each tile is used by the cluster top for its own trunks, so no layer over the block is free for chip routing.

Supply and bumps
----------------

The block has one supply, VDD and VSS. M8 and M9 carry its power meshes, which feed the M7 straps over the tiles and the spine, and the tiles take their supply on their own M6 straps.

The chip's bump array must cover the whole block at 50 um pitch, with VDD and VSS alternating in both directions, because the IR analysis of both modes is fed from those bumps. Over the block's outline this is 27 bumps in 9 columns and 3 rows, centred on the die, 14 VDD and 13 VSS, with the corner bumps on VDD. Each bump feeds the analysis at three points along each M9 strap of its net under its 16 um pad (``flow/cluster/bump_sources.toml``, written by ``scripts/cluster_bumps.tcl`` from the grid). The IR budget runs from these bumps to the cells, 0.5% in the tile and 1.9% in the top at the workload's power, which makes the specification's 3% at 1.25 times that power. Any drop above the bumps is outside it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``core_clk``
     - 800 MHz core clock, also the source of the four shift phases in test mode
   * - ``fabric_clk``
     - 400 MHz AHB clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - Active low, released synchronously to ``core_clk``
   * - ``fabric_rst_n``
     - The bus's HRESETn, released synchronously to ``fabric_clk``

``core_clk`` and ``fabric_clk`` are asynchronous to each other, and the block needs no phase or frequency relation between them. The four shift phases are made inside the block from ``core_clk``. ``fabric_clk`` is not used in shift mode.

Every register in the block resets synchronously, so the clocks must run during reset. The minimum length of each reset and the effect of each reset alone are given in the Interface specification (Resets). The core edges of the core reset clear the reset pipeline to the tiles, the core side of the register read handshake and the synchronizers, and its fabric edges let the core-reset flag drop the read request before the core side leaves reset.

The two resets need no order. Either can be asserted alone or with the other, and released before or after it. The AHB slave takes a transfer in the first fabric cycle after ``fabric_rst_n`` rises, and reads of the core-domain registers return zero until the core-reset flag clears after the core reset ends (Interface specification, AHB-Lite registers). Rename must be out of reset by edge E2 after the core reset ends (Rename's obligations below).

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. On the final top (C32) the mean arrival of ``core_clk`` at the registers is 537.0 ps after the port at SS (sign-off clocks check; C27: 575.6 ps), so the chip's tree must deliver ``core_clk`` to the block that much earlier than to rename's and execution's registers for these budgets to hold.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Clock
     - Budget
   * - Dispatch in
     - ``disp_valid``, ``disp_tile``, ``disp_opcode``, ``disp_dst_tag``, ``disp_src1_*``, ``disp_src2_*``
     - north
     - ``core_clk``
     - 500 ps input delay
   * - Credits out
     - ``disp_credit``
     - north
     - ``core_clk``
     - 500 ps output delay, from a register
   * - Result buses in
     - ``result_valid``, ``result_tag``, ``result_value``
     - south, middle two columns
     - ``core_clk``
     - 680 ps input delay
   * - Issue out
     - ``issue_*``
     - south, under each tile
     - ``core_clk``
     - 560 ps output delay
   * - AHB-Lite
     - ``ahb_*``
     - west
     - ``fabric_clk``
     - 1.25 ns input and output delay
   * - Core reset
     - ``core_rst_n``
     - north, middle
     - ``core_clk``
     - 500 ps input delay
   * - Fabric reset
     - ``fabric_rst_n``
     - west
     - ``fabric_clk``
     - 1.25 ns input delay, as the AHB-Lite inputs
   * - Scan data
     - ``scan_in``, ``scan_out``
     - west
     - the phase of their chain in ``shift``, ``core_clk`` in ``func``
     - 1.25 ns (a quarter of the shift period) in ``shift``, 250 ps in ``func``
   * - Scan enable
     - ``scan_en``
     - west
     - ``shift_clk_0`` in ``shift``, ``core_clk`` in ``func``
     - 250 ps input delay, changed only with the clocks held low
   * - Test mode
     - ``test_mode``
     - west
     - none
     - constant in each mode, changed only with the clocks held low

In ``shift`` mode the functional ports are held by the tester and are timed against phase 0 with 250 ps, so that every path through them has a bound.

Rename's obligations
--------------------

Rename must meet these rules, which are given in full in the Interface specification (Dispatch and credits, and Operand capture):

- Rename keeps one credit count per tile, starting from zero, and sends an operation to a tile only with a credit for it and at most one operation to a tile in a cycle.
- Rename must be out of reset and counting credits by edge E2 after the core reset ends, because the reset credits start there.
- Rename must fold into each operation every result that was on the result ports in cycle c-2 or earlier, where c is the dispatch cycle.
- Rename sets the ready bit of every unused source and of every immediate.
- Opcode bit 7 marks a multi-cycle operation and bit 6 an operation with no destination.

Rename sits next to the north edge, and its budgets at the block's ports are given under Port budgets.

Execution's obligations
-----------------------

The execution stack must meet these rules, which are given in full in the Interface specification (Execution's obligations):

- A produced value is on the result ports at most once, no two buses carry one tag in the same cycle, and an operation with no destination produces no result.
- The value of a single-cycle operation on the issue port in cycle k is available by bypass from cycle k+1.
- An operand that arrives with its bypass flag set is supplied by its source tag. Execution must keep each value for this from the cycle after its producer was on the issue port up to and including the cycle after the value was on a result port. The cluster never issues a bypassed operand outside that window.

Results that wait in a queue before they reach the result ports must stay available by bypass while they wait.

Clock-domain crossings
----------------------

Every crossing inside the block is between ``core_clk`` and ``fabric_clk`` in the AHB-Lite register block, and each ends in a two-flop synchronizer or in a register that loads only on a synchronized request.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``ISSUE_DISABLE`` bits
     - fabric to core
     - Two-flop synchronizer beside each tile
   * - ``core_rst_n``
     - port to fabric
     - Two-flop synchronizer with no reset, the core-reset flag
   * - Read request
     - fabric to core
     - Two-flop synchronizer, raised only while the synchronized acknowledge is low and held until the acknowledge is seen
   * - Read acknowledge
     - core to fabric
     - Two-flop synchronizer with no reset
   * - Read address
     - fabric to core
     - Loaded only as the request rises, held until the acknowledge has fallen
   * - Read data
     - core to fabric
     - Held register, loaded only on a new request and read on the synchronized acknowledge

The sign-off crossings check passes these at both levels (8 of 8 items in C27's run, 2 of 2 in T10's, and again in T11's). The chip must release ``core_rst_n`` synchronously to ``core_clk`` and ``fabric_rst_n`` synchronously to ``fabric_clk``, and drive every other port from the clock of its group in the port table.

Power by mode
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Figure
     - Value
     - Run
   * - ``func``
     - Power of the cluster on the workload run's release window (686.25 to 711.25 ns), with each tile counted at its own run's power
     - 87.4 mW (C27 with T11: 85.5 mW)
     - C32, sign-off
   * - ``func``
     - Power of one tile on the same window
     - 7.32 mW
     - T12, sign-off
   * - ``func``
     - Static IR drop at that power
     - passes the sign-off ir check in the tile (0.5%); the top misses its 1.9% (2.20% on VDD, 2.28% on VSS), where C27's grid passed
     - T12, C32
   * - ``shift``
     - Static IR drop at 200 MHz with random scan data, tile and top drops added
     - 0.938% on VDD and 0.949% on VSS (tile 0.094% and 0.093%)
     - T11 and C27 final databases, our own check, parasitics from placement
   * - ``shift``
     - Power
     - not recorded
     -

The records keep only the verdict of the sign-off ir check in ``func``, not its drop. The shift-mode check (``make check-ir-shift``) writes its power report and the voltage at every node of the grid (``VDD.voltage.csv`` and ``VSS.voltage.csv``, the IR maps) under ``build/``, and only its drops were recorded. The IR maps of both modes are therefore made again by those runs on the final layouts and are not kept in the repository.

Scan protocol
-------------

The tester changes ``test_mode`` and ``scan_en`` only while ``core_clk`` and ``fabric_clk`` are both held low. The block has 21 clock muxes that switch from the functional clocks to the shift phases with ``test_mode``. Each shift phase is a gated pulse of ``core_clk`` and is low whenever ``core_clk`` is low. With both clocks held low, every mux therefore switches between two low inputs, and no flop sees a short pulse or an extra edge. A change of ``test_mode`` while a clock is high can give some flops a short pulse, and the chains then fall out of step.

The phase counter is held at zero by ``core_clk`` edges while ``test_mode`` is low, so ``core_clk`` must run for at least one cycle with ``test_mode`` low before test mode is entered. A test then runs as follows. The order of ``test_mode`` and ``scan_en`` inside steps 2 and 5 is the one that the scan shift simulation uses (``make check-scan-cluster``).

1. Run ``core_clk`` for at least one cycle with ``test_mode`` low, then hold ``core_clk`` and ``fabric_clk`` low.
2. Raise ``test_mode``, then ``scan_en``.
3. Run ``core_clk`` at 800 MHz. Its first rising edge is the first edge of phase 0, and phase p rises p ``core_clk`` cycles later. Every chain therefore shifts once in each four ``core_clk`` cycles, at 200 MHz, on the phase of that chain (Scan chain files). ``fabric_clk`` may stay low.
4. After the last shift, hold ``core_clk`` low.
5. Lower ``scan_en``, then ``test_mode``.
6. Run ``core_clk`` and ``fabric_clk`` for the capture cycles. Every scan flop then takes its functional input on its own clock, as in functional operation.

Data shifted into ``scan_in[c]`` leaves ``scan_out[c]`` after as many shifts as chain c has flops. The tester presents each chain's next bit after that chain's phase edge and reads the chain's output before its next phase edge. In shift mode each ``scan_in`` and ``scan_out`` port is timed on the phase of its chain, with a quarter of the 5 ns shift period for the tester (Port budgets).

Scan chain files
----------------

The chain definitions are made from the final netlists of both levels, since the top's head segments are stitched in its layout flow and the routed netlists carry hold and repair buffers on the scan paths. ``make scan-chains`` runs ``scripts/scan_chains.py`` on ``build/rs_cluster/final.v`` and ``build/rs_tile/final.v`` (or the files named by ``CHAINS_CLUSTER_NETLIST`` and ``CHAINS_TILE_NETLIST``) and writes these files to ``build/scan_chains/final/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rs_cluster.scandef``
     - DEF ``SCANCHAINS`` of the 32 cluster chains. Chain c runs from ``START PIN scan_in[c]`` through its top flops in shift order (``IN SI``, ``OUT QN``), then through its tile instance with the tile chain's pins and length (``BITS``), to ``STOP PIN scan_out[c]``. The chains of one phase form one partition, ``phase_0`` to ``phase_3``.
   * - ``rs_tile.scandef``
     - DEF ``SCANCHAINS`` of the tile's four chains, in partitions ``clk_a`` and ``clk_b``
   * - ``rs_cluster_chains.txt``
     - A table with a header line and one row a chain: ports, phase, length in flops, top flops, tile instance, tile chain, tile clock pin, tile chain length, and whether the chain inverts
   * - ``rs_tile_chains.txt``
     - The same table for the tile's chains
   * - ``report.txt``
     - Lengths, flops on each phase and their shares, and the phase of each tile clock pin

The script walks every chain back from ``scan_out`` to ``scan_in`` through buffers, delay cells and inverters, and through the tile's chains in the tile netlist. It takes each flop's phase from its clock mux and the phase gate on ``core_clk`` behind it. Every scan flop shifts through its inverting output, so a chain inverts when its flops and inverters add up to an odd number. The target fails on a broken chain, a file not written, a flop on no chain or on two, a chain on two phases, a head segment that ends on a synchronizer's first stage, a phase with more than the specification's 27% of the scan flops, or chains more than 10% apart. ``make scan-chains-bad`` shows it failing on each of these faults in small netlists (``tests/cases/scan_chains_bad/``). We read both DEF files back once with OpenROAD's DEF reader on C27's and T11's layouts, and every chain was found with its length.

Chain ``4t+k`` is a head segment of top flops followed by chain k of tile t. Chains 0 and 1 of a tile shift on its ``clk_a`` and chains 2 and 3 on its ``clk_b``, which are phases 0 and 2 in tiles 0, 2, 4 and 6 and phases 1 and 3 in tiles 1, 3, 5 and 7. On the final netlists of C27 and T11 the script gives these figures, the same as the checks recorded for run C27 (runs/cluster_route.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain files
     - Earlier records
   * - Scan flops
     - 22,818 (1,978 in the top, 2,605 in each tile)
     - 22,818 (scan shift simulation)
   * - Cluster chain lengths
     - 712 to 714 flops (0.3% apart)
     - 712 to 714 (scan shift simulation)
   * - Head segments
     - 61 to 63 flops
     - 61 to 63 (floorplan check)
   * - Tile chain lengths (T11)
     - 651, 651, 652 and 651
     - 651, 651, 652 and 651 (scan shift simulation)
   * - Flops on phases 0 to 3
     - 5,702, 5,702, 5,706 and 5,708, each 25.0%
     - 25.0% each (scan shift simulation)

A second run of the scan shift simulation on the same netlists (718 s) gave the same length, head length and phase for each of the 32 chains. The netlists of record will change, so the files are made again from the final build and are not kept in the repository.

Not signed off
--------------

The tile is signed off: its run T13 reads SIGNOFF PASS with 27 checks. The top is not. The top that the committed flow builds (run C48, a clean-checkout build of a7d4ce6 made on two other machines, the first on the tile views with their derate) fails these ``signoff`` items besides those of C46 below, each under its own row in ``signoff/pending``; none is mended, and only these items of C48 are known:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Figure (C48)
     - Cause, as far as known
   * - top, slack
     - setup -18.3 ps at SS (2 endpoints, tile 7's ``grant_tag[2]`` into tile 0's ``wake_tag[65]``); hold at FF -10.0 ps in ``func`` (10 endpoints, the ``result_value`` inputs into the result stage) and -5.0 ps in ``shift`` (5 scan hops in the result stage)
     - The wake_tag setup arcs of the views now carry the tile's derate (20.2 to 24.1 ps); the repair stage left these endpoints. The paths have not been read.
   * - top, routing and lvs
     - 2 M6 shorts between top nets (lvs finds both) and 3 M3 spacing markers, at the tiles' pin strips
     - Markers of C48's route (its detailed route's or its repair stage's); not read.
   * - top, clocks
     - clock slew at TT 71.3 ps, 2 of 1,986 register clock pins over 60 ps (dispatch lane 4)
     - Not read.
   * - top, record
     - setup slack -0.018 ns and 7,683 excepted endpoints against C46's recorded +0.016 ns and 7,687
     - The record is renewed when a top is signed off with ``--record``.

The older top run C46 (on T13's views before their derate) passes 26 checks in ``signoff`` and clock slew with them (the run failed only on its pending row for clock slew, under which nothing failed, and which is now removed), and these misses stand in ``signoff/pending``, each failing item under its own row, with their causes:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Figure
     - Cause
   * - top, electrical
     - 31 pins over the 0.32 ns slew limit at SS (0.378 ns worst), no capacitance pin (C46)
     - Drivers already in SLVT with long or heavily loaded nets, which the repair stage's threshold swaps cannot strengthen. The tiles' input pins, which carry no slew limit in their Liberty, have the kit's 320 ps in the flow; no check of ``signoff`` counts them.
   * - top, routing
     - 12 M5 spacing markers and 2 M3 shorts between top nets and the tiles at their pin strips; lvs finds no short (C46, C41's detailed route)
     - The router's last markers where the top's wires reach the tiles' pins.
   * - both, flat timing
     - grant loop +4.2 ps at worst (meets); setup -22.3 ps at SS in ``func`` from dispatch lane 5 into tile 4's dispatch value register and -93.8 ps at SS in ``shift`` from ``scan_en`` into the tiles' clock-gate test enables; hold meets (+1.7 ps at FF) (C46 with T13)
     - The dispatch budget into the tiles; in shift, ``scan_en``'s input delay is given against ``shift_clk_0`` and its tree has one ``core_clk`` cycle to the next phase, although the tester changes it only with the clocks held low (Scan protocol).
   * - top, clock skew
     - 25.8, 35.6, 28.2 and 19.2 ps within top_0 to top_3 at SS (C46); limit 30 ps; the top's hold buffers are 5.16% of its cell area (limit 8%)
     - Our layout-figure check; top_1's spread is set by one result-bus leaf. The tile's skew, 38.4 ps at SS (T13), meets the plan's 45 ps.

Slack passed at the top from run C42 to C46 (C46: setup +16.2 ps, hold +2.1 ps in every mode and corner), lvs from C41 and clock slew (56.1 ps at TT at worst) in C46; C48 fails all three, as above. The top's ``drc`` and ``macros`` checks pass since run C32, and its ``ir`` and ``levels`` since C33.
