Run 16: a two-level tree, heavier antenna repair and slew repair after the diodes
=================================================================================

Run 16 is ``make route`` and ``make gds`` on commit ``582940d`` in a scratch build that started from run 15's placed
database (the placement stage and everything before it are unchanged from run 15, so their stamps matched), with 7
threads (``NUM_CORES=7`` on the command line) up to the detailed route and 8 for the finish. It changes the tree
step and the global-route stage only:

- the tree has two clkbuf_16 levels above the leaf cells (taps of at most 24 leaf cells within 300 um, eight root
  buffers beside the root cell) in place of three, trial 1 of ``runs/clock_levels_run15.rst``;
- the hclk branch of test_clk has five clkbuf_2 stages in place of three, since the hclk tree lost most delay;
- the tree step's insertion table is printed after the clock nets' estimate (``flow/cts_post.tcl``), so it now
  counts their wires (``runs/tree_step_report.rst``);
- antenna repair at global route runs five rounds with 30% of the ratio in hand (three rounds and 20% in run 15),
  then slew and capacitance are repaired once more with the diodes in place and 30% of the slew limit in hand, then
  two more rounds of diodes.

Two earlier starts of this run were stopped at the tree step: the first estimated the clock nets before the
constraints made them propagated, so the table and the repair saw no clock wires (72 hold endpoints against 121),
and the second only reworded a comment. A third start ran its global route with less met1 and met2 in 22 dense
tiles and was stopped after the first route (``runs/dense_spot_attempts.rst``, attempt "tiles").

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Tree step, from its own table (placement parasitics, ss, clock wires counted)
     - clk_dsp 3.845, clk_mem 3.123 ns (2.180 and the like in the stage's log, without wires)
     - clk_dsp 3.719, clk_mem 2.883 ns
   * - Hold repair at the tree step
     - 279 endpoints
     - 121 endpoints, 104 cells
   * - Global route overflow
     - 76 after its congestion iterations
     - 0 at the first pass
   * - Slew and capacitance repair before the diodes
     - 849 slew, 73 capacitance misses
     - 818 slew, 58 capacitance misses; 665 cells resized, 547 buffers in 453 nets
   * - Hold repair at global route
     - 18 endpoints, 9 buffers
     - 29 endpoints, 29 buffers
   * - Antenna repair at global route
     - 961 violations; 268 jumpers, 6,023 diodes; 31 nets left
     - 1,136 violations; 420 jumpers and 9,881 diodes in all rounds; 17 pins left in the stage's check
   * - Slew repair after the diodes (30% margin)
     - none
     - 1,028 slew, 21 capacitance misses; 936 cells resized, 264 buffers in 224 nets
   * - Detailed route violations by iteration
     - 74,767 ... 210, 148, 145 (bound of 20)
     - 75,518, 49,582, 47,169, 17,286, 7,422, 4,218, 2,587, 1,971, 1,615, 1,153, 848, 600, 548, 352, 303, 229,
       224, 533, 271, 205, 180 (bound of 20)
   * - Violations left
     - 103 shorts, 41 metal spacing, 1 cut spacing
     - 108 shorts, 71 metal spacing, 1 cut spacing
   * - Antenna nets after routing, router's check
     - 147 (sign-off's count)
     - 134
   * - Detailed route time
     - 125 minutes, 8 threads
     - 135 minutes, 7 threads

Where the router stops
----------------------

110 of the 180 violations lie in run 15's spot (x 800 to 1,050 um, y 500 to 650 um). The other 70 lie in a new
spot at x 1,650 to 1,710 um, y 650 to 750 um. In the 80 x 100 um box there the routed database holds 2,878 um2 of
scan flops, 1,079 um2 of diodes (13% of the box), 428 um2 of clock gate copies and 250 um2 of clkbuf_16: the heavier
antenna repair put about 430 diodes into one corner of the band's east part. The diodes took the antenna nets only
from 147 to 134 and the router's violations from 145 to 180. Heavier diode repair at global route is therefore
not the way to the antenna rule here; the remaining nets need a repair after detailed routing, which needs the
ECO reroute (``runs/eco_trials.rst``).

Sign-off run on run 16
----------------------

``signoff run signoff/ltem.toml -j 10`` on run 16's database, with run 15's pending list and record, so ``record``
fails on the moved figures; it is not the recorded run. ``SIGNOFF FAIL``: 23 passed; failed slack and record; open
routing, antenna, drc, lvs and electrical. Own scripts on the same database: ``make clock-insertion``,
``make gray-spread`` and ``make check-floorplan``; the other own scripts were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (recorded)
     - Run 16
   * - Setup, func and capture, ss
     - +0.114 ns
     - -2.817 ns: one path, SRAM ``u_coef_ram[1]`` dout0[26] to ``coef_data[58]``
   * - Hold, shift
     - +0.126 (ss), +0.059 (tt), +0.025 ns (ff) at worst over the modes
     - -0.147 (ss, 2 endpoints), -0.055 (tt, 1), -0.036 ns (ff, 10): AHB inputs (``s_ahb_haddr``,
       ``s_ahb_hwdata``) into register-file flops; func and capture hold +0.042 ns at ff
   * - Slew pins over 1 ns, ss / tt
     - 1,821 / 156
     - 149 / 2 (worst 1.805 ns at ss)
   * - Capacitance pins over, ss
     - 17 (worst 277.3 fF)
     - 2: SRAM ``u_dn_read_ram`` dout1[4] at 183 fF against 27.56 fF, and one buffer at 233.8 fF against
       198.7 fF
   * - Antenna nets
     - 147
     - 134
   * - Routing (sign-off's count) / LVS shorts / DRC results
     - 136 / 19 / 35
     - 169 / 13 / 51 (m1.2 39, m2.2 10, ct.2 1, m1.7 1)
   * - Clock slew at tt, clocks check
     - 143.9 ps, pass
     - 147.4 ps, pass
   * - Power, tt workload; IR drop
     - 96.75 mW; 0.039%
     - 94.97 mW (clock 18.22 mW); 0.039%
   * - Cell area
     - 678,840 um2
     - 690,626 um2
   * - Bench, gatesim, coverage, mutants, equivalence, crossings
     - pass
     - pass (unchanged RTL)

Clock insertion on the routed database (``make clock-insertion``, flow SPEF, ss):

.. list-table::
   :header-rows: 1

   * - Tree
     - Run 15 func / shift
     - Run 16 func / shift
     - Run 16 skew (limit 0.6)
   * - clk_dsp (cap 3.2)
     - 4.023 / 4.238 ns
     - 3.959 / 4.133 ns
     - 0.959 ns (0.770 in run 15)
   * - clk_mem (cap 3.2)
     - 3.314 / 4.241 ns
     - **3.100** / 4.036 ns
     - 0.749 ns (0.919)
   * - hclk (cap 4.0)
     - 3.210 / 4.139 ns
     - 2.788 / **4.330** ns
     - 0.441 ns, passes (0.724)
   * - test_clk across the three trees, shift
     - 0.919 (ss), 0.382 ns (ff)
     - 1.156 (ss), 0.448 ns (ff)
     -

Gray spread passes (worst 1.261 ns at ss against 4.0, longest path 1.996 ns against the 3.0 ns bound) and the
floorplan check passes (8 chains of 1,024 to 1,025 flops, 2 lockup latches, full scan).

What run 16 shows
-----------------

- Slew repair after the diodes works: slew misses at ss fell from 1,821 to 149 pins. But ``repair_design`` is not
  timing-driven, and nothing repaired setup after it. On the SRAM output net of ``u_coef_ram[1]`` dout0[26] it left
  a string of 26 repeaters (``wire11507`` to ``wire11941``, mostly ``clkbuf_2``) that takes 7.9 ns from the macro
  pin to ``coef_data[58]``. The next run needs a setup repair (``repair_timing -setup``) after that repair, or a
  ``repair_design`` that may not string repeaters on nets already within their slew limit.
- The two-level tree meets clk_mem's cap in func (3.100 ns) and hclk's skew, and cuts clk_dsp by 0.06 ns in func;
  clk_dsp's skew grows to 0.959 ns. The fifth test-clock stage on the hclk branch is one too many: the hclk tree now
  ends 0.2 ns after the others in shift (4.330 against 4.133 ns), over its 4.0 ns cap, and shift hold at the AHB
  inputs into the hclk domain fails at every corner. Four stages, or three as before, is the next setting.
- The heavier diode repair (30% margin, five rounds, 9,881 diodes) cut the antenna nets only from 147 to 134 and made
  the second dense spot with 70 router violations. It goes back to three rounds at 20%.

The flow was set back to run 15's settings (commit ``8af9e81``), since run 16 misses setup and hold, which run 15
meets. The recorded sign-off run, ``signoff/pending`` and the README's targets stay those of run 15.
