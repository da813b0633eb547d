Runs
====

Every run of the flow that decided something. Up to run 11, timing is at the slow corner for setup and the fast
corner for hold, in functional mode, on placement parasitics with ideal clocks (``scripts/placed_timing.tcl``), with
scan flops, clock gates, 5% derates and the clock uncertainties in. From run 12 on, routed runs give the full sign-off
run's worst slack over every mode and corner, with extracted parasitics and propagated clocks, and the DRC count of
the kit's deck. Cell area is the placed standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns) clk_dsp / clk_mem / hclk
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1. First synthesis, TAPS 8 to 24
     - ``e36f154``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 517,569 at TAPS 8
     - synth_taps.rst
   * - 2. Four coefficient macros at TAPS 16, flow scripts not yet committed
     - ``fd33640``
     - trial clock tree
     - -0.26 on clk_dsp (other clocks not recorded)
     - not recorded
     - not recorded
     - not run
     - not run
     - 759,096
     - floorplan_six_macros.rst
   * - 3. Six macros, macro script outside the repository, draft flow SDC
     - ``6f7de82``
     - trial clock tree
     - +1.08 / +1.64 / +3.54
     - 0
     - +0.151 / +0.118 / +0.077; removal on hresetn -0.008
     - not run
     - not run
     - 634,490
     - floorplan_six_macros.rst
   * - 4. ``make cts``, scan inserted after the SDC was read
     - ``ff9d6a3``
     - trial clock tree
     - -6.58 in the flow's view (widened bound)
     - -15,683 in the flow's view
     - not recorded
     - not run
     - not run
     - 752,810
     - place_gray_bound.rst
   * - 5. ``make cts``, scan inserted on the synthesized database
     - ``62d2fa4``
     - trial clock tree
     - +0.824 / +1.982 / +3.228
     - 0
     - +0.150 / +0.119 / +0.085; removal on hresetn -0.042
     - not run
     - not run
     - 633,654
     - place_gray_bound.rst, trial_clock_tree.rst

   * - 6. Run 5's placement, controller cells locked during the tree
     - ``32de4ac`` with a scratch pre-tree hook
     - trial clock tree
     - as run 5
     - as run 5
     - as run 5
     - not run
     - not run
     - 633,654
     - trial_clock_tree.rst
   * - 7. Clock gates inferred per module, flow otherwise as run 5
     - ``32de4ac`` with a scratch synthesis script
     - trial clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 638,791
     - trial_clock_tree.rst
   * - 8. Run 5's database through global route, layer adjustments 0.45 / 0.35 / 0.1 / 0.1
     - ``62d2fa4`` with ``flow/global_route_pre.tcl``
     - global route, three iterations
     - as run 5
     - as run 5
     - as run 5
     - 26,421 (16,312 over the south macro row)
     - not run
     - 633,654
     - global_route_south_row.rst
   * - 9. Run 5's placement, trees in four fixed levels (``flow/clock_trunk.tcl``)
     - ``62d2fa4`` with the trunk script
     - clock tree
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - about 634,500 (clock cells +900 um2)
     - clock_trunk.rst
   * - 10. Blockages over the outer strips, density 0.66
     - not kept
     - no record is kept; run 11 carries the same placement settings
     - no record
     - no record
     - no record
     - no record
     - no record
     - no record
     - no record
   * - 11. ``make route``: blockages, four-level trees, repair after the tree
     - ``b0074e1``
     - global route (failed, GRT-0116)
     - after the tree, flow view: +0.04 (worst of all clocks)
     - not recorded
     - -0.09 after repair (RSZ-0064), 373 hold buffers
     - 5,706 (met2 3,460); 780 after three iterations with 0.3 / 0.2 / 0.1 / 0.05
     - not run
     - 624,815 placed
     - global_route_south_row.rst; commit message of ``c0daaf4``
   * - 12. ``make gds`` from a clean build folder: own global-route stage without repair, detailed route bounded to
       six iterations, no diodes; instance names made unique before finishing
     - ``168e685``, with ``flow/unique_names.tcl`` of ``c0081af``
     - GDS and the full sign-off run (FAIL)
     - -8.575 in func (AHB input to ``u_regs``, 25 ns bound), -3.684 in capture (clk_dsp), +5.333 in shift
     - -163.7 in func at ss_100C_1v60 (111 endpoints)
     - -0.308 in shift (Gray pointer to its first synchronizer stage), -0.080 in func at ff_n40C_1v95
     - 645 at global route; 1,679 left by the router
     - 386 (kit deck)
     - 639,936
     - global_route_run12.rst, signoff_run12.rst
   * - 13. Rows cut across the macro-row gaps, dont-use list and slew repair on global-route parasitics, detailed
       route to the end (no diodes)
     - ``c0081af`` (sign-off configuration of ``a50551f``)
     - GDS and the full sign-off run (FAIL: stale pending rows and two unlisted removal misses)
     - +0.078 in func and capture at ss_100C_1v60, +5.557 in shift
     - 0
     - -0.424 in shift (Gray pointer to its first synchronizer stage); removal -0.016 in capture; func hold +0.013 at
       ff_n40C_1v95
     - 0 at global route; 0 left by the router
     - 0 (kit deck)
     - 643,747
     - route_run13.rst, signoff_run13.rst
   * - 14. Clock distribution rebuilt at the sinks on run 13's placement; route as in run 13 (no diodes)
     - ``db5ea9a`` (finishing by hand; sign-off configuration of the commit that records it)
     - GDS and the full sign-off run (OPEN: routing, antenna, lvs, slack, electrical; 24 passed)
     - +0.257 in func and capture at ss_100C_1v60, +5.574 in shift
     - 0
     - -0.008 at ff_n40C_1v95 in every mode (one scan path); shift hold across the trees and removal pass
     - 151 at the first global route; 10 met1 shorts left by the router at its bound of 20 iterations
     - 0 (kit deck)
     - 659,589
     - clock_distribution.rst, route_run14.rst, eco_trials.rst, signoff_run14.rst
   * - 15. Release run: ``make signoff`` from a clean checkout; per-corner SRAM Liberty, SRAM output buffers,
       repair margins, hold repair and diodes at global route
     - ``6cbe4a2`` (clean checkout; sign-off recorded with the pending list of ``582f2f6``)
     - GDS, hand-off views, the full sign-off run (OPEN: routing, antenna, drc, lvs, electrical; 24 passed) and
       the own scripts
     - +0.114 in func and capture at ss_100C_1v60, +5.498 in shift
     - 0
     - +0.025 at ff_n40C_1v95; removal +0.269 or more
     - 76 after the first global route's iterations; 145 router violations left at the bound of 20 iterations
     - 35 (kit deck)
     - 678,840
     - route_run15.rst, release_run15.rst, signoff_run15.rst, tree_step_report.rst, clock_levels_run15.rst
   * - 16. Closure trial from run 15's placement: two-level tree, hclk test-clock padding 5, diodes with 30%
       margin in five rounds, slew repair after the diodes
     - ``582940d`` (scratch build from run 15's placed database; flow set back in ``8af9e81``)
     - GDS and a sign-off run that is not recorded (FAIL: slack, record; OPEN: routing, antenna, drc, lvs,
       electrical; 23 passed)
     - -2.817 in func and capture at ss_100C_1v60 (one SRAM output path behind 26 repeaters)
     - -2.817
     - -0.147 in shift at ss (AHB inputs); func and capture +0.042 at ff_n40C_1v95
     - 0 at the first global route; 180 router violations left at the bound of 20 iterations
     - 51 (kit deck)
     - 690,626
     - route_run16.rst, dense_spot_attempts.rst, eco_trials.rst
   * - 17. Closure trial from run 15's placement: run 16's tree, hclk test-clock padding 3, run 15's diodes, slew
       repair after the diodes followed by setup and hold repair
     - ``a74c724`` (scratch build from run 15's placed database; flow set back in ``d0101c7``)
     - GDS and a sign-off run that is not recorded (FAIL: slack, record; OPEN: routing, antenna, drc, lvs,
       electrical; 22 passed)
     - -0.252 in func and capture at ss_100C_1v60 (one endpoint behind a 779 fF routed net)
     - -0.252
     - -0.059 in capture at ss (one AHB input), -0.003 in shift at ff_n40C_1v95; func met
     - 73 at the end of the global-route stage; 111 router violations left at the bound of 20 iterations
     - 30 (kit deck)
     - 682,780
     - route_run17.rst, dense_spot_attempts.rst, eco_trials.rst
   * - 18. Run 17's flow from synthesis with a repair after detailed routing in the routing session
       (``flow/post_route.tcl``); 18b: run 15's flow with the same repair; 18c: run 18 with 50 router iterations
     - ``384fddb`` to ``b06af62`` (flow set back, repair switched off, in the commit that records it)
     - the repair's route in the detailed-route session; not finished in the session, no sign-off run
     - the hook's own figures on the flow SDC: -0.075 before the repair, +0.071 after it, at ss
     - not measured
     - -0.001 before, +0.051 after the repair, at ff (flow SDC)
     - 73 at the end of the global-route stage; 111 router violations after 20 iterations, as run 17
     - not run
     - not measured
     - route_run18.rst, eco_trials.rst
   * - 19. Leaf clock gate copies over 80 um instead of 40, diodes legalized again with the padding; router bound 40;
       19b: run 15's flow with the bound of 40
     - ``fb9f3fe`` (scratch build from run 15's placed database, then ``build/``); 19b: ``8c118a6``
     - GDS, hand-off views, own scripts and the full sign-off run (``runs/signoff_run19.rst``); 19b: GDS, no sign-off
     - +0.258 in every mode at ss_100C_1v60 (probe sign-off run)
     - 0
     - +0.042 (probe sign-off run); removal passes
     - 0 at the first global route; 0 router violations at the 22nd iteration (19b: 18 at its bound of 40)
     - 0 (kit deck)
     - 669,432 after global route
     - route_run19.rst, signoff_run19.rst, dense_spot_attempts.rst
   * - 20. Run 19's route with the post-route repair switched on and a leaf clock gate split first; trial 21:
       gate groups of more than six registers within 40 um
     - ``01db1f0``, ``52bbf42``, ``e66fabc`` (scratch builds from run 19's global-route and placed databases)
     - three tries, none to a final database: ``EST-0104`` after the gate split, ``DRT-0352`` after diodes ahead of
       the reroute, ``DRT-1010`` and 489,065 violations in a new session; trial 21 to global route; no sign-off run
     - the hook's own figures on the flow SDC: +0.277 before the repair, +0.240 after it, at ss; trial 21 -0.88 at
       global route
     - not measured
     - -0.060 before, +0.055 after the repair, at ff (flow SDC)
     - run 19's route (0 router violations); trial 21: 64 at the first global route
     - not run
     - not measured
     - route_run20.rst
   * - 22. Run 19's route with the post-route repair: gate split, slew and capacitance repair, a buffer at the
       driver of each net left over a limit, setup and hold repair, reroute in the routing session
     - ``d047970`` (scratch build from run 19's global-route database)
     - stopped in the reroute after nine iterations (26,886 to 3,519 violations, 96% of them in the band's dense
       spot); no final database, no sign-off run
     - the hook's own figures on the flow SDC: +0.277 before the repair, +0.240 after it, at ss
     - not measured
     - -0.060 before, +0.055 after the repair, at ff (flow SDC)
     - run 19's route before the repair; 3,519 router violations when stopped
     - not run
     - not measured
     - route_run22.rst
   * - 23. Run 22 without the gate split and the hold repair
     - ``6779266`` (scratch build from run 19's global-route database)
     - stopped in the reroute after 13 iterations (19,485 to 1,034 violations, 93% in the dense spot after the fifth); no final database, no sign-off run
     - +0.277 at ss before and after the repair (the hook's own figures, flow SDC)
     - not measured
     - -0.060 at ff (flow SDC), not repaired
     - run 19's route before the repair; 1,034 router violations when stopped
     - not run
     - not measured
     - route_run22.rst
   * - 24. Run 23 with the changes inside the dense spot taken back before the reroute
     - ``48e2e9a`` (scratch build from run 19's global-route database)
     - stopped in the reroute after 6 iterations (16,322 to 2,185 violations, 92% in the dense spot although no cell
       there changed); no final database, no sign-off run
     - +0.277 at ss before and after the repair (the hook's own figures, flow SDC)
     - not measured
     - -0.060 at ff (flow SDC), not repaired
     - run 19's route before the repair; 2,185 router violations when stopped
     - not run
     - not measured
     - route_run22.rst
   * - 25. Run 24 with the nets routed through the dense spot kept out of the repair, the reroute and one diode
       round
     - ``d01cea5`` (scratch build from run 19's global-route database; third try)
     - GDS and the full sign-off run (FAIL: routing and drc, from the router's patches that the hook's extraction
       dropped; open: antenna, clocks, electrical; 24 passed); not kept as the recorded run, flow set back
     - +0.258 (sign-off, worst over every mode)
     - not measured
     - +0.038
     - 0 router violations after the reroute and after the diode round; sign-off routing check 1,790 (patches)
     - 1,789 m3.6, 8 m1.1, 4 m1.2 (patches)
     - not measured
     - route_run25.rst
   * - 26. Run 25 with the extraction that lays every routed wire back with its patches; the recorded run
     - ``db5e1a9`` flow files with the hook switched on (``b079e8f``; scratch build from run 19's global-route
       database)
     - GDS and the full sign-off run (OPEN: antenna, clocks, electrical; 26 passed); recorded
     - +0.258 (sign-off, worst over every mode)
     - not measured
     - +0.038
     - 0 router violations after the reroute and after the diode round; sign-off routing check 0
     - 0
     - 671,828
     - route_run26.rst, signoff_run26.rst
   * - 27. Run 26 with a last diode round that keeps its diodes on the dense spot's nets, taken back unless its
       route ends clean within 15 iterations
     - ``e87f226`` flow files with the new round (scratch build from run 19's global-route database, 7 threads)
     - route stage: the round's route ended with 95 violations, all in the dense spot, and was taken back; final
       database as run 26's; no sign-off run; round switched off
     - +0.277 at ss (the hook's own figures, flow SDC), as run 26
     - not measured
     - -0.061 at ff (flow SDC), as run 26
     - 0 router violations after the take-back
     - not run
     - not measured
     - route_run27.rst
   * - 28. Run 26 with a second diode round of the same kind; the recorded run
     - ``370a7bb`` flow files with ``LTEM_PR_ANTENNA_ROUNDS = 2`` (``f55e3aa``; scratch build from run 19's
       global-route database, 8 threads)
     - GDS and the full sign-off run (OPEN: antenna, clocks, electrical; 26 passed); recorded
     - +0.258 (sign-off, worst over every mode)
     - not measured
     - +0.039
     - 0 router violations after the reroute and after each diode round; sign-off routing check 0
     - 0
     - 672,221
     - route_run28.rst, signoff_run28.rst
   * - 29. The block rebuilt from synthesis with the both-sided fix of review finding L3, on run 28's flow with a
       ``buf_4`` at SRAM outputs in the repair
     - scratch clone of ``b95a920`` with the RTL change (not in the repository)
     - detailed route stopped after its 15th iteration at 426 violations, 314 of them by the AXI4 pins
     - +0.02 at the end of the global-route stage (flow SDC)
     - not measured
     - +0.05 at the end of the global-route stage (flow SDC)
     - global route 0
     - not run
     - not measured
     - route_run29.rst
   * - 30. The handshake ECO on the frozen block (``eco/handshake.tcl`` in the repair after routing, with the SRAM
       address and mask pins buffered to 0.5 ns and a ``buf_4`` at SRAM outputs); the recorded run
     - ``2080409`` flow and ECO files (scratch build from synthesis, 8 and 11 threads; finishing in the main checkout)
     - GDS and the full sign-off run (OPEN: antenna, clocks, electrical; 27 passed; a first run failed crossings
       and frozen on the configuration); recorded
     - +0.258 (sign-off, worst over every mode)
     - not measured
     - +0.033
     - 0 router violations after the reroute and after each diode round; sign-off routing check 0
     - 0
     - 673,520
     - route_run30.rst, signoff_run30.rst
   * - 31. The same RTL change rebuilt from synthesis, beside run 30
     - scratch clone of ``86bb6cd`` with the RTL change
     - detailed route stopped after iteration 0 (70,539 violations) to give run 30 the cores
     - +0.15 at the end of the global-route stage (flow SDC)
     - not measured
     - +0.01 at the end of the global-route stage (flow SDC)
     - global route 65 (run 19's placement: 0)
     - not run
     - not measured
     - route_run30.rst

Run 5 in the test modes: shift setup +17.478 ns on test_clk, capture setup as in func on clk_dsp and clk_mem
(+0.824, +1.982) and +17.478 ns on test_clk, hold +0.085 ns at worst (``build/flow/results/3_place.odb`` with
``constraints/ltem_shift.sdc`` and ``ltem_capture.sdc``).
