Run 26: the post-route repair with the router's patches kept
==============================================================

Run 26 is run 25 (``runs/route_run25.rst``) with one change in ``flow/post_route.tcl``: ``::ltem_pr_extract``
copies every routed signal and clock wire before ``extract_parasitics`` and lays the copies back after it, so that
the router's patches for the minimum-area rule survive the hook's two extractions. Run 25's database had lost them
and failed sign-off on 1,789 met3 minimum-area results. Run 26 started from run 19's global-route database in a
scratch build, with the flow files of commit ``db5e1a9`` and the hook switched on (``POST_DETAIL_ROUTE_TCL``), on
14 threads: ``make route`` from 09:24 to 10:47 UTC, then ``make gds``.

The route stage
---------------

- The first detailed route repeated run 19's and run 25's: 72,599 violations after the 0th iteration, 0 at the
  end, in 55 minutes.
- The hook's figures (``reports/post_route_repair.rpt``; flow SDC, the hook's own extraction with the kit's rules,
  slow and fast corners) are run 25's to the last digit: slew misses at ss 1,019 before the repair, 346 after
  ``repair_design``, 304 after the long-net buffers (17 buffers on 10 nets) and after the take-back (25 cells, 1
  buffer), 604 on the final extraction; capacitance misses 16, 15, 9, 9 and 11; setup at ss +0.277 ns throughout;
  hold at ff -0.060 ns before and -0.061 ns after (flow SDC; the hold repair is off).
- Both extractions laid every wire back: 82,794 wires before the repair and 82,849 after it.
- The reroute after the repair went from 7,124 violations to 0 in nine iterations (run 25: 7,125). The diode round
  put 579 diodes, took 142 out again (on nets through the dense spot or standing in it), laid 1,550 wires back and
  routed 105 nets again; its route went from 3,245 to 0.
- Antenna nets (the router session's ``check_antennas``): 127 before the repair, 67 after the diode round.

The sign-off run
----------------

``signoff run signoff/ltem.toml --record -j 8`` on run 26's final database, from this checkout at commit
``b079e8f`` (hook switched on, pending list written for it before the run): ``SIGNOFF OPEN``, 26 passed, open
antenna, clocks and electrical (``runs/signoff_run26.rst``). It is the recorded run. Against run 19's recorded run
and run 25's run:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19
     - Run 25
     - Run 26
   * - Verdict
     - OPEN, 26 passed
     - FAIL, 24 passed
     - OPEN, 26 passed
   * - Routing
     - 0 violations
     - 1,789 met3 minimum-area and 1 met1 results (patches dropped)
     - 0 violations
   * - DRC (kit deck)
     - clean
     - 1,789 m3.6, 8 m1.1, 4 m1.2
     - clean
   * - Antenna nets
     - 127
     - 67
     - 67
   * - Slew misses at ss / tt / ff
     - 1,286 / 92 / 0
     - 698 / 74 / 0
     - 698 / 74 / 0 (worst 2.241 ns at ss, ``ANTENNA_2841/DIODE``, on a net through the dense spot)
   * - Capacitance misses at ss / tt / ff
     - 18 / 3 / 3
     - 12 / 1 / 1
     - 12 / 1 / 1; worst ``place7888/X`` 293.8 fF at ss (limit 198.7 fF), a driver on a net through the dense
       spot; the SRAM output u_coef_ram[1] dout0[31] 29.58 fF at tt and 27.97 fF at ff (limit 27.56 fF; run 19
       304.4 fF at ss)
   * - Setup, hold (worst over every mode and corner)
     - +0.258, +0.042 ns
     - +0.258, +0.038 ns
     - +0.258, +0.038 ns
   * - Clock slew at tt
     - 196.19 ps, 336 pins
     - 191.11 ps, 336 pins
     - 191.11 ps, 336 pins
   * - Power at tt (workload)
     - 94.41 mW
     - 94.43 mW
     - 94.43 mW
   * - LVS, IR, macros, bench, coverage, mutants, gate-level simulations, equivalence, crossings
     - pass
     - pass
     - pass

Run 25's 1,789 minimum-area results are gone, with every other figure of run 25 kept: the patch-preserving
extraction was the whole difference. The m1.1 and m1.2 results of run 25 (8 and 4) are gone too.

The project's own scripts
-------------------------

On run 26's final database (scratch build, the flow files of ``b079e8f``), one script at a time after ``make
gds``:

- ``make handoff``, ``make insertion-report``, ``make check-lef``: pass.
- ``make gray-spread``: pass, 8 buses of 80 bits within 4.0 ns at both corners.
- ``make scan-shift``: pass, 1,089 pattern bits through each of 8 chains of 1,024 to 1,025 registers.
- ``make trigger``: pass, 200 triggers in each fast domain at zero delay and with SDF at ss and ff, 2 fast pulses
  each; shortest low at ss 6.090 ns on clk_dsp against 5.625 ns.
- ``make clock-insertion``: 10 of 32 rows miss, as in runs 19 and 25: clk_dsp 4.025 ns and clk_mem 3.244 ns in func
  and capture at ss (cap 3.2 ns), 4.218 and 4.189 ns on test_clk in shift; hclk 2.831 ns in func and 3.959 ns in
  shift (cap 4.0 ns); skew clk_dsp 0.774, clk_mem 0.740, hclk 0.613 ns (limit 0.6 ns); test_clk across the three
  trees 0.872 ns at ss and 0.354 ns at ff. Every row at ff passes.
- ``make check-views``: 3 findings, ``s_ahb_hrdata[13]`` hold at ss in func, shift and capture, where the view
  differs from flat timing by 9.676 ns against the 9.5 ns that the read-data row of
  ``handoff/view_differences.tsv`` states.
- ``make latency`` (17 cycles on both legs, limit 23), ``make four-state`` and ``make check-register-map``: pass
  (RTL and register map, unchanged since the freeze).

Picture
-------

``runs/ltem_placed_run26.png``: ``scripts/clock_tree_dump.tcl`` and ``scripts/clock_picture.py placement`` (1600 pixels wide) on
run 26's final database, in the style of run 19's picture (registers coloured by unit, trunks purple, root nets
dark grey, 500 um bar in the lower left).

What follows
------------

The repair after routing is now part of the recorded flow. The misses left are on the nets routed through the
band's dense spot, which the repair leaves alone since no reroute there converged (runs 22 to 24), and the clock
slew behind the 80 um gate groups. Run 27 (``runs/route_run27.rst``) tried a last diode round that reaches the
spot's nets; its route left 95 violations in the spot after 15 iterations, and the round was taken back.
