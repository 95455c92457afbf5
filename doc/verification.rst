Verification
============

The cluster is verified by one self-checking testbench (``tb/rs_cluster_tb.sv``), written from the Interface specification, around a cycle model of the whole cluster (``model/rs_model_pkg.sv``). The bench drives the cluster with models of rename (per-tile credits, six lanes, dependent chains, immediates), the execution stack (single-cycle and multi-cycle latencies, six result buses with a queue, bypass by source tag) and an AHB-Lite master on a fabric clock of 2.506 ns, so that the two clocks sweep through every phase. Every output is compared in every cycle: the issue ports including their held fields, ``disp_credit``, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``. Where the specification gives a window instead of a cycle (the issue disable synchronizer, the core-reset flag, the cycle that a counter read samples, reset entry), the bench checks the window.

The execution model drops each value after the cycle that follows its result-bus cycle, so an operand issued with its bypass flag outside execution's window fails the run.

The tile is tested where it stands, as ``u_tile_0`` and its seven copies, by the same bench.

Runs
----

The figures below come from ``signoff run --only design,bench`` at commit 2ed4f99.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Result
   * - ``workload``
     - Six dispatches a cycle over 400 cycles, then tiles filled with issue disabled and released together for a 20-cycle window of dependent single-cycle chains, with random values on all six result buses (R5)
     - pass, dispatch rate 6.000, issue rate 8.000
   * - ``random`` (two seeds)
     - Random dependence traffic with multi-cycle operations, immediates and full tiles
     - pass
   * - ``resets`` (two seeds)
     - Core and fabric resets at the minimum lengths, alone and together, in mid-traffic, with an access in the first cycle after each
     - pass
   * - ``credits``
     - Dispatch from the first credit after reset with dependent chains, credit counts against 13 a tile, dispatch without credit, two lanes to one tile, and a test-mode interval (R3)
     - pass
   * - ``wakeup``
     - Consumers dispatched in each cycle from c-3 to c+3 around the producer's result and grant, ready operands whose tags match a live result, no-destination operations, a result and a grant for one tag at the entry write (R4, S1)
     - pass
   * - ``late_pick``
     - Consumers woken by grant and held back by older entries until their producer's result is queued (S3)
     - pass
   * - ``handshake``
     - Each reset alone in each cycle of a counter read; both resets at their minimum lengths with the core reset falling 0 to 2 fabric cycles into the fabric reset, and counter reads back to back from the first cycle after it (27 rounds, 216 reads); at a 5 ns core clock, a counter read cut by a fabric reset in each of its first 12 data cycles at 8 core clock phases, and a read of another register in the first cycle after the reset (96 rounds) (R7, S2)
     - pass
   * - ``bus_reset``
     - AHB write and read in the first cycle after ``fabric_rst_n`` rises, and a fabric reset inside a long core reset (R8)
     - pass
   * - ``disable``
     - Issue disable during picks and its release
     - pass
   * - ``registers``
     - Every register and counter, unused offsets, write then read of one register
     - pass

The twelve runs take 5.7 s together. The power window is the workload run's release window, between the ``power_start_ns`` and ``power_end_ns`` figures (686.25 to 711.25 ns).

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines
     - Branches
   * - ``rs_cluster``
     - 27 of 30
     - 20 of 20
     - 100%
     - 100%
   * - ``rs_tile``
     - 30 of 30
     - 20 of 20
     -
     -

One tile survivor (a result and a grant for one tag meeting at the entry write) was answered by a directed case in the ``wakeup`` run. Three cluster mutants survive, with no test that catches them yet:

- The first flop of the ``ISSUE_DISABLE[1]`` synchronizer without its reset. Its only effect is that a disable reaches an empty tile one core cycle earlier around a core reset, which no port shows.
- The ``clk_b`` mux of tile 7 dead in test mode, and one shift phase pulsing in the wrong cycle. Both act only with ``test_mode`` high. The bench's test-mode interval does not catch them, because the specification does not say which flops sit on which phase. The scan shift simulation (below) now exists. It traces each flop's phase from the netlist and pulses the phases as the shift clock generator does, so the second of these would show as a chain mismatch, but it has run only on development netlists and has not been run on a copy with either mutant, so both stay listed.

Limits of the bench
-------------------

- A random start state means resets applied at random moments in random traffic. The bench does not randomize the design's flops itself, and signoff's gate-level runs from random starts have not been run.
- ``scan_out`` is not checked, since it changes once scan is inserted.
- Two result buses with one tag in a cycle are tested only for multi-cycle producers.
- Test mode is checked only for the clearing of ``issue_valid``. Scan shift is left to the scan shift simulation.
- The model accepts zero from a core-register read whenever the core-reset flag may have been set between the edge before its address phase and its end, although a read with wait states shows that the flag was clear at its address phase.
- A run stops after 20 mismatches, so one failing section can hide later ones. The two handshake sweeps stop at their first failing round for that reason.
- The fabric clock drifts 6 ps a cycle against the core clock, so a short run meets few phase pairs. The first handshake sweep bins the core reset's phase for the rated clocks. Run with a core period of 3.25 or 5 ns (outside ``signoff``, at 2ed4f99), it fails only that bin check, with all 720 read values right, and at 10 ns it overruns the watchdog. Other clock ratios rest on the sweep at a 5 ns core clock.

Our own checks
--------------

These cover what ``signoff`` does not measure. Each exits non-zero on a miss and whenever it cannot run, and each has a bad case under ``tests/cases/`` that it must reject.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Run so far
   * - Scan shift simulation through every chain, entering and leaving test mode (Icarus, from the netlist), with chain lengths and phase shares
     - ``check-scan-tile``, ``check-scan-cluster``
     - Tile netlist after hold repair: 4 chains of 651 or 652, no mismatch in 1,368 shifts. Cluster netlist before the top was stitched: 32 chains, 25.0% on each phase. Nine bad cases rejected. Final tile netlist (run T10): passes, with 64 functional cycles after shift and no mismatch. Not run on a final cluster netlist.
   * - Four-state reset run (Icarus, RTL): no control output unknown after each reset at its minimum length
     - ``check-reset-x``
     - 9 of 9 reset orders and phases pass; two planted unreset flops fail it. Icarus cannot elaborate one bit-select in ``rs_issue_stage``, so the runner compiles a copy with that line in an equal form and checks that only that line differs.
   * - Layout figures: hold-buffer area, SLVT share, utilization, skew, insertion delay and clock-tree slew at SS and FF in both modes
     - ``check-metrics-tile``, ``check-metrics-cluster``
     - Tile after hold repair: passes (hold buffers 2.97%, SLVT 29.6%, skew 29.6 ps at SS). Final tile (run T10): passes in both modes at SS and FF (hold buffers 2.99%, SLVT 29.4%, skew 27.3 ps and insertion 217.5 ps at SS). Not run on a final cluster. The insertion delay limit (300 ps) and the top's skew limit (30 ps) come from the plan's loop margin; the tile's skew limit (45 ps) is derived in the plan from flat timing of the grant loop. On T13's final tile (at cee5ab0) the check passes in both modes at SS and FF, skew 38.4 ps at SS in func.
   * - Shift-mode static IR, tile and top drops added per rail
     - ``check-ir-shift``
     - On development databases: VDD 3.02% (over), VSS 1.03%. Final tile alone (``check-ir-shift-tile``, run T10): VDD 0.094%, VSS 0.093%. The sum with a final cluster has not run. Activity is statistical (0.5 per shift cycle at each scan flop), not taken from the scan shift simulation.
   * - Flat timing of both final levels in each mode and corner, with the grant loop and the issue path
     - ``cluster-flat-final``
     - Not run: the cluster has no final layout.
