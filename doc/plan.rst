Design plan
===========

The Nowata-RS cluster is the integer scheduler of one core. It accepts up to six renamed operations a cycle from rename, holds them in eight identical scheduler tiles until both operands are present, and issues at most one operation a cycle from each tile to that tile's execution port. Operand values are captured in the scheduler. An operation therefore leaves with both values, or with a bypass flag for an operand that was woken by a grant before its value was seen. What is seen at the ports is given in the Interface specification. This document gives the structure, clocking, floorplan, power and budgets behind it.

We build the cluster in ASAP7 at 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, in two levels. The tile is hardened once and placed eight times, with no parameter override at its instances. The eight instances are written out by name rather than by a generate loop, so that netlist names stay plain.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned placed instances
     - Signal layers
   * - tile
     - ``rs_tile``
     - 8 (``u_tile_0`` to ``u_tile_7``)
     - 26,000 each
     - M1 to M6, with a third of M6 left to the top
   * - cluster
     - ``rs_cluster``
     - 1
     - 15,000 of its own, 223,000 in all
     - M1 to M7, with M8 and M9 for power

Pipeline
--------

Cycle c is the cycle in which an operation is valid on the dispatch port. An operation whose operands are both ready reaches its issue port four cycles later, which is the most that the architecture allows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - What happens
   * - c
     - dispatch port
     - Lane ``i`` carries an operation and its target tile. The lane register's input compares it with the registered results.
   * - c+1
     - lane register
     - The operation is held for one cycle and crosses the 6-to-8 crossbar to its tile's ``disp_`` pins, where the tile compares it again.
   * - c+2
     - tile dispatch register
     - The operation is written into a free entry at the end of the cycle.
   * - c+3
     - entry
     - With both operands ready, the entry requests, wins the age-ordered pick and is loaded into the issue register.
   * - c+4
     - issue register
     - The operation is on the issue port.

Dispatch is sustained at six operations a cycle. Issue reaches eight a cycle only while the tiles hold ready work, because every issued operation was dispatched first. With six dispatches refilling eight issues, full tiles drain by two entries a cycle, so eight a cycle lasts at most 8 × ``ENTRIES`` / 2 cycles, which is 52 cycles at 13 entries. The testbench therefore measures the issue rate over a release window. The tiles are filled with issue disabled and then released together.

Grant-to-wakeup loop
--------------------

The loop takes one cycle, so a chain of dependent single-cycle operations issues back to back, in one tile or across tiles.

- In cycle g a tile picks an entry and drives its destination tag on ``grant_tag`` with ``grant_valid``.
- The top carries all eight grants to the ``wake_`` pins of all eight tiles, through wires and repeaters only. A tile's own grant also goes round through the top, so every copy is timed the same way.
- Every source tag of every entry is compared with the eight grant tags and the six registered result tags, and the ready bits are registered at the end of cycle g.
- A dependent entry can be picked in cycle g+1.

Only a single-cycle operation with a destination broadcasts a grant. Opcode bit 7 marks a multi-cycle operation, whose dependents wake on its result bus, and bit 6 marks an operation with no destination. An operand that was ready at dispatch ignores every result and grant, so an immediate or an unused source is never overwritten, whatever its tag field holds. The loop's budget is split under Timing budgets below.

Wakeups for operations in flight
--------------------------------

A result or grant that no stage sees leaves its consumer waiting for ever. Every stage that an operation passes through therefore compares it with that cycle's broadcasts, under the rule and stage table in the Interface specification (Operand capture). The design reasons are these:

- Rename folds in every result that was on the result ports up to cycle c-2, which leaves rename one full cycle for the merge.
- The result-bus stage registers the result ports, so a result on the ports in cycle r reaches the lane registers and the tiles in cycle r+1.
- In cycle c the lane register's input compares the operation with the registered results, which are the ports' results of cycle c-1. Without this compare, a result one cycle ahead of dispatch would be missed. The lane registers and the result-bus stage both sit at the middle of the spine to keep this compare short.
- In cycle c+1 the tile compares the operation on its ``disp_`` pins, and in cycle c+2 the entry write compares it again. A result that matches in the cycle of the entry write wins over the dispatched value.
- From cycle c+3 on, the entry compares by itself.
- A grant in cycle c or earlier is not seen, because rename does not see grants. The operation then wakes on its producer's result, which always comes later. This costs latency but never correctness.
- In the cycle of the pick, the issue register takes a matching value from the registered results, so no value is lost between the entry and the issue port. An operand that is still ready only by a grant leaves with its bypass flag set and a zero value.

Units
-----

The top (``rs_cluster``) sits in the spine:

- ``rs_dispatch_router`` has six lane registers with the result compare on their inputs. Each holds an operation for exactly one cycle, with no buffering, ahead of a 6-to-8 crossbar at the middle of the spine. The router keeps a credit count per tile in step with rename. When two lanes name one tile it takes the lowest, it drops a lane without a credit, and it records both in ``ERROR``. It passes each tile's ``credit_return`` to ``disp_credit`` through one register.
- ``rs_result_stage`` registers the six result buses and drives them along the spine to all eight tiles through repeaters. The registers may be duplicated for each half of the spine if the fanout needs it.
- The grant network is wires and repeaters only, from every tile's ``grant_`` pins to every tile's ``wake_`` pins.
- ``rs_ahb_regs`` is the AHB-Lite slave in the fabric domain, at the west end of the spine. The ``ISSUE_DISABLE`` bits reach the tiles through two-flop synchronizers. The counters and ``ERROR`` are in the core domain and are read through a four-phase request and acknowledge handshake with held data. The slave inserts wait states while the handshake runs. A request stays high until its acknowledge is seen, whatever happens to the read that raised it. The held-data register and both synchronizers of the handshake's fabric side have no reset, so a reset of either domain alone cannot tear a read or leave a stale acknowledge.
- The core-reset flag is an ordinary two-flop ``fabric_clk`` synchronizer of ``core_rst_n`` with no reset, so fabric reset leaves it alone. While it is set, core-domain reads end at once with zero data and the read request is held low.
- ``rs_shift_clocks`` holds the shift clock generator and the 21 clock muxes, described under Clocks and modes.
- Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. The core reset reaches each tile's ``rst_n`` through one register stage placed near that tile. The AHB slave takes ``fabric_rst_n`` directly as HRESETn, with no release synchronizer, so it leaves reset on the same edge as the bus master.

The tile (``rs_tile``) contains these units:

- ``rs_dispatch_stage`` is the dispatch register with its compare.
- ``rs_entry`` has ``ENTRIES`` copies. Each holds a valid bit, the opcode and destination tag, and for each source its tag, ready bit, woken-by-grant bit and 64-bit value. Each operand slot takes one write a cycle from seven sources, which are the dispatch register and the six result buses. Each operand value register has its own clock gate (``rs_clock_gate``, around the ASAP7 ICG), enabled by its write.
- ``rs_select`` is an age matrix that picks the oldest ready entry, one a cycle, and none while ``issue_disable`` is high. The pick frees the entry in the same cycle.
- ``rs_issue_stage`` is the issue register with the result forward.
- The count of credits owed is loaded with ``ENTRIES`` by reset, rises with each pick and falls with each credit returned, and drives ``credit_return`` while it is not zero. A pick and a credit in one cycle are both counted, and rename never needs to know ``ENTRIES``. The ``occupancy`` output counts valid entries.

The tile's flops are split into two equal halves, one on ``clk_a`` and one on ``clk_b``. Both carry ``core_clk`` in functional mode and must be balanced to each other.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Cluster clocks
     - Tile clocks
   * - ``func``
     - 0, 0
     - ``core_clk`` at 1.25 ns and ``fabric_clk`` at 2.5 ns, asynchronous to each other
     - ``core_clk`` on both ``clk_a`` and ``clk_b``
   * - ``shift``
     - 1, 1
     - ``core_clk`` for the counter and phase gates only, and ``shift_clk_0`` to ``shift_clk_3`` at 5.0 ns, each high for 0.625 ns
     - one phase on ``clk_a`` and another on ``clk_b`` rising 2.5 ns later

Setup uncertainty is 30 ps and hold uncertainty 10 ps on ``core_clk`` and on every phase derived from it. Timing is checked at SS and FF in both modes, with 5% OCV.

The shift phases are made from ``core_clk`` as follows:

- A two-bit counter on ``core_clk`` is held at zero while ``test_mode`` is low and counts while it is high. Its flops are not scanned.
- Phase p is the output of an ICG on ``core_clk`` whose enable is high when ``test_mode`` is high and the count is p. Each phase is one 625 ps pulse of ``core_clk`` every 5 ns (200 MHz), and phase p rises p × 1.25 ns after phase 0.
- Every phase is low whenever ``core_clk`` is low or ``test_mode`` is low. The first rising edge of ``core_clk`` after ``test_mode`` rises is the first edge of phase 0.
- The test enable of the four phase ICGs is tied low. The operand clock gates take ``scan_en`` on their test enable so that their flops shift, but a phase gate driven that way would pulse on every ``core_clk`` cycle.

There are 21 clock muxes, each an instance of ``rs_clock_mux``. Each passes its functional clock while ``test_mode`` is low and its phase while it is high. ``test_mode`` changes only while ``core_clk`` and ``fabric_clk`` are held low, so each mux switches between two low inputs and cannot glitch.

.. list-table::
   :header-rows: 1

   * - Muxed clock
     - Muxes
     - Functional
     - Shift
   * - ``clk_a`` of tiles 0, 2, 4, 6
     - 4
     - ``core_clk``
     - ``shift_clk_0``
   * - ``clk_b`` of tiles 0, 2, 4, 6
     - 4
     - ``core_clk``
     - ``shift_clk_2``
   * - ``clk_a`` of tiles 1, 3, 5, 7
     - 4
     - ``core_clk``
     - ``shift_clk_1``
   * - ``clk_b`` of tiles 1, 3, 5, 7
     - 4
     - ``core_clk``
     - ``shift_clk_3``
   * - top core-domain groups 0 to 3
     - 4
     - ``core_clk``
     - ``shift_clk_0`` to ``shift_clk_3``
   * - top fabric-domain flops
     - 1
     - ``fabric_clk``
     - the phase of the smallest core-domain group

Shift is staggered because the package cannot supply every scan flop switching on one edge. No phase may clock more than 27% of the cluster's scan flops. Each tile has 2,450 scan flops, so each phase takes four tile halves of 1,225, which is 4,900 flops. The top has about 2,000 scan flops, of which the lane registers hold 6 × 169 = 1,014 and the result-bus stage 444. Its four core-domain groups are equal and the fabric-domain flops join the smallest, so each phase takes about 500 of them. Each phase then clocks about 5,400 of 21,600 flops, which is 25%. The limit of 27% is 5,830 flops, so the phases can differ from an even share by about 430 flops before the limit is reached.

Hold in shift mode is timed between each tile chain and its head segment in the top, which share a phase but not a clock tree. In functional mode, skew between ``clk_a`` and ``clk_b`` and between tiles adds directly to the grant loop. The top's tree therefore launches each tile's clock pins earlier by the tile's own insertion delay, and it must balance sixteen tile clock pins and the top's flops through the muxes.

Scan chains
-----------

- Each tile has four chains of equal length, two on ``clk_a`` and two on ``clk_b``. At 2,605 flops (13 entries, run T4) that is about 651 flops a chain.
- The cluster has 32 chains. Chain 4t+k is a head segment of top flops on the same phase, followed by chain k of tile t.
- The top's flops are dealt out over the 32 head segments, about 62 each. Every chain is then about 675 flops long and within a few flops of the others, well inside the limit of 10%.
- No chain changes phase, so no lockup latch is needed.
- The shift counter's flops are not scanned, and no chain ends on the first flop of a synchronizer.
- Chains are inserted in the layout flow. Until then the RTL ties ``scan_out`` low.

Floorplan
---------

::

                    north edge: dispatch in, credits out, core_clk
      +---------+ +---------+ +---------+ +---------+
      | tile 0  | | tile 1  | | tile 2  | | tile 3  |   MX, pins face south
      +---------+ +---------+ +---------+ +---------+
    w   spine: AHB slave at the west end, lane registers, crossbar,
    e   result-bus stage and clock muxes in the middle, grant repeaters
    s +---------+ +---------+ +---------+ +---------+
    t | tile 4  | | tile 5  | | tile 6  | | tile 7  |   R0, pins face north
      +---------+ +---------+ +---------+ +---------+
                    south edge: result buses in, issue out

The tile outline follows from its cell area and the cluster's shape:

- The 2,450 scan flops at 0.36 um\ :sup:`2` each (``SDFHx1``, 1.35 x 0.27 um) take 882 um\ :sup:`2`.
- About 21,000 other cells at about 0.1 um\ :sup:`2` each take about 2,120 um\ :sup:`2`.
- The tile's cells therefore take about 3,000 um\ :sup:`2`. The tile is wire-bound, so we start at 52% utilization, which gives about 5,770 um\ :sup:`2`.
- Four tiles and three 10 um channels across, and two tile rows and a 40 um spine down, give a cluster of (4w + 30) by (2h + 40). Setting that ratio to 2.7 with w × h = 5,770 gives h of about 58.5 um and w of about 98 um.

The tile is therefore about 98 x 58.5 um (5,733 um\ :sup:`2`), with its long edge east to west. All 885 tile pins sit on the long edge facing the spine, on M3 and M5. That edge holds about 2,720 M3 tracks (36 nm pitch) and 2,040 M5 tracks (48 nm pitch), so the pins use under a fifth of them. The outline is set from the first synthesis and fixed at RTL freeze.

The cluster is 4 × 98 + 3 × 10 = 422 um wide and 2 × 58.5 + 40 = 157 um tall, which is 2.7:1.

The spine's width is set by the wires that run east to west, not by its cells. At the middle cut, heading to one half, it carries these wires:

.. list-table::
   :header-rows: 1

   * - Wires
     - Count
   * - Dispatch to four tiles, 4 × 166
     - 664
   * - Result buses
     - 444
   * - Grants of all eight tiles, 8 × 10
     - 80
   * - ``issue_disable``, ``credit_return``, ``occupancy`` and ``rst_n`` of four tiles
     - 32
   * - Scan chain ends of four tiles
     - 32
   * - Total
     - about 1,250

In 40 um the spine has about 830 M4 tracks (48 nm) and 625 M6 tracks (64 nm), about 1,460 in all, and M2 is left to the spine's own cells. The third of M6 that each tile row leaves to the top adds about 58.5 um / 64 nm / 3 = 305 tracks a row. The cut then uses about 1,250 of 2,070 tracks, or 60%, which leaves room for repeater access. The top's 15,000 instances take about 2,000 um\ :sup:`2` at the tile's cell sizes, which is about 12% of the spine's 16,900 um\ :sup:`2`.

Each tile leaves one third of its M6 tracks to the top, in bands spread evenly over its height. The bands carry no tile signal and no tile power strap, and the tile's abstract leaves them open. The tile also keeps M4 and M6 free over the 0.25 um strip that holds its pins, and its abstract leaves that strip open on both layers, because the top's router reaches a block's pin only by a via from the layer above the pin (run records, tile routing). Without them the spine alone would carry the middle cut at about 86% of its M4 and M6 tracks. With them, the trunks to the far tiles can run over the near tiles. The tile keeps two thirds of M6, about 610 tracks, for the seven-source operand writes. These are the tile's main routing load, so its bit columns follow the result buses from the pin edge down through the entries.

The top's M7 crosses the tile rows north to south. Dispatch (about 1,000 wires) runs over the north row, and issue (1,328) and the result buses (444) run over the south row. Each row is about 6,590 M7 tracks wide and the tiles use no M7. Repeaters are placed in the spine, never over a tile. The channels hold no cells, since a cell there routes sideways over the tiles' pin rows (run C16).

Rows in the 10 um channels are shorter than 14 um, and the stock script gives them no taps. Our own script places taps there, or keeps the channels free of cells.

The cluster's pins follow the data flow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - north
     - ``core_clk`` and ``core_rst_n`` in the middle, dispatch in over the two middle tile columns (bit k of both source values of all six lanes in one group, bits 0 to 31 west of the middle and 32 to 63 east, the other fields in the middle), ``disp_credit`` out
     - 1,024
     - M7
   * - south
     - each result value bit under its dispatch group, result tags and valids in the middle, each issue port under its tile's column
     - 1,772
     - M7
   * - west
     - AHB-Lite with ``fabric_clk`` and ``fabric_rst_n``, test
     - 154
     - M6, at the spine's west end

Power
-----

- The tile grid has M1 and M2 rails, M5 straps, and M6 straps that are the tile's power pins, kept outside the reserved bands.
- The top grid has M7 straps landing on the tiles' M6 straps and on the spine's own grid, and M8 and M9 meshes above them.
- A bump array at 50 um pitch, alternating VDD and VSS, covers the whole cluster. Its 66,250 um\ :sup:`2` hold about 27 sites, so each rail's bump serves about 5,000 um\ :sup:`2`, a little less than one tile.
- The sign-off analysis is fed at the bumps, each over its pad footprint by several source points on the M9 straps under it, rather than at every strap.
- The M6 to M7 and M8 to M9 connections need explicit via cut pitches, and M8 and M9 need their resistance set for the flow's own analysis.

The target is a static drop of 3% per rail at 1.25 times the peak functional power. Static drop is the grid's resistance times the current, and at a fixed supply the current is proportional to the power, so the drop scales linearly with power. 3% at 1.25 times the peak is therefore 3 / 1.25 = 2.4% at the peak workload's own power, which is the power that we analyse. The tile's drop and the top's drop add along the path from bump to cell, so the 2.4% is divided between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak power
     - At 1.25 times peak
     - Reason
   * - tile
     - 0.5%
     - 0.625%
     - The tile is fed from its M6 pins all over its area, so its currents run only a few microns on the lower layers.
   * - top
     - 1.9%
     - 2.375%
     - The top carries every tile's current from bumps 50 um apart down through M9, M8 and M7 to the tile pins.
   * - sum
     - 2.4%
     - 3.0%
     -

The top's drop is first estimated on the first placed grid with an estimated power. In shift mode the limit is 3% per rail at 200 MHz with random scan data and no 1.25 factor. It is measured by our own script from a scan shift simulation of the final netlists, over the tile and top grids together.

Timing budgets
--------------

Budgets are nominal delays in ``func`` mode at SS. Sign-off adds a 5% late and early derate on cells and nets, so a leg with budget B takes 1.05 B. Launch and capture clocks that part at different clock muxes also lose 10% of the insertion delay below the point where they part (5% late on one side and 5% early on the other).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derated
   * - Grant loop in the tile, ready flop to pick to tag mux to ``grant_tag`` pin
     - 0.41 ns
     - 0.431 ns
   * - Grant loop in the top, any ``grant_tag`` pin to every ``wake_tag`` pin
     - 0.21 ns
     - 0.221 ns
   * - Grant loop in the tile, ``wake_tag`` pin to compare to ready flop with setup
     - 0.48 ns
     - 0.504 ns
   * - Lane register to crossbar to tile ``disp_`` pin
     - 0.55 ns
     - 0.578 ns
   * - Result register to the far tile's ``result_`` pins
     - 0.50 ns
     - 0.525 ns
   * - Tile issue register to its pin
     - 0.20 ns
     - 0.210 ns
   * - Tile issue pin to cluster issue port
     - 0.38 ns
     - 0.399 ns

The grant loop sums to 0.41 + 0.21 + 0.48 = 1.10 ns, which is 1.155 ns derated. The period less 30 ps of setup uncertainty leaves 1.22 ns, so the margin is 1.22 - 1.155 = 65 ps. Of that, about 30 ps is clock-path derate (10% of about 300 ps of tree below the point where two tiles' clocks part) and about 30 ps is skew between tiles, which leaves about 5 ps.

The issue path sums to 0.20 + 0.38 = 0.58 ns, which is 0.609 ns derated. The 560 ps output delay and 30 ps of uncertainty leave 1.25 - 0.56 - 0.03 = 0.66 ns, so the margin is about 50 ps for launch-clock derate and skew.

The cluster's input budgets leave 1.25 - 0.50 - 0.03 = 0.72 ns from the dispatch pins through the lane register's compare, and 1.25 - 0.68 - 0.03 = 0.54 ns from the result pins on the south edge to the result registers in the middle of the spine.

The tile's port budgets follow this table and are revised from flat timing. They are not among the locked limits. The first split was 0.38, 0.28 and 0.44 ns. After the tile's clock tree and global route (run T6) the tile missed its own legs by 63 ps at ``grant_tag`` and 68 ps at the ready flops, while flat timing of the placed levels with the grant trunks (run C4) left 122 ps on the whole loop. We moved 50 ps of the top's leg to the tile (20 ps to the grant leg, 30 ps to the wake leg). The total and its margin are unchanged, and the top's trunks, which are in LVT, have about 25 ps in hand from SLVT (runs/cluster_grant_loop.rst).

We later moved another 20 ps of the top's leg to the tile, 10 ps to each leg. The tile's own timing of each of its legs takes the full 30 ps of setup uncertainty, while the loop through both levels takes it once. The routed tile T11 missed its legs by 40.0 and 36.5 ps, while the loop through the top on C23's global route, with the tile's extracted views, kept +42.0 ps (runs/cluster_route.rst). The grant loop is the first path that we check after placement, in flat timing across both levels, because each tile can pass alone while the loop fails.

The 30 ps of skew between tiles first stood in our layout check as the limit on each tile's own skew (its latest flop against its earliest, at SS). The routed tiles T11 to T13 read 35.4 to 38.4 ps. Flat timing of the grant loop counts what that skew costs: it times the loop through the tiles' own netlists and extraction and the top's, with both levels' clock trees and 5% derate. On run C35 with tile T13, whose own skew is 38.4 ps, the loop keeps +17.3 ps in every one of the 64 tile pairs (runs/cluster_route.rst), so the tile could take about 55 ps of skew before the loop fails. The layout check now holds the tile's own skew to 45 ps, which keeps 10 ps of that slack; the loop in flat timing stays the check that binds, and the top's clock groups keep 30 ps.

Tile size
---------

``ENTRIES`` sets the tile's size, and any value from 8 to 16 is acceptable. We chose it from the first placed counts as the value that brings the tile nearest to 26,000 placed instances, counting the clock tree and hold buffers that routing adds, and set the tile outline from that value's placed area. Runs T3 and T4 are recorded in the runs folder (``tile_entries.rst``).

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - Synthesized cells
     - Placed instances
     - Placed cell area (um\ :sup:`2`)
     - Run
   * - 12
     - 24,715
     - 24,251
     - 3,503.7
     - T3
   * - 13
     - not kept
     - 25,001
     - 3,680.8
     - T4

One entry adds about 750 instances. With the clock tree and hold buffers (about 1,000 to 1,500 instances) 13 entries come to about 26,000 to 26,500, and 14 to about 27,000. ``ENTRIES`` is 13. The tile outline from run T4 is 107.568 x 65.610 um, larger than the plan's 98 x 58.5 um, because the cell area is 3,681 um\ :sup:`2` against the 3,000 um\ :sup:`2` estimate. The cluster die is then 460.080 x 171.180 um (2.69:1, run C2).
