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

The next steps, none run yet: clock gates kept within one unit by synthesizing them per module, a trunk of our own
from the controller to the band's centre with the sinks moved to its taps, and, where the budget still fails, a
gate level removed as the plan allows. Timing repair after the tree is off until then (``flow/cts_post.tcl``),
because with trees this far apart it started at -10.5 ns and made little progress.
