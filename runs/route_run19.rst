Run 19: leaf gate copies over 80 um, and the route that converges
===================================================================

The dense spot in the band's south half (x 800 to 1,100 um, y 500 to 700 um) held every router violation of runs 14
to 18. Counted on run 15's flow (run 19b's databases, 200 x 140 um window at x 900, y 520 um, taps, fill and decap
left out), the placement leaves it at 71% covered, the tree step takes it to 84% and the global-route stage to 87%.
Clock gate copies make 9.7 of the tree step's 13 points (11.9% of the area in the window at x 960, y 560 um), hold
buffers 2 to 3.

The tree step copies each clock gate until every copy drives at most eight registers within 40 um. Bisection of the
gated nets of run 15's placement (a scratch count with the tree step's own procedure) gives 1,584 gate cells with 40
um, 4.1 registers each, 127 of them in the window: the registers of one enable lie 40 to 80 um apart there. With 80
um the count falls to 1,165 (55 in the window). Run 19 makes that change (``flow/clock_trunk.tcl``, ``::gate_span``)
and nothing else in the tree.

Run 19 was built in a scratch build from run 15's placed database (the stages up to placement are unchanged since
run 15, and their stamps match), ``make cts NUM_CORES=3``, ``make grt NUM_CORES=7`` and ``make gds NUM_CORES=7``.
Its first global-route stage stopped on ``DPL-0033``: the third round of ``repair_antennas`` legalized a diode into the
two free sites beside a clkbuf_16, which the placement padding keeps. ``flow/global_route.tcl`` now legalizes the
diodes again with the padding, inside an incremental global route, before ``check_placement``; that stage then ran
through. The build later became ``build/`` of the repository, in which the sign-off run and the own scripts ran.

Two own scripts started side by side in that build raced on the stage stamps and rewrote ``grt.sha`` with the same
content but a new date, so make ran the global-route stage again and started two detailed routes; these were stopped.
The rewritten ``5_1_grt.odb`` matches the routed database cell for cell and net for net (103,643 cells, 82,996 nets),
its log the first run's figure for figure, and the logs of the first global and detailed route were put back from
the make output. After that the own scripts ran one at a time. Two comment-only edits of ``flow/clock_trunk.tcl``
(the header's statement of the leaf groups and of the clock slew) came after the run; the stamps were renewed for
them and the results dated after them, so make does not rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15's flow (run 19b)
     - Run 19
   * - Gate cells after the tree (copies on clk_dsp / clk_mem / hclk)
     - 1,595 (962 / 279 / 188)
     - 1,168 (685 / 220 / 97)
   * - Hold endpoints and buffers at the tree step
     - 279 and 260
     - 522 and 503
   * - Cover of the window at x 900, y 520 um: after the tree / after global route
     - 84.3% / 87.0%
     - 80.0% / 82.1%
   * - Cover of the window at x 960, y 560 um: after the tree / after global route
     - 87.7% / 91.1%
     - 83.1% / 85.5%
   * - Cell area after global route, taps left out (um2)
     - 678,836
     - 669,432
   * - Diodes and jumpers at global route
     - 6,023 and 268
     - 6,132 and 317
   * - Setup / hold at the end of the global-route stage (flow SDC, global-route parasitics)
     - -0.83 ns (TNS -19.94) / +0.03 ns
     - +0.17 ns (TNS 0) / +0.01 ns
   * - Router violations by iteration
     - 74,767, 47,075, 45,295, 17,299, 8,288 ... 145 at the 20th, 33 at the 31st, 18 at the 40th (its bound)
     - 72,599, 46,819, 43,625, 15,243, 6,101 ... 66 at the 11th, 8 at the 15th, 0 at the 22nd
   * - Detailed route
     - 3 h 26 min for the whole ``make gds`` on 8 threads, bound 40
     - 1 h 26 min on 7 threads
   * - Wire length
     - 3.18 m
     - 3.13 m

Run 19b is run 15's flow with the router's bound at 40 (commit ``8c118a6``), built from run 18b's global-route database;
its first 20 iterations repeat run 15's violation for violation, and it ends with 18 violations. It had no sign-off run.
A third build with the repair after routing switched on and a bound of 56 was started beside it and stopped after its
first iteration, to give its cores to run 19.

Probe sign-off run
------------------

``signoff run signoff/ltem.toml -j 8 --out build/signoff/probe`` on run 19's database, with run 15's pending list,
in the scratch build: ``SIGNOFF FAIL``, 22 passed; routing, drc and lvs failed only on their stale pending rows
(the router's checker, the kit's DRC deck and LVS find nothing), clocks failed on clock slew, record on power
(94.41 against 96.754 mW) and excepted endpoints (34,024 against 33,958); antenna and electrical open on their rows.

- Setup +0.258 ns at ss, hold +0.042 ns, over every mode and corner; slack 72 of 72.
- Antenna: 127 nets over the ratio (run 15: 147).
- Slew: 1,286 pins over 1 ns at ss (run 15: 1,821), 92 at tt (156), none at ff (3); worst on two diodes of one net,
  2.253 ns.
- Capacitance: 18 pins at ss, 3 at tt and ff; the worst is SRAM output u_coef_ram[1] dout0[31] at 304.4 fF (ss)
  against 27.56 fF, a routed net with no output buffer.
- Clock slew at tt: 196.19 ps against 150 ps at u_regs.up_seg_d2[40], 336 of 8,215 clock pins over (run 15: 143.9
  ps). The 80 um groups load the gate copies, which keep synthesis's gate master, with more wire: this is the cost
  of run 19's change, and sizing the copies by their load is the next step.

The pending list for the recorded run was written from this run (``signoff/pending``); the recorded run is in
``runs/signoff_run19.rst``.

Own scripts on run 19
---------------------

Run one at a time from the repository on run 19's database:

- ``check-floorplan``, ``latency``, ``gray-spread``, ``scan-shift``, ``four-state``, ``insertion-report``,
  ``check-lef``, ``check-register-map``: pass.
- ``clock-insertion``: 10 of 32 rows miss, all at ss: clk_dsp 4.029 ns in func and capture (run 15: 4.023), 4.214 ns
  on test_clk in shift (4.238); clk_mem 3.235 (3.314) and 4.168 ns (4.241); hclk 2.826 ns in func (3.210) and 3.956 ns
  on test_clk (4.139), both under its 4.0 ns cap now; skew clk_dsp 0.773 (0.770), clk_mem 0.724 (0.919), hclk 0.608
  ns (0.724); test_clk across the trees 0.867 ns at ss (0.919) and 0.351 ns at ff (0.382). Every row at ff passes.
- ``trigger``: fails at ss with SDF. The clk_dsp controller gives 2 test pulses instead of 3 in 5 of 200 shift windows
  (window 6 first); zero delay passes; the script stops at the first failing corner, so ff did not run. Run 15 passed.
  The cause is not found yet; the controllers' own registers are on the pin clock (0.977 to 1.080 ns at ss).
- ``check-views``: 3 findings, one port in three modes: hold at ``s_ahb_hrdata[13]`` at ss differs by 9.672 ns
  between the view and flat timing, over the read-data row's bound, which run 15's worst (9.213 ns at
  ``s_ahb_hrdata[5]``) set. The stated cause of that row (the view carries the read multiplexer's latest arrival for
  hold) fits it; the bound was not widened, and the finding stays listed.
- ``bench-misses``: ``mem_reset_dsp_stopped`` fails, as listed (L3).

Picture
-------

``runs/ltem_placed_run19.png``: ``scripts/clock_tree_dump.tcl`` and ``scripts/clock_picture.py placement`` on run 19's
final database, in the style of run 15's picture (registers coloured by unit, trunks purple, root nets dark grey,
500 um bar in the lower left).
