Top clock tree, first trial
===========================

Run C5 built the top's func tree (``flow/cluster/cts.tcl``) on the C4 placement, with clock wires on M5 and LVT buffers, and turned off the insertion delay figure of the tile view, which was written before the tile had a tree. It failed: setup -294.6 ps and hold -336.3 ps at the top alone.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latency at SS (ps)
     - Skew (ps)
   * - 16 tile clock pins
     - 544 to 632
     - slew 710 to 783
   * - ``top_0`` flops (498)
     - 298 to 441
     - 144
   * - ``top_1`` flops (498)
     - 303 to 496
     - 193
   * - ``top_2`` flops (498)
     - 334 to 516
     - 182
   * - ``top_3`` flops (444)
     - 423 to 577
     - 154
   * - fabric flops (52)
     - 107 to 108
     - 1

Two causes. The tile abstract came from placement, so each tile clock pin loaded its clock mux with 101 fF of unbuffered flops, which a view from the tile's tree replaces by one buffer input. Inside the top's groups the tree builder did not balance the gated branches (the lane and result-bus clock gates) against the free ones. The next trial takes the tile view from run T5's tree, launches the tile pins about 266 ps early (the mean insertion delay of the tile's two trees at SS in run T5), and lists the gated nets for the tree builder.
