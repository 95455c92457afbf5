Tile clock tree and global route
================================

Run T5 took the 13-entry tile (T4) through the clock tree, hold repair and global route, and stopped there, because setup was far off. Nothing was detail-routed.

The tree has a BUFx12 root and 534 buffers, and runs through all 56 clock gates. One buffer at the root of ``clk_a`` balances the two trees. Figures are from placement parasitics, with clock wires at M5's resistance::

    SS clk_a: 1302 flops, insertion delay mean 269.8 ps, min 250.0, max 278.9, skew 28.9 ps
    SS clk_b: 1303 flops, insertion delay mean 262.5 ps, min 240.4, max 271.9, skew 31.4 ps
    SS both: skew 38.4 ps, clk_b mean minus clk_a mean -7.3 ps
    FF both: skew 22.3 ps, clk_b mean minus clk_a mean -4.7 ps
    Clock pin slew at SS: worst 34.0 ps

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, func, SS (WNS / TNS, ps)
     - Hold, func, FF (ps)
     - Setup / hold, shift (ps)
   * - Tree built, before repair
     - -62.9
     - -15.5
     - not run
   * - After repair
     - -56.1 / -2399
     - 9.4
     - not run
   * - After hold repair in shift, then func
     - -53.6 / -2288
     - 10.0
     - 738.3 / 10.0
   * - Global route, before repair
     - -104.9 / -4873
     - -0.7
     - not run

Hold buffers are 1,670 cells of 121.7 um\ :sup:`2`, 3.06% of the cell area (limit 8%). Global route had no overflow and 341,138 um of wire. Layer use was M2 74%, M3 65%, M4 56%, M5 33% and M6 43%, and all six reserved M6 bands stayed open.

Of the failing endpoints at global route, 52 are wake to ready paths, 15 are clock gate enables and 9 are grant outputs. The causes read from the paths:

- The port buffers that ``buffer_ports`` inserts are pulled by global placement towards their loads, 12 to 54 um below their pins. The pin net of ``wake_tag[23]`` then carries 19 fF, 45 ps of delay and 71 ps of slew, against about 10 ps for a buffer at its pin.
- The wake budget of 440 ps also carries the 30 ps uncertainty and the derate between the two trees. The input delay counts from the mean of ``clk_a`` while half of the ready flops capture on ``clk_b``, and with two clock ports there is no common path to credit.
- The enables of the operand clock gates are checked at the gate's clock pin, which the tree reaches about 150 ps before the flops, and the gate has 74 ps of setup. A result tag to a gate enable misses by 42.7 ps against the 500 ps result budget.
- Placement parasitics were optimistic: the worst slack went from -53.6 to -104.9 ps at global route.

Next run: port buffers held at their pins before global placement, a review of the tile's share of the grant loop against flat timing with both trees, and the gate enables (either a wider result budget or a registered enable). Detailed routing waits for these.

Run T6 repeated T4 and T5 with the port buffers held at their pins. ``flow/tile/global_place.tcl`` now puts every port buffer into a strip of 12 rows under the pin edge, on either side of the grant region, and the buffers whose pins face the grant region into the grant region's group (547 and 321 buffers). The run was made from a clean checkout of the committed flow with that change, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Point
     - T4 / T5 (ps)
     - T6 (ps)
   * - Placement, setup WNS / TNS
     - -38.8 / -1022.3
     - -32.0 / -391.2
   * - After the tree and hold repair, setup WNS / TNS
     - -53.6 / -2288
     - -55.6 / -843.0
   * - Hold at FF after hold repair
     - 10.0
     - 10.0
   * - Global route, setup WNS / TNS
     - -104.9 / -4873
     - -68.4 / -3166.5
   * - Global route, hold
     - -0.7
     - 0.4
   * - Clock trees at SS, skew over both, clk_b minus clk_a
     - 38.4, -7.3
     - 27.9, +7.1
   * - Hold buffers, share of cell area
     - 3.06%
     - 2.97%

Global route again had no overflow (356,854 um of wire). The worst paths are still the wake inputs to the ready flops (-68.4 ps, ``wake_tag[41]`` to ``entry[6].u_entry.u_src2.ready``) and the grant outputs (-63.0 ps), 8 ps past the line at which we start detailed routing. The placed instance count is 25,388. The remaining causes are the budget split and the clock gate enables listed above.
