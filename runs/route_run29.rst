Run 29: the block rebuilt from synthesis with the fix of review finding L3
==========================================================================

Review finding L3 (``doc/design_review.rst``) is a rule of the specification that the frozen RTL breaks: a
``rst_mem_n`` while clk_dsp is stopped mid-stream starts a stream on its own. Its first fix, on the clk_mem side
alone, broke the restart latency of ``reset_short``. The second works on both sides of the handshake. The clk_mem
synchronizer of ``dsp_up`` resets to 1, and from its reset until it has seen ``dsp_up`` low the clk_mem side holds a
new level, ``mem_waiting``, which makes the clk_dsp side drop a held ``dsp_up`` at once and raise it only after
``mem_waiting`` has fallen. The idle count runs from the end of the reset. Three flops and a few gates are added.

On RTL, in a scratch clone of ``370a7bb`` with the change:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench run ``mem_reset_dsp_stopped``
     - passes; the first output pulse 36 clk_dsp cycles after clk_dsp returns
   * - ``signoff run --only design,bench``
     - design 14 of 14, bench 18 of 18
   * - The extra bench runs (``reset_ahb`` seeds 2 to 5, ``reset_short``, ``register_map``), and ``reset_short`` with
       seeds 1 to 80
     - all pass, with the bench's bound for a restart after ``rst_mem_n`` moved from 50 to 52 to 49 to 51 clk_dsp
       cycles
   * - ``signoff run --only mutants`` / ``--only coverage``
     - pass: 90% of all and of control mutants, the same draw and verdicts as run 26; lines 99.7%, branches 99.1%
   * - ``make four-state``, ``make latency``
     - pass; 17 cycles on both legs

A variant that starts the idle count when the wait for ``dsp_up`` low ends, as before, restarts in 52 to 54 and 47
to 49 cycles and fails both bounds on every seed, so the bound moves. The crossing check and the checks on
netlists need the rebuilt block.

The rebuild
-----------

The fix changes the RTL, so the block was rebuilt from synthesis in a scratch build with the flow of run 28 (two
diode rounds after routing) and a ``buf_4`` in place of the repair's ``buf_16`` at an SRAM output:
``make grt NUM_CORES=7`` from 15:34 to 16:06 UTC, then ``make route NUM_CORES=12`` from 16:34 (a first start at
16:16 was stopped to take the second diode round in).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (runs 26 and 28)
     - Run 29
   * - Clock gate copies on clk_dsp / clk_mem / hclk
     - 685 / 220 / 97
     - 675 / 205 / 97
   * - Hold endpoints and buffers at the tree step
     - 522 and 503
     - 545 and 467
   * - Global route: overflow, wire length
     - 0, 4,238,352 um
     - 0, 4,227,064 um
   * - Setup / hold at the end of the global-route stage (flow SDC)
     - +0.17 / +0.01 ns
     - +0.02 / +0.05 ns
   * - Router violations, iterations 0 to 15
     - 72,599, 46,819, 43,625, 15,243, 6,101, 3,261, 1,907, 1,213, 660, 564, 311, 66, 15, 11, 11, 8 (0 at the 22nd)
     - 68,541, 45,218, 42,744, 15,185, 6,647, 3,816, 2,818, 2,220, 1,727, 1,460, 924, 576, 556, 474, 467, 426

The floorplan check passed on run 29's placement (utilization 44.8%, band density 63.7%, eight chains of 1,024 to
1,026 flops). The route was stopped after its 15th iteration at 17:52 UTC, since it was no longer converging and
could not have ended with the repair and a sign-off run in the time left. The repair after routing, and with it the
``buf_4``, was never reached. The router's report after the 15th iteration puts 314 of the 426 violations at x 1,600
to 1,800 um, y 600 to 800 um, by the east edge where the AXI4 pins are, and 106 in the band's dense spot (x 700 to
1,200 um, y 500 to 700 um); 289 are shorts and 137 metal spacing. The dense spot held every router violation of runs
14 to 18 (``runs/route_run19.rst``). So the new netlist's placement makes a second congested area that run 19's
placement does not have, and the route that converges is particular to run 19's placement.

The fix stays out of the repository's RTL until a rebuild routes clean, since the recorded layout must match it.
The bench run ``mem_reset_dsp_stopped`` stays a listed miss.
