Trial clock tree against the clk_dsp stage budget
=================================================

Run 5 (commit ``62d2fa4``) built a trial tree on its placement with the stock tree builder and
``-no_insertion_delay``, and ``flow/clock_report.tcl`` measured each stage of clk_dsp and clk_mem at the slow
corner with 5% derate (``build/flow/reports/clock_insertion.txt``)::

   clk_dsp insertion in ns to u_dn.u_range.base_reg[9]$_DFFE_PN0P_/CLK
     stage                                budget measured
     pin to controller                      0.50    0.589
     through controller                     1.00    1.539
     tree to leaf clock gates               1.00    2.377
     leaf clock gates to registers          0.50    1.774
     pin to the latest register or macro    3.20    6.278
     pin to the earliest register or macro           3.680

   clk_mem insertion in ns to u_axi_master.write_buffer[465]$_DFFE_PN0P_/CLK
     pin to the latest register or macro    3.20    4.895
     pin to the earliest register or macro           2.803

The cap of 3.2 ns is missed by 3.08 ns on clk_dsp and 1.70 ns on clk_mem, so R11 stands. Three stages cause it:

- Through the controller, the integrated gate and the OR cell take 1.54 ns, half a nanosecond over budget, with
  the OR driving the whole tree's root.
- From the controller at the west pin the tree spans about 1.8 mm to the east staging macros and the AXI4 logic,
  and takes 2.38 ns to the leaf gates.
- Flat synthesis gives one clock gate to each enable, and some enables serve registers spread over several
  hundred micrometres, so the leaf gates add another 1.77 ns.

An earlier trial in run 2 without ``-no_insertion_delay`` had about 3.3 ns of delay buffers that the tree builder
added to match the macro and gated branches to the register branches; that setting is now in ``flow/config.mk``.

Two more attempts on run 5's placement and RTL, neither committed, measured the same stages:

.. list-table::
   :header-rows: 1

   * - clk_dsp stage (ns)
     - Budget
     - Run 5, stock builder with ``-no_insertion_delay``
     - Run 6, controller cells locked at the pin during the tree
     - Run 7, clock gates inferred per module
   * - Pin to controller
     - 0.5
     - 0.589
     - 0.591
     - 0.600
   * - Through controller
     - 1.0
     - 1.539
     - 1.217
     - 1.529
   * - Tree to leaf clock gates
     - 1.0
     - 2.377
     - 2.742
     - 2.559
   * - Leaf gates to registers
     - 0.5
     - 1.774
     - 1.774
     - 1.781
   * - Latest sink
     - 3.2
     - 6.278
     - 6.323
     - 6.469

In run 6 the tree builder no longer moved the controller's OR cell from the pin to the middle of its sinks, about
900 um away, so the controller stage fell by 0.32 ns, but the same distance then appeared in the tree. In run 7
synthesis inferred the gates module by module (166 gates against 161, 77,197 cells); the leaf stage did not move,
because most gates already served registers of one unit. Neither attempt changes the total, which follows from
the distance between the west pin and the sinks and from the tree's depth after the gates.

The next steps, none run yet: clock gates kept within one unit by synthesizing them per module, a trunk of our own
from the controller to the band's centre with the sinks moved to its taps, and, where the budget still fails, a
gate level removed as the plan allows. Timing repair after the tree is off until then (``flow/cts_post.tcl``),
because with trees this far apart it started at -10.5 ns and made little progress.
