Clock trees in four fixed levels
================================

Run 9 rebuilt the trees of run 5's placement with ``flow/clock_trunk.tcl`` ahead of the tree builder. The three
earlier attempts in ``trial_clock_tree.rst`` changed where the controller sat or how the gates were inferred, and
all came out near 6.3 ns. This one changes the tree itself:

- The controller cells are locked where placement left them, beside the pin. In the stock tree the OR cell had
  moved to the die centre, with an unbuffered wire to it from the pin.
- Each leaf clock gate is copied until every copy drives at most 16 registers within 60 um, and each copy is
  placed at the centroid of its registers. Registers behind a gate then need no buffer after it.
- Sinks not behind a gate go behind ``clkbuf_8`` leaf buffers under the same limits. Above the leaf cells come
  ``clkbuf_16`` taps (at most 12 loads within 250 um), region buffers and root buffers beside the controller, so
  every sink passes exactly root, region, tap and leaf.
- The tree builder is given ``-clk_nets test_clk`` and buffers only that net.

Every figure below is from ``flow/clock_report.tcl`` and ``scripts/clock_insertion.sh`` straight after the tree step,
at ss_100C_1v60 with 5% derate, on placement parasitics. Run 9's stock column is the stock tree built again on the
same database, which repeated run 5 exactly.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Budget or cap
     - clk_dsp, stock
     - clk_dsp, four levels
     - clk_mem, stock
     - clk_mem, four levels
   * - Pin to controller
     - 0.5
     - 0.589
     - 0.168
     - 0.589
     - 0.177
   * - Through controller
     - 1.0
     - 1.539
     - 0.815
     - 1.051
     - 0.631
   * - Tree to leaf clock gates
     - 1.0
     - 2.377
     - 2.202
     - 1.829
     - 1.796
   * - Leaf clock gates to registers
     - 0.5
     - 1.774
     - 0.535
     - 1.425
     - 0.524
   * - Latest sink
     - 3.2
     - 6.278
     - 3.720
     - 4.895
     - 3.129
   * - Skew (spread of the late arrivals)
     - 0.6
     - 2.210
     - 1.014
     - 1.796
     - 0.642

hclk fell from 5.295 to 3.073 ns against its 4.0 ns cap, with 0.613 ns of skew. Two intermediate versions gave
5.228 ns (own trunk, gates split by count only, tree builder below the taps) and 3.879 ns (four root buffers in
place of six). The four-level tree has 774 ``clkbuf_16`` and ``clkbuf_8`` cells (14,200 um2) where the stock tree
had about 1,770 buffers (35,000 um2), and 976 gate copies add 22,000 um2, so the clock cells grow by about 900 um2.

clk_dsp still misses its cap by 0.52 ns. The three stages from the root buffers to the taps take 2.2 ns because
the sinks cover the whole die, including the south channel and the strip above the north staging macros, and each
long stage of a ``clkbuf_16`` driving 0.2 to 0.4 pF costs 0.6 to 0.8 ns at the slow corner. The pin, the
controller and a leaf gate take another 1.5 ns. Run 10 keeps most logic out of the two outer strips (see
``global_route_south_row.rst``), which also shortens the tree. Hold, setup after the tree and routed parasitics
were not measured in run 9.
