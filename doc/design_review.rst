Design review
=============

The plan was reviewed by working concrete cases through it and recomputing its budgets. Each fault that a review showed is listed below with its failing case, its severity, the fix that the design now carries, and the test or run that is to cover it. Testbench runs are named as in ``design.json``, and all of them pass at commit 2ed4f99. Layout runs are named as in the runs table. Where a covering run has not been made yet, the entry says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The grant loop was first budgeted at 0.40 + 0.30 + 0.47 = 1.17 ns. With 5% derate that is 1.229 ns, already past the 1.22 ns left after uncertainty, before clock derate and skew between tiles are counted. Tile 0 to tile 7 fails at SS while each tile passes alone.
     - high
     - Legs of 0.38, 0.28 and 0.44 ns, stated as nominal, which leave 65 ps for clock derate and skew (Design plan, Timing budgets).
     - flat grant loop at placement, SS, ideal clocks: runs C2 (-21.8 ps) and C4 (+122.4 ps, all 64 pairs met). Propagated clocks, FF, shift and sign-off timing not yet run
   * - R2
     - The issue path was budgeted at 0.25 + 0.44 = 0.69 ns, the whole window left by the 560 ps output delay. Nothing was left for uncertainty or derate, so every issue bit fails.
     - medium
     - 0.20 ns in the tile and 0.38 ns to the port, which leave about 50 ps.
     - flat issue path at placement, run C4 (+336.7 ps). Sign-off timing not yet run
   * - R3
     - Reset credits and pick credits travelled on one wire, one credit a cycle. Picks from the fifth cycle after reset met reset credits in the same cycles, and up to seven credits were lost for good. Credits could also reach rename while it was in reset, and a dispatch to a full tile had no defined outcome.
     - high
     - A count of credits owed in each tile. Credits start at edge E2, when rename must be out of reset. A dispatch without a credit is dropped and recorded in ``ERROR``.
     - credits, resets
   * - R4
     - A result on the ports one cycle before dispatch is in the result register while its consumer is in the lane register, which did not compare. The consumer waits for ever unless rename folds that result in within a fraction of a cycle.
     - medium
     - The lane register's input compares with the registered results, so rename folds in results only up to cycle c-2.
     - wakeup
   * - R5
     - Every issued operation is first dispatched at six a cycle at most, so eight issues a cycle cannot be sustained, and a run-long rate gives neither the issue figure nor the peak activity for power.
     - medium
     - The tiles are filled with issue disabled and released together. The issue rate and the power window are measured over the release, and the dispatch rate over a sustained stretch.
     - workload (dispatch rate 6, issue rate 8)
   * - R6
     - The shift phases came from a Johnson counter with two phases always high. Raising ``test_mode`` with the clocks stopped gave a rising edge to half the scan flops and put 16 chains one place ahead of the other 16. The counter also started from an unknown state.
     - high
     - Each phase is an ICG on ``core_clk`` enabled by a decode of a two-bit counter that is held at zero outside test mode. Every phase is low while ``core_clk`` is low, and ``test_mode`` and ``scan_en`` change only with the clocks held low.
     - scan shift simulation through every chain, entering and leaving test mode (not yet written)
   * - R7
     - The AHB slave could not see the core reset. A read during a long core reset stalled the bus, a core reset just before the fabric side sampled the held data tore the read, and a fabric reset alone left a stale acknowledge that completed the next read with old data.
     - high
     - A core-reset flag in the fabric domain ends core-domain reads with zero data and holds the request low (made synchronous under S2). The handshake is four-phase. A request stays high until its acknowledge is seen, even when its read has ended, and a new one is raised only while the synchronized acknowledge is low. The held data and the fabric side's two synchronizers have no reset.
     - resets, handshake
   * - R8
     - With a release synchronizer on the bus reset, the slave was still in reset at the master's first address phase after reset. A write was lost and a read returned zero with OKAY.
     - medium
     - ``fabric_rst_n`` is the bus's HRESETn and is the slave's synchronous reset directly.
     - bus_reset
   * - R9
     - With VDD and VSS bumps alternating at 50 um, each rail's bump serves about 5,000 um\ :sup:`2`. Fed from one point a bump, the top's drop was likely to miss its earlier share of 1.6%, while the tile needed little of its 0.8%.
     - medium
     - Each bump is fed over its pad footprint, and the shares are 0.5% in the tile and 1.9% in the top.
     - top IR on the first placed grid, then sign-off IR at both levels (neither run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tag fields that were not in use still matched. An add-immediate with its immediate in ``src2_value``, ready, and ``src2_tag`` = 0 has the immediate overwritten by a result for the live tag 0 while it waits. A single-cycle branch with no destination broadcasts its unused ``dst_tag`` as a grant and wakes a waiting entry before that entry's real producer has run.
     - high
     - An operand that is ready ignores every result and grant. Opcode bit 6 marks an operation with no destination and suppresses its grant (Interface specification, Operation format and Operand capture).
     - wakeup
   * - S2
     - The core-reset flag was set asynchronously inside running AHB logic. If ``core_rst_n`` alone falls just before a ``fabric_clk`` edge while a counter read waits with ``ahb_hreadyout`` low, the read completes at once, and the slave and the master can disagree on whether the transfer ended. The flops can also go metastable. Static timing does not time this path and a zero-delay simulation does not show it.
     - high
     - The flag is an ordinary two-flop ``fabric_clk`` synchronizer of ``core_rst_n``, cleared by fabric reset. The core reset's minimum length covers four fabric cycles, so the flag is always raised before the core reset ends (Interface specification, Resets).
     - handshake, resets, bus_reset
   * - S3
     - No rule said how long execution must keep a value for a bypassed operand. A producer picked in cycle 10 wakes C by its grant. Older entries hold C back until its pick in cycle 20, and the producer's value reaches the result ports only in cycle 20 because results were queued. C issues in cycle 21 with its bypass flag set, and an execution stack that drops a value once it has been on a result bus cannot supply the operand.
     - high
     - Execution keeps each value for bypass from the cycle after its producer issued up to and including the cycle after the value was on a result port, and the cluster issues no bypassed operand outside that window (Interface specification, Execution's obligations).
     - late_pick
