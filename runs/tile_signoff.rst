Tile sign-off
=============

First run on the routed tile (T10)
----------------------------------

Run T10's detailed route ended after 20 passes with no violation (3 h 21 min on eight threads; wire 295,205 um, 446,318 vias, no antenna violation). The session that ran it exited with an error after ``write_db``, because the stage's script had been edited on disk while the router ran and OpenROAD read the rest of the file afresh; the database was complete (all 28,347 signal nets routed) and the stage's stamp was written from the same inputs. Fill and the GDS followed (flow at commit 712f5b8), and ``signoff run signoff/rs_tile.toml`` ran every check on them::

    PASS  lock, placement, size, structure, grid, design, crossings, rtl, parasitics, corners, lvs,
          equiv, coverage, routing, bench, mutants, drc, power, constrained, clocks, exceptions,
          sdc, ir, gatesim
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 157 pins over; worst entry[1].u_entry.src1_tag[0]$_DFF_P_/SE 0.4036 ns (at most 0.32)
    FAIL  slack        28 of 30 items passed
          fail setup/func/SS: -0.054443 ns, result_tag[48] to entry[9].u_entry.u_src2.u_value_gate.u_icg/ENA;
               142 of 5266 endpoints miss, by 2.816 ns in all
          fail output_setup/func/SS: -0.036393 ns, entry[0].u_entry.u_src2.ready$_SDFF_PN0_/QN to grant_tag[2];
               14 of 186 endpoints miss
    ERROR record       runs/signoff.csv has no row for rs_tile
    SIGNOFF FAIL rs_tile (not signed off): 24 passed; failed: slack, electrical, record

Its figures: power 7.194 mW, hold slack +5.6 ps, wire 295,200 um, 10,904 timed endpoints. DRC ran the kit's deck on 36 of the die's 77 windows and judged no marker beyond the rules that stock blocks break; static IR passed with the supplies on the tile's M6 pins.

Diagnosis:

- The fill stage reported +25.9 ps at SS, because ``extract_parasitics`` alone does not put the extraction into OpenSTA's timing, which kept the placement's estimate. With the SPEF read back, the flow reads -53.8 ps, as sign-off does. The fill stage now reads its SPEF back.
- The setup misses end at the enables of the operand clock gates, whose clock arrives about 110 ps after the tile's clock pin against the 256 ps mean that the port budget counts from, so the result-tag compare has that much less time than it has to a register.
- The slew misses are on the scan-enable nets, whose SE pins the flow's repair had left over the limit.

Repair on the routed wires and the second run
---------------------------------------------

A repair stage now follows the detailed route (``flow/tile/eco.tcl``). Its first form repaired slew and setup with every move and routed the 1,310 nets of its 600 changed cells again; the router then reported 1,093,602 violations at 60% of its first pass and was stopped. The stage now allows threshold swaps only, whose cells keep their outline and pins: 949 swaps took setup at SS from -53.8 to -39.5 ps in the flow's timing, with hold at FF unchanged (+4.6 ps). In the session that repairs, the incremental global router dropped the wires of the 1,850 nets on swapped cells, so that session only lists the swaps and ``eco_apply.tcl`` makes them on the routed database, checking that all 28,347 nets keep their wires. The slew misses need buffers and are left.

``signoff run signoff/rs_tile.toml --record`` on the result (flow at commit 0ad1d51) wrote ``runs/signoff.csv``::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 157 pins over; worst entry[1].u_entry.src1_tag[0]$_DFF_P_/SE 0.4036 ns (at most 0.32)
    FAIL  slack        28 of 30 items passed
          fail setup/func/SS: -0.040133 ns, wake_tag[1] to entry[12].u_entry.u_src1.ready$_SDFF_PN0_/D; 52 of 5266 endpoints miss
          fail output_setup/func/SS: -0.036428 ns, entry[0].u_entry.u_src2.ready$_SDFF_PN0_/QN to grant_tag[2]; 11 of 186 endpoints miss
    SIGNOFF FAIL rs_tile (not signed off): 24 passed; failed: slack, electrical

All other checks passed as in the first run, hold included (+5.6 ps), with power 7.295 mW. Both misses stand in ``signoff/pending``; with them listed, the same two checks read OPEN. The tile is not signed off.

Own checks on the final tile
----------------------------

On the same final database and netlist (commit 1d7b74e):

- ``make check-scan-tile``: every chain shifts and captures (RESULT PASS; 64 functional cycles after shift, 0 mismatches).
- ``make check-metrics-tile``: passes in both modes at SS and FF: skew 27.3 ps at SS and 15.0 ps at FF (limit 30), insertion 217.5 ps at SS (limit 300), hold buffers 2.99% of cell area, SLVT 29.4% of instances, utilization 57.4%, clock-tree slew at most 26.0 ps.
- ``make check-ir-shift-tile``: 0.094% on VDD and 0.093% on VSS in shift mode, with the supplies on the tile's M6 pins.

Flat timing of the final levels and the cluster's own checks need a routed cluster and have not run.

Scan-enable slew on the routed tile
-----------------------------------

A stage after the repair stage (``flow/tile/eco_slew.tcl``) splits each scan-enable net that drives an SE pin over the 0.32 ns limit: the half of its loads farther from the driver moves to a new BUFx4f at their centroid. Every existing cell is held in place, so legalization moves only the new buffers. The router then sees every other net's wiring as fixed and routes only the split nets and the new ones, and the stage gives the other wires back unchanged and checks that none moved. A first form, which let the router see the other wires as its own, stood at 2 million violations in its first pass and crashed.

On a copy of T10's repaired database (eight runs during its development; figures of the last complete one, 2,073 s on six threads)::

    before: setup at SS worst -39.5 ps, total -1381.7 ps; hold at FF worst 4.6 ps, total 0.0 ps
    before: 46 scan-enable pins over 320 ps, worst 403.6 ps; 157 pins over a slew limit in all
    after: setup at SS worst -39.5 ps, total -1381.7 ps; hold at FF worst 4.6 ps, total 0.0 ps
    after: 0 scan-enable pins over 320 ps, worst 291.6 ps; 111 pins over a slew limit in all
    Buffers inserted: 2 (scan_enable_buffer8429, scan_enable_buffer8430)
    Nets routed again: 4 (net5540, net5546, scan_enable_net8428, scan_enable_net8429)
    Router violations: 0

The 111 pins still over a limit in the flow's timing are not scan-enable pins and are not repaired by this stage: by net, 59 lie on three buffered functional nets (net4271, net3559, net3294) and 52 on the outputs of 19 scan flops that also drive the next flop's scan input. The final form also reroutes the nets whose M1 or M2 wires cross the new buffers (the router had reported no violation while four shorts stood there) and runs the router's own checker over the routed nets.

In the tile's own build (run T11, commit 523f50f and the stage as committed) the stage gave the same figures, with 20 nets routed again in 2,421 s::

    after: 0 scan-enable pins over 320 ps, worst 291.6 ps; 111 pins over a slew limit in all
    Router violations: 0
    DRC markers around the routed nets: 316, none of them on a routed net

Fill and GDS followed (``final_func.txt``: setup at SS -39.5 ps, hold at FF +4.6 ps).

``signoff run signoff/rs_tile.toml --record`` on T11 (commit 26ab256, the stage as in 523f50f)::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 111 pins over; worst _28097_/B1 0.3925 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed
          fail setup/func/SS: -0.040038 ns, wake_tag[1] to entry[12].u_entry.u_src1.ready$_SDFF_PN0_/D; 52 of 5266 endpoints miss
          fail output_setup/func/SS: -0.036515 ns, entry[0].u_entry.u_src2.ready$_SDFF_PN0_/QN to grant_tag[2]; 11 of 186 endpoints miss
    SIGNOFF OPEN rs_tile (not signed off): 24 passed; open: slack, electrical

Every other check passed, drc, lvs, routing, ir and hold included; power 7.295 mW. Both misses stand in ``signoff/pending`` with T11's figures. The tile is not signed off.

Repair of setup and the remaining slew on the routed tile (probe)
-----------------------------------------------------------------

A further stage was tried on a copy of T11's ``eco_slew.odb`` with the same held-wire route: a buffer beside each scan flop whose output also runs to a distant scan input, taking only that load, a split of the three overloaded functional nets, and ``repair_timing -setup`` with sizing, pin swaps and cloning (buffering stops at RSZ-0074, since its trees come from global routes that miss pins on some nets; sizing with the incremental router closed crashes in addDirtyNet). Timing-only sessions on the extracted wires gave, at best, -25.7 ps at the wake pins (from -39.5 ps) with 171 cells resized; sizing alone reached -36.1 ps. Two routed runs::

    E1  slew moves and sizing, 1,563 nets to route     13,099 violations after the first pass (22 min); stopped
    E2  slew moves only: 22 buffers, 149 nets           3,042, 201, 114, 25, 22, 21, 21, then 21 for the rest of
                                                        82 minutes; stopped

No database came out of either, and neither stage is in the flow. The wake misses end at ready flops whose clock arrives about 37 ps before the mean that the port budgets count from, and the grant misses start at ready flops too, so a change of skew at those flops moves slack from one leg to the other; sizing cannot reach the target on these wires.

The two legs miss their port budgets by 77 ps in all (40.0 and 36.5 ps). Through the top, with the corrected views, the whole loop keeps +42.0 ps at worst on C23's global-route database (``runs/cluster_route.rst``), so a new split of the budgets from flat timing, which the plan allows, could give the tile at most about 40 ps of it; the tile's own paths have to gain the rest. The global route's repair runs ``repair_design`` with no slew margin, and the slew misses were first counted on the routed wires (whether they stood at the global route was not checked); a margin there is the cheaper place to meet them in the next run.

The tile's views timed no wires
-------------------------------

``flow/tile/abstract_lib.tcl`` extracted the routed tile and wrote its Liberty views without reading the extraction back, so OpenSTA timed the views on wires with no load (the fault that the fill stage had shown before). On T11 at SS the views gave 484 ps from clk_a to grant_tag[2] where the extraction gives 578 ps, 132 ps of setup at wake_tag[1] for 192 ps, and a mean insertion of 182.5 ps for 221.9 ps (FF: 92.9 ps for 116.0 ps). Every cluster run since the tile was routed (C13 to C23) placed, balanced and repaired the top against these optimistic views. The stage now writes the SPEF and reads it back (commit 1efd0ee), and the views were written again from T11.

``scripts/layout_metrics.tcl`` had the same fault on routed databases. Read back, the final tile's figures at SS are: skew 35.4 ps in func (limit 30, a miss; it read 27.3 ps), 31.3 and 34.3 ps on the two shift clocks (misses), insertion 268.8 ps at most (limit 300); at FF skew 20.2 ps and insertion 135.1 ps; hold buffers 2.99%, SLVT 29.4% and utilization 57.4% as before.

Probes R1 to R8: the tile's legs at the global route
----------------------------------------------------

A breakdown of T11's worst paths, read on its final database with the extraction, found the wake leg mostly placement and the grant leg mostly logic. The 2,160 gates that compare the wake tags with the source tags sat at the tile's south edge, 59 um from the wake pins and 48 um from the ready flops, which cost 62 ps of wire and most of 109 ps of buffers on the worst wake path; its eight logic levels take about 250 ps. The grant path has seven logic levels (230 ps) and two buffered fanout trees (119 ps), with 14.5 ps of wire. The result-tag path ends at an operand clock gate's enable, whose clock arrives 146 ps before the flop that the budgets count from. The wake leg also pays the 5% derate on the whole tile tree (about 24 ps), and each leg's check takes the 30 ps setup uncertainty that the loop through the top takes once.

The probes ran the tile's flow from copies of T11's stage databases, to the global route and no further, with one change added at a time (each a commit of the flow, in order):

- a placement region for the wake compare and the source tag flops under the grant region, sized from its members' area, with all regions removed before repair (the legalizer keeps other cells out of a region);
- the buffer that balances the two trees at their roots only for a gap over half its own delay (in R2 it turned a gap of -6.8 ps into +14.9 ps);
- setup repair with 20 ps of margin at the tree and the global route, and ``repair_design`` with a 30% slew margin at the global route;
- a balance of the clock-gate branches after the tree (a delay buffer removed from a late branch, one added before an early gate);
- the grant loop's budgets re-split by 10 ps to each tile leg (grant output 850 to 840 ps, wake input 780 to 770 ps; the plan's table follows).

Figures after the global route's repair, SS and FF, func mode::

                              T11       R6 (first four)   R7 (all five, new placement)
    setup, wake pins          -33.6     -2.4              -0.7 ps
    setup, grant pins         -23.9     -4.1              +1.8 ps
    setup, result pins        -21.6     +7.1              -5.1 ps
    setup, worst              -33.6     -4.1              -5.1 ps
    hold, worst               +5.2      +6.9              +7.5 ps
    pins over 70% of slew     979       151               126
    skew at SS, tree / route  28.9/36.9 29.2/36.2         24.9/39.9 ps
    overflow                  0         0                 0

R1 (a larger region, kept through detailed placement) pushed the issue flops away and was stopped at -95 ps; R5 tried a tree option that this OpenROAD no longer has; R8 added a setup repair after detailed placement and left the global route at -11.8 ps, so it was dropped. Run-to-run placement moves these figures by about 10 ps: R7 changed only two budgets and its result pins moved 12.2 ps against R6. Nothing here was routed in detail or signed off, and skew on the global route's wires is still over 30 ps: the wide dispatch and issue clock-gate branches (about 80 flops each across the tile's width) spread by 10 to 16 ps inside themselves. A registered request bit per entry would take a logic level and a fanout tree off the grant leg (estimated 25 to 45 ps, not measured); it is an RTL change and was not made.

``make build/rs_tile/stamps/global_route.stamp`` at the merge (commit c4df353, run T12, from synthesis in this checkout's build) gave R7's figures exactly: tree skew 24.9 ps at SS and 14.1 ps at FF, and after the global route's repair setup -5.1 ps (wake -0.7, grant +1.8, result -5.1 ps), hold +7.5 ps, no overflow, 364,235 um of wire. Its detailed route was not started, since it would not end in the session.

Run T12: the merged flow routed
-------------------------------

``make build/rs_tile/stamps/detail_route.stamp`` from T12's global route (commit fb232e3, eight threads) ended with no router violation after ten passes in 1 h 42 min (T10: 20 passes in 3 h 21 min), 306,064 um of wire. Markers after each pass, with the kinds that led (``scripts/drc_passes.py`` on the route's log and its per-pass reports)::

    pass kind            markers  seconds  most markers
       0 optimization      22138      788
       1 optimization       7394     1146  Lef58EolKeepOut M2 2277, Lef58EolKeepOut M4 856, Metal Spacing M3 759, Lef58EolKeepOut M3 579
       2 optimization       6770     1103  Lef58EolKeepOut M2 2058, Lef58EolKeepOut M4 744, Metal Spacing M3 722, Short M2 507
       3 optimization        444      680  Lef58EolKeepOut M2 132, Metal Spacing M3 49, Lef58EolKeepOut M4 33, Short M2 33
       4 optimization         57      320  Short M2 11, Lef58EolKeepOut M4 9, Metal Spacing M3 8, Lef58EolKeepOut M3 6
       5 guides tiles         32      263  Lef58EolKeepOut M2 6, Short M2 5, Metal Spacing M3 4, Metal Spacing M2 3
       6 guides tiles         31      179  Short M2 4, Metal Spacing M3 4, Short M3 3, Lef58EolKeepOut M3 3
       7 guides tiles         23      201  Metal Spacing M3 4, Short M2 3, Lef58EolKeepOut M3 3, Lef58EolKeepOut M4 3
       8 guides tiles         23      187  Metal Spacing M3 4, Short M2 3, Lef58EolKeepOut M3 3, Lef58EolKeepOut M4 3
       9 stubborn tiles        0     1134

Half of the time went to the first three passes, and there the end-of-line keep-outs on M2 and M4 led, beside the cells' pins; the last 23 markers took two passes of their own.

The extraction of the routed tile read much worse setup than the global route's estimate had: -55.8 ps at SS before any repair (an operand value flop), against -5.1 ps after the global route's repair. The global route had put 12.5 ps of slack on the worst wake path, whose BUFx12f stage across the tile (place5523 to place5516) took 67.3 ps on the estimate and 91.0 ps on the extracted wire. Over all 28,683 nets the extracted wire capacitance is 9% above the estimate; nets of about 10 fF carry 16% more, while the shortest carry half of it. The threshold swaps of the repair stage (143 cells, every wire kept) took setup to -14.5 ps (32 endpoints, -95.9 ps in all), hold +4.2 ps at FF, 32 pins over the slew limit on five nets (worst 379 ps)::

    before repair: setup at SS worst -55.8 ps, total -1838.9 ps; hold at FF worst 4.2 ps; 31 slew violations
    after the swaps: setup at SS worst -14.5 ps, total -95.9 ps; hold at FF worst 4.2 ps; 31 slew violations

The worst paths are now the wake pins to the ready flops (-14.5 ps) and the ready flops to grant_tag (-3.7 ps). The ready flops are clocked 46 ps before the mean arrival that both budgets count from, so moving their clock trades one leg for the other, and the two legs together miss by 18 ps. Upsizing alone on the worst paths (a probe of the slew stage with ``repair_timing -sequence sizeup``) found one cell to change.

The slew stage, now for every net over the limit (commits cf7eb7b to 418f89f), split T12's five nets: two scan flop outputs whose scan branch went to a BUFx4f beside the flop, three functional nets halved at a buffer. With the 30 nets over the new buffers it routed 36 nets among the frozen rest. The router reported no violation after each round, but its checker then found an 8 x 18 nm M2 notch on one new net (net4296, at 81.28, 3.96 um), came back in place after that net was routed again alone, and is listed for sign-off's DRC to judge (the checker finds about 110 other markers around the routed nets, on unchanged nets, as on T11's tile whose sign-off DRC passed). The first try of this stage stopped on a clock leaf net over a new buffer, the second on the notch; the third passed in 5,631 s::

    before: setup at SS worst -14.5 ps, total -95.9 ps; hold at FF worst 4.2 ps, total 0.0 ps
    before: 32 pins over 320 ps, worst 379.0 ps
    after: setup at SS worst -14.5 ps, total -96.2 ps; hold at FF worst 4.3 ps, total 0.0 ps
    after: 0 pins over 320 ps, worst 0.0 ps

Each route round spends most of its time in the router's passes over the whole tile; the one-net round took 32 minutes.

Fill, GDS and the views followed, and ``signoff run signoff/rs_tile.toml --record`` on T12 (both modes, SS, TT and FF; 17 minutes, eight jobs)::

    PASS  lock, placement, size, structure, grid, design, parasitics, corners, lvs, equiv, rtl,
          crossings, coverage, routing, bench, exceptions, clocks, constrained, sdc, gatesim,
          drc, mutants, power (7.32 mW), ir, goals
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row rs_tile:electrical: remove the row
    OPEN  slack        28 of 30 items passed
          fail output_setup/func/SS: -0.012809 ns, entry[0].u_entry.u_src1.ready$_SDFF_PN0_/QN to grant_tag[2]; 3 of 186 endpoints miss
          fail setup/func/SS: -0.005308 ns, wake_tag[4] to entry[7].u_entry.u_src1.ready$_SDFF_PN0_/D; 5 of 5266 endpoints miss

Every electrical item passes: the slew misses are gone, and the check asks for the pending row to be removed. With the row removed and the slack row given T12's figures, the same run again (17 minutes, ``--record``) reads ``SIGNOFF OPEN rs_tile (not signed off): 26 passed; open: slack``. DRC passes with the M2 notch that the router's checker had flagged. The slack items stand at -12.8 ps (grant outputs) and -5.3 ps (wake pins), against T11's -36.5 and -40.0 ps, and sign-off weighs the two legs the other way round from the flow's timing (-3.7 and -14.5 ps). Hold is +4.4 ps at worst. Our own checks on T12's final tile: the floorplan check passes (logic 57.9% of the core, chains of 651, 651, 652 and 651 flops), the scan shift simulation passes (0 mismatches), and the layout figures pass on hold buffers (3.23%), SLVT (24.79%), utilization (57.86%) and insertion delay, and miss on clock skew: 38.4 ps at SS in func (33.3 ps on shift_clk_a), 23.4 ps at FF, against 30.

Setup repair on the routed tile (T12, wake leg still short)
-----------------------------------------------------------

A stage after the slew stage (``flow/tile/eco_setup.tcl``, make target ``eco_setup.stamp``) repairs the last setup misses of the grant loop on T12's routed tile. Its last run wrote a routed database that meets the grant outputs and still misses at two wake endpoints, and the stage itself failed in its check session, so fill still reads the slew stage's database and the slack misses stand in the pending list.

Read with the SDC after the extraction, as sign-off reads it, the flow's timing of ``eco_slew.odb`` gives sign-off's figures exactly: -12.8 ps at grant_tag[2] (grant_valid -6.5 ps, grant_tag[6] -0.2 ps) and -5.3 ps at the wake pins. The fill stage reads the SDC before the extraction, so its port budgets count from another register, and it weighs the two legs about 9 ps apart from sign-off (-3.7 and -14.5 ps).

We read the worst 20 paths of each leg in full. Most of the loss is in the placement of buffers and loads, not in the gates:

- Every grant miss starts at entry 0's request (``_25241_``), which reached the pick's OR2 gates at x = 65 um through three buffers that ran out to x = 96 um and back (63 ps of cells, 16 ps of wire).
- The next grant paths went through two buffers in series (49 ps) into the grant_tag[2] mux term, or through ``u_select.age_high[2]``, an SDFHx1 whose output also ran 44 um to the next scan flop's SI (105 ps of clock to output at 138 ps of slew).
- The worst wake paths took 51 ps of wire and 155 ps of slew on one BUFx12f net (``place5523``) that feeds 15 compare gates over 40 um. The next ones passed two buffers in series (44 ps) that drive nothing else, behind an OR5x1.

The stage makes seven changes, each checked against the connections it was read on. Two OR2 inputs and one mux input move to an earlier net of their buffer trees, the scan input moves to a new buffer beside the age flop, and the grant_tag[2] term moves from the slow B input of its OR3 to A. A clone of ``place5523``, driven from the input buffer, takes the six far loads. The two idle buffers are removed, and the OR5x1 becomes an OR5x2. The script's comments give each change's gain. Larger OR4, NAND2 and OR3 sizes on the same paths were tried in the timer and lost 5 to 9 ps on their own inputs.

In the timer, on the extracted wires with the edits made and not routed, the changes took the grant outputs from -12.8 to +5.2 ps and the wake inputs from -5.3 to +3.1 ps, with hold at FF unchanged at +4.3 ps. These figures are optimistic: a moved pin or a new net is timed without the wire that it will get. No routed figure exists.

The changed nets, and the nets with M1 or M2 wire over the three placed cells, are routed again (33 nets). The slew stage's way of holding the other wires (FIXED wires of their own) took 30 minutes or more a round at six threads, so every other routed net is made a special net for the route, with its shapes as special wires and its pins disconnected, and then restored from its wire record. The runs, all from ``make -o build/rs_tile/stamps/eco_slew.stamp build/rs_tile/stamps/eco_setup.stamp`` on the same database:

.. list-table::
   :header-rows: 1

   * - Form of the route
     - Result
     - Time
   * - Special nets with their pins, three threads
     - No violation after 7 passes (6 min), then ``[ERROR DRT-0300] Preferred access point is not found`` as the router wrote access points back, before any wire
     - 8 min
   * - The same, with ``pin_access`` ahead and ``detailed_route -no_pin_access``
     - 20% of the first pass after 4.5 min at 11.3 GB, killed by the memory limit
     - 9 min
   * - Pins disconnected, ports too
     - Crash in ``processBTermsAboveTopLayer`` as the router read the design
     - 2 min
   * - Pins disconnected, nets with a port held as FIXED wires, three threads
     - 237, 66, 54, 16, 9, 9 violations, killed at 11.6 GB in the last pass
     - 12 min
   * - The same on two threads
     - Killed at 11.5 GB in the last pass
     - 17 min
   * - Only the frozen shapes within 5 um of the routed nets' guides, two threads
     - No violation after 7 passes (peak 12.1 GB), then killed as the router's checker read the design in the same session
     - 17 min

The memory group of these runs is limited to 12 GB. In the last run (commit after fa079fa) the checker moved to the func timing session. The route was again clean and the stage wrote ``eco_setup.odb`` after 881 s, but the checker, alone in its fresh session, was killed at 12 GB too. The routed database was then extracted and timed by hand in one session for each mode, with the SDC read after the extraction as in the stage::

    before (eco_slew.odb):  setup at SS -12.8 ps; grant outputs -12.8 ps, wake inputs -5.3 ps; hold at FF +4.3 ps
    after, func:            setup at SS  -4.5 ps; grant outputs  +4.7 ps, wake inputs -4.5 ps; hold at FF +4.3 ps
    after, shift:           hold at FF +4.3 ps
    after, both modes:      0 slew and 0 capacitance violations

Every ready flop and grant output now meets, and the total negative slack fell from -30.9 to -4.5 ps. The wake leg misses at the woken flops of entries 9 and 10 (-4.5 and -0.1 ps), on the path through the widened ``_42937_`` (OR5x2) whose input and output nets were routed again. The timer had given that path +3.1 ps before the route, so the moved cell's new wires cost about 7 ps there.

Not run or not met: the router's checker on the routed nets (killed for memory in both places), the stage's own func and shift sessions (the figures above are from equivalent hand-run sessions), and sign-off on the repaired database. Fill does not read ``eco_setup.odb``, which stays in the build folder for the next try. That try should keep the OR5 in its place and size, or give the checker a session without the router's design, and then let fill read the stage (``FLOW_FILL_FROM=eco_setup``).

T12 judged again
----------------

The tile's GDS was streamed again from the same final DEF when the top's GDS stage asked for it (its fill stage's comment had changed), which gives the file a new time stamp, and the top's ``levels`` check then found no tile run that had judged it. ``signoff run signoff/rs_tile.toml -j 8 --record`` on it (configuration at commit fcb4cdf) reads as before: SIGNOFF OPEN, 26 checks passing, slack open.

Run T13: the setup stage finished
---------------------------------

T12's routed tile with the setup stage completed (commits 423a793 and a5f4f3a, in a build folder of its own with a 14 GB memory group), then fill, GDS and the abstract from its database.

- **Wake leg.** The earlier run's tag-bit-3 change had put the NOR3x2 ``_42938_`` (2.4 fF) on the output of the OR5 ``_42937_``, whose other branch (``_43089_`` to ``_43090_`` to the woken flops of entries 9 to 11) then became the worst wake path: the widened OR5x2 took 62 ps into 6.9 fF where the OR5x1 had taken 57 ps. The NOR3 becomes a NOR3x1 (1.2 fF) in its place, and entry 9's woken flop goes from SDFHx1 LVT to SLVT (setup time 18.5 to 13.8 ps; same outline, pins and obstructions, so its wires stay; made after the incremental global route, which drops the wires of every net on a changed cell). Entry 10's flop stays LVT: the swap would cut its scan hop's hold to 2.9 ps.
- **Checker memory.** The router's checker built every window of its 99 x 36 um box at once and went past 12 GB; it now runs in 12 um strips and counts a marker that two strips report once (4.6 GB peak).
- **Frozen wires.** Once the checker fitted, it found 29 corner-spacing markers between frozen wires and the rerouted nets, which the router had not seen because the frozen nets were special nets during the route (on a small box: 3 markers with the wires as plain nets, 3 as FIXED wires, 0 as special nets). Every net with wire within 0.2 um of a routed net's guide is now frozen as a FIXED wire (4,194 nets), the rest as special nets. The route then took 77 minutes on two threads (13.1 GB), where it had taken 15.

The stage's own timing after the route, at SS in func on the extracted wires (T12's slew-stage database, the earlier attempt, T13):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - T12
     - earlier attempt
     - T13
   * - grant_tag[2]
     - -12.81
     - +4.68
     - +4.49
   * - grant_valid
     - -6.51
     - +6.33
     - +5.35
   * - entry[7].src1.ready/D
     - -5.31
     - over +10
     - over +10
   * - entry[0].src2.ready/D
     - -5.13
     - +4.62
     - +5.20
   * - entry[9].src1.woken/D
     - +0.65
     - -4.46
     - +4.70
   * - entry[10].src1.woken/D
     - +5.18
     - -0.07
     - +4.26

Worst setup +3.87 ps (``issue_src1_tag[5]``), hold at FF +4.3 ps in both modes, no slew or capacitance violation, shift setup +706.9 ps; the checker finds 199 markers in the routed area and none on a routed net or moved cell, and the router none.

``signoff run signoff/rs_tile.toml -j 4`` on T13's final tile (configuration at a5f4f3a, 27 checks passing): slack's only failing item was its pending row, under which nothing failed any more (setup at SS +3.9 ps, hold at FF +4.4 ps); the row is removed. Our layout figures on T13: skew 38.4 ps at SS in func and 33.3 ps on shift_clk_a (the tree is T12's), 23.4 ps at FF; SLVT 24.79%, hold buffers 3.23%.

The stage's comments were corrected after the run (no command changed), so a fresh build runs the stage again, at about 80 minutes.

In the main build folder, T13's stage database was taken as written (its content key unchanged) and fill, GDS and abstract were made again from it at the flow's six threads; ``signoff run signoff/rs_tile.toml -j 4 --record`` on that layout (configuration at the commit of this record, 35 minutes) reads **SIGNOFF PASS rs_tile: 27 passed** (not applicable: frozen, macros, antenna, rebuilt, levels, faults, record). Setup at SS +3.9 ps, hold at FF +4.4 ps, power 7.32 mW, 10,904 timed endpoints, 2 exceptions; DRC on 36 of 77 windows with 19,526 markers in the 12 rules that stock blocks break too. Our layout figures still miss the tile's clock skew (38.4 ps against the plan's 30 ps), which is not a sign-off item.

T13 rebuilt from the committed files
------------------------------------

On a replaced machine with an empty build folder, ``make build/rs_tile/stamps/abstract.stamp build/rs_tile/stamps/gds.stamp`` at commit b5980ef rebuilt the tile from synthesis. Every stage so far gave T12's and T13's figures exactly: the tree's skew 24.9 ps at SS and 14.1 ps at FF, the detailed route's markers pass by pass (22,138, 7,394, 6,770, 444, 57, 32, 31, 23, 23, 0) and 306,064 um of wire, the repair stage's 143 threshold swaps (setup at SS -55.8 to -14.5 ps, hold at FF +4.2 ps), and the slew stage's five buffers and 36 nets routed again (32 pins over 320 ps to none). The detailed route took 127 minutes and the slew stage 110 minutes with other work beside them (T12's route took 102 minutes). The setup stage (95 minutes at its two pinned threads) ended as T13's did: setup at SS +3.9 ps in func (grant outputs +4.5 ps, wake inputs +4.3 ps), hold at FF +4.3 ps in both modes, shift setup +706.9 ps, no slew or capacitance pin; fill, abstract and GDS followed. ``signoff run signoff/rs_tile.toml -j 4 --record`` on the rebuilt tile (at commit bab3482, beside the top's first stages, 27 minutes) read **SIGNOFF PASS rs_tile, 27 checks**, with T13's figures: setup +3.9 ps, hold +4.4 ps, 7.32 mW, 306,130 um of wire, 4,033.4 um2 of cells; ``runs/signoff.csv`` was rewritten with the same values.

T13 rebuilt again, on the next replaced machine
-----------------------------------------------

The machine was replaced again after run C47, with an empty build folder. ``make all`` at f545dea and after (the tile's stages are unchanged since T13; the abstract now carries the views' derate, ``runs/timing_views.rst``) rebuilt the tile from synthesis, the machine otherwise running the CI run and short probes. So far every stage gave T13's figures exactly: the tree's skew 24.9 ps at SS (insertion means 260.2 and 254.0 ps), the detailed route's markers 22,138, 7,394 and 6,770 after the first three passes, 23 after the eighth and ninth, and 306,064 um of wire (6,469 s), the repair stage's 143 threshold swaps (setup at SS -55.8 to -14.5 ps, hold at FF +4.2 ps; 83 s), and the slew stage's five buffers and 36 nets routed again (32 pins over 320 ps to none; 5,099 s). A first start with ``make -j2`` failed in synthesis, where the flow's own make then ran two steps that write the same file at once; the build runs without ``-j``.

T13's detailed route again, from a kept build folder
----------------------------------------------------

On the next machine the build folder was kept up to the tile's global route, from a ``make all`` at 2676769 that had been stopped during the detailed route. ``make all`` at 2676769 took every earlier stage as built (content keys unchanged) and ran the detailed route again on its eight pinned threads: T13's markers pass by pass (22,138, 7,394, 6,770, 444, 57, 32, 31, 23, 23, 0) and 306,064 um of wire, in 14,953 s with nothing else running. The repair stage gave T13's 143 threshold swaps (setup at SS -55.8 to -14.5 ps, hold at FF +4.2 ps, 31 slew pins before the slew stage; 170 s). The slew stage was running when this record was written; its figures, the setup stage's and the top's are not part of this record.

T13 again on a replaced machine, and the slew stage's memory
------------------------------------------------------------

The machine was replaced again, with an empty build folder. ``make all`` at f0694dc rebuilt the tile from synthesis (synthesis 117 s, global placement 162 s, tree 409 s, global route 412 s) and gave T13's figures at every stage reached: the detailed route's markers pass by pass (22,138, 7,394, 6,770, 444, 57, 32, ... 23, 0) and 306,064 um of wire in 6,608 s on its eight pinned threads, and the repair stage's 143 threshold swaps (setup at SS -55.8 to -14.5 ps, hold at FF +4.2 ps, 31 slew pins; 115 s).

The slew stage was then started beside the top's global route in memory groups of its own and was killed twice by the group's limit: at 16 GB after 671 s (15.6 GB resident, in its first route round) and at 26 GB after 3,990 s (25.3 GB resident, in a later round). The stage needs more than 26 GB at its pinned thread count. Started a third time in a 41 GB group with nothing beside it, it gave T13's figures in 5,481 s, its group's memory peaking at 33.3 GB: five buffers, 36 nets routed again (32 pins over 320 ps to none, setup at SS -14.5 ps, hold at FF +4.3 ps), 0 router violations, and the 8 x 18 nm M2 notch on net4296 among the five markers left to sign-off's DRC, as before. The setup stage then gave T13's figures in 4,225 s (setup at SS +3.9 ps in func, grant outputs +4.5 ps and wake inputs +4.3 ps; hold at FF +4.3 ps in both modes; shift setup +706.9 ps; no slew or capacitance pin), followed by fill (42 s), GDS (4 s) and the final abstract (259 s). ``signoff`` was not run on this rebuild.

T13's first stages again, on a slower replaced machine
------------------------------------------------------

The machine was replaced again, with an empty build folder. ``make build/rs_tile/stamps/abstract_early.stamp`` at ad7a9d9 (the tile's stages unchanged since T13) rebuilt the tile from synthesis, with a CI run at low priority beside it for its first 50 minutes. Every stage reached gave T13's figures: the tree's skew 24.9 ps at SS (insertion means 260.2 and 254.0 ps), and the detailed route's markers pass by pass (22,138, 7,394, 6,770, 444, 57, 32, 31, 23, 23, 0) and 306,064 um of wire on its eight pinned threads (13.9 GB at its peak in the first passes, 18.6 GB in the last), and the repair stage's 143 threshold swaps (setup at SS -55.8 to -14.5 ps, hold at FF +4.2 ps, 31 slew pins; 178 s). Stage times were about twice the last machine's: global placement 321 s, tree 847 s, global route 897 s (412 s before), and the detailed route 15,967 s (6,608 s on the last machine), its first four passes 32, 52, 48 and 32 minutes and its last pass, a stubborn-tile pass, about 45 minutes. The early abstract followed in 629 s, and the top's first stages were started after it and left unfinished; the slew and setup stages, the final views and the top's stages were not run on this machine, since none of them could have ended before the work here had to stop.
