Entries per tile
================

The plan sets ``ENTRIES`` from the first placed count, to the value that comes nearest 26,000 placed instances per tile. Run T3 placed 24,251 instances with 12 entries (2,425 scan flops, 52 clock gates, 3,503.7 um\ :sup:`2`), and run T4 placed 25,001 with 13 entries (2,605 scan flops, 56 clock gates, 3,680.8 um\ :sup:`2`). One entry adds about 750 instances and 177 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Entries
     - Placed instances
     - Source
   * - 12
     - 24,251
     - run T3
   * - 13
     - 25,001
     - run T4
   * - 14
     - about 25,750
     - estimate, 750 a entry
   * - 15
     - about 26,500
     - estimate

At placement 14 entries come nearest to 26,000. The count at hand-off also holds the clock tree and the hold buffers, which the plan's 26,000 includes, and which add about 1,000 to 1,500 instances on a tile of this size. With that, 13 entries give about 26,000 to 26,500 and 14 give about 26,750 to 27,250. We chose 13 and will confirm the choice from the routed count. The tile outline from T4 is 107.568 x 65.610 um at 52% starting utilization.

Timing moved from -19.3 ps (T3) to -38.8 ps (T4). The extra entry deepens the pick and the tag mux, and adds one load to every wake bit.
