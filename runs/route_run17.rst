Run 17: run 16's tree with setup repair after the second slew repair, and the padding trials at the dense spot
==============================================================================================================

Run 17 is ``make gds`` on the flow of commit ``a74c724`` in a scratch build that started from run 15's placed
database (the placement stage and everything before it are unchanged, so their stamps matched), with 7 threads
(``NUM_CORES=7`` on the command line). Against run 15 it changes the tree step and the global-route stage:

- the tree of run 16: two clkbuf_16 levels above the leaf cells, and the insertion table printed after the clock
  nets' estimate;
- three clkbuf_2 stages on the hclk branch of test_clk, as in run 15 (run 16 had five, and failed shift hold at the
  AHB inputs);
- antenna repair at global route as in run 15 (three rounds, 20% of the ratio in hand), then slew and capacitance
  again with the diodes in place (30% of the slew limit in hand, as in run 16), then ``repair_timing -setup`` and
  ``repair_timing -hold`` on global-route parasitics, then two more rounds of diodes at 20%.

Run 17b ran beside it on commit ``4e683c4``: run 17's flow and, at the tree step's legalization only, a free site to
the right of every cell whose 60 um neighbourhood has more than 75% of its rows covered (``flow/dense_padding.tcl``).
A first form of 17b padded at every legalization of the global-route stage as well and was stopped there (attempt F
in ``runs/dense_spot_attempts.rst``). Commit ``d0101c7`` set the flow back to run 15's settings, since run 17 misses
setup and hold, which run 15 meets.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
     - Run 17
   * - Tree step, its own table (placement parasitics, ss)
     - clk_dsp 3.845, clk_mem 3.123 ns
     - clk_dsp 3.719, clk_mem 2.883 ns
     - clk_dsp 3.719, clk_mem 2.883 ns (the same tree)
   * - Hold repair at the tree step
     - 279 endpoints
     - 121 endpoints, 104 buffers
     - 281 endpoints, 264 buffers
   * - Slew and capacitance repair before the diodes
     - 849 slew, 73 capacitance misses
     - 818 slew, 58 capacitance misses
     - 847 slew, 66 capacitance misses; 607 buffers in 484 nets
   * - Diodes and jumpers at global route, all rounds
     - 6,023 diodes, 268 jumpers
     - 9,881 diodes, 420 jumpers
     - 6,438 diodes, 316 jumpers
   * - Slew repair after the diodes
     - none
     - 1,028 slew, 21 capacitance misses; 264 buffers
     - 916 slew, 15 capacitance, 5 fanout misses; 209 buffers in 160 nets
   * - Setup repair after it (global-route parasitics)
     - none
     - none
     - 55 endpoints, worst -1.245 ns to -0.100 ns (5 buffers removed, 11 cells resized); stage's end: setup
       -0.00 ns, hold +0.05 ns, 12 antenna nets in the stage's check
   * - Global route overflow at the stage's end
     - 76
     - 0
     - 73 (58 on met3)
   * - Detailed route violations by iteration
     - ... 210, 148, 145 (bound of 20)
     - ... 271, 205, 180
     - 73,918, ... 440, 272, 250, 241, 231, 724, 159, 114, 111 (bound of 20)
   * - Violations left
     - 103 shorts, 41 metal spacing, 1 cut spacing
     - 108 shorts, 71 metal spacing, 1 cut spacing
     - 71 shorts (met1 65, met2 6), 40 metal spacing (met1 38, met2 2); 110 of 111 at x 800 to 1,100 um,
       y 500 to 700 um, none at run 16's second spot
   * - Detailed route time
     - 125 minutes, 8 threads
     - 135 minutes, 7 threads
     - 165 minutes, 7 threads, beside run 17b and the ECO trial

.. figure:: ltem_placed_run17.png

   Run 17 as routed, drawn by ``scripts/clock_picture.py placement`` from ``scripts/clock_tree_dump.tcl`` on its
   final database, without fill or power grid: the six SRAMs in blue, the logic density in grey, registers coloured
   by unit as in the README's picture of run 15, the trunks and test_clk branches in purple, and the root nets of the
   two-level tree in dark grey, which run from the eight root buffers beside each root cell to taps across the band
   and into the outer strips. The bar in the lower left is 500 um.

Sign-off run on run 17
----------------------

``signoff run signoff/ltem.toml -j 8`` on run 17's database in the scratch build, with run 15's pending list and
record, so ``record`` fails on the moved figures; the lock check was not applicable in that folder. It is not the
recorded run. ``SIGNOFF FAIL``: 22 passed; failed slack and record; open routing, antenna, drc, lvs and electrical.
Own scripts on the same database: ``make clock-insertion``, ``make gray-spread`` and ``make check-floorplan``; the
other own scripts were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (recorded)
     - Run 17
   * - Setup, func and capture, ss
     - +0.114 ns
     - -0.252 ns: one endpoint, ``running`` to ``u_dn.int_delay[3]``, through ``place7879``, whose net carries
       779.3 fF against 353.4 fF and a 5.709 ns slew at its loads
   * - Hold
     - met in every mode and corner (+0.025 ns at ff)
     - capture: -0.059 (ss), -0.041 (tt), -0.020 ns (ff), one endpoint, ``s_ahb_haddr[7]`` to
       ``u_regs.data_addr[7]``; shift: -0.003 ns at ff, one endpoint; func met
   * - Slew pins over 1 ns, ss / tt / ff
     - 1,821 / 156 / 3
     - 285 / 79 / 29; the worst, 5.709 ns at ss, at two diodes of ``place7879``'s net
   * - Capacitance pins over, ss
     - 17 (worst 277.3 fF)
     - 3 (worst ``place7879`` 779.3 fF; ``dn_seg_d2[19]`` 395.9 fF against 206.9 fF)
   * - Antenna nets
     - 147
     - 147 (worst ratio 916.6 against 400)
   * - Routing (sign-off's count) / LVS shorts / DRC results
     - 136 / 19 / 35
     - 101 / 16 / 30 (m1.2 27, m2.2 3)
   * - Clock slew at tt, clocks check
     - 143.9 ps, pass
     - 145.5 ps, pass
   * - Power, tt workload; IR drop
     - 96.75 mW; 0.039%
     - 94.92 mW (clock 18.16 mW); passes
   * - Cell area
     - 678,840 um2
     - 682,780 um2
   * - Bench, gatesim, coverage, mutants, equivalence, crossings
     - pass
     - pass (unchanged RTL)

Clock insertion on the routed database (``make clock-insertion``, flow SPEF, ss):

.. list-table::
   :header-rows: 1

   * - Tree
     - Run 15 func / shift
     - Run 17 func / shift
     - Run 17 skew (limit 0.6)
   * - clk_dsp (cap 3.2)
     - 4.023 / 4.238 ns
     - 3.938 / 4.130 ns
     - 0.935 ns (0.770 in run 15)
   * - clk_mem (cap 3.2)
     - 3.314 / 4.241 ns
     - **3.024** / 3.966 ns
     - 0.647 ns (0.919)
   * - hclk (cap 4.0)
     - 3.210 / 4.139 ns
     - 3.021 / **3.991** ns
     - 0.723 ns (0.724)
   * - test_clk across the three trees, shift
     - 0.919 (ss), 0.382 ns (ff)
     - 0.935 (ss), 0.375 ns (ff)
     -

Gray spread passes (worst 1.289 ns at ss against 4.0, longest path 1.994 ns against the 3.0 ns bound) and the
floorplan check passes (8 chains of 1,024 to 1,025 flops, 2 lockup latches, full scan).

What run 17 shows
-----------------

- The setup repair after the second slew repair works at global route (-1.245 to -0.00 ns), and the repeater string
  of run 16 is gone. The one setup miss left after routing is a single net: ``place7879`` drives 20 loads and their
  diodes through 779 fF of routed wire, which also makes the worst slew and the worst capacitance of the run. It is
  the kind of miss that a repair after routing would fix, which the ECO stage cannot yet route
  (``runs/eco_trials.rst``).
- The hold misses are at one AHB input in capture and one register pair in shift at ff; the tree step's hold repair
  saw 281 endpoints with three test-clock stages on the hclk branch, against 121 with five in run 16.
- Going back to run 15's diode settings removed run 16's second crowded spot; the router left 111 violations, all
  but one in run 15's spot, against 145 in run 15.
- clk_mem meets its cap in func (3.024 ns) and hclk in shift (3.991 ns); clk_dsp stays over (3.938 ns), and only
  clk_mem's skew improved.

Run 17b
-------

Run 17b (commit ``4e683c4``, the same scratch start with 7 threads) padded 11,135 cells at the tree step. Its tree
step and global-route stage gave the same kind of figures as run 17 (setup -0.36 ns at one endpoint and hold
+0.03 ns at the stage's end, 15 antenna nets in its check, 6,587 diodes), and the detailed router did worse in every
iteration compared: 76,129 violations in the first against 73,918, and 671 after the 16th against 241. No sign-off
run was made on it. The padding at the tree step is therefore not kept (attempt G in
``runs/dense_spot_attempts.rst``).
