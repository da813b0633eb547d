The tree step's insertion table leaves out the clock wires
=========================================================

The tree step (``flow/cts_post.tcl``) prints an insertion table per clock from ``flow/clock_report.tcl``. On run 15
it gave clk_dsp 2.180 ns and clk_mem 2.118 ns at ss, where ``scripts/clock_insertion.sh`` reads about 3.8 ns on
the same tree. The session order explains it. The flow's tree script estimates placement parasitics while the
placed stage's constraints still hold the clocks ideal, and the estimator leaves every net of an ideal clock out.
``cts_post.tcl`` then reads the constraints with the tree built, which makes the clocks propagated, and sources
``clock_report.tcl`` before it estimates again. The table therefore times every clock net with no wire at all.
``repair_timing`` runs after the second estimate and sees the clock wires, so the repair itself is not misled:
only the table is.

Reproduced on run 15's tree-step database (``4_cts.odb``) in one session that repeats the flow's order: the
table as in the log (A), then the same table after ``estimate_parasitics -placement`` with the clocks propagated
(B). ss_100C_1v60, func constraints of the flow, 5% derates, placement parasitics. The session script is
``faithful.tcl`` in a scratch folder, built from the flow's scripts; it is not committed.

.. list-table:: clk_dsp to its latest register, ns
   :header-rows: 1

   * - Stage
     - Budget
     - A, clock nets without wires
     - B, with wires
   * - pin to controller
     - 0.50
     - 0.275
     - 0.572
   * - through controller
     - 1.00
     - 0.582
     - 0.742
   * - tree to leaf clock gates
     - 1.00
     - 0.941
     - 2.120
   * - leaf clock gates to registers
     - 0.50
     - 0.382
     - 0.412
   * - pin to the latest register or macro
     - 3.20
     - 2.180
     - 3.845

clk_mem reads 2.118 ns in A and 3.123 ns in B. Along one clk_dsp path in B the trunk buffer drives 0.217 pF
(0.341 ns slew), the root buffer 0.289 pF (0.446 ns) and the region buffer 0.246 pF (0.381 ns), each a single
``clkbuf_16``; in A the same nets read 0.006, 0.039 and 0.079 pF. The tree's levels are therefore loaded well past
the point where a ``clkbuf_16`` keeps its edge, and the tree from the root buffers to the leaf clock gates takes
2.1 ns against its 1.0 ns budget.

Consequences

- The tree-step tables in the records before run 15 are low by the clock wires in the same way. The trials of
  ``runs/clock_distribution.rst`` were judged on ``scripts/clock_insertion.sh``, which estimates with the clocks
  propagated, so their figures stand.
- The test_clk padding (``LTEM_PADS_CLK_MEM``, ``LTEM_PADS_HCLK``) was set by hand because the tree step's own
  session read test_clk about 2 ns early; this is the same cause.
- The fix is to estimate after the constraints are read with the tree built, ahead of ``clock_report.tcl``. It
  changes the tree stage's port-delay reference registers, which ``at_mean_arrival`` picks in that session, so it
  waits for the next run from the tree stage and was not made in run 15.
- The next clock work is in the tree's levels: shorter spans per buffer or more buffers per level, judged on B's
  figures.

Run 16 moved the estimate ahead of the table (``read_sdc``, ``estimate_parasitics -placement``, then the table, in
``flow/cts_post.tcl`` of commit ``582940d``). The table then read clk_dsp 3.719 and clk_mem 2.883 ns on that run's
two-level tree, the figures that the scratch measurement of ``runs/clock_levels_run15.rst`` gave for the same tree.
An estimate before ``read_sdc`` does not serve: the clocks are still ideal then, the resizer leaves their nets out,
and the table and the repair after it both saw clock nets without wires. The change went back with the rest of run
16's flow (``runs/route_run16.rst``) and comes again with the next tree run.
