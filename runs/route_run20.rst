Run 20: the post-route repair on run 19's route
===============================================

Run 20 is run 19's flow with ``flow/post_route.tcl`` switched on as the detailed-route stage's
``POST_DETAIL_ROUTE_TCL`` (commit ``01db1f0``). The hook was given one new step ahead of its slew, capacitance, setup
and hold repairs: every leaf clock gate whose registers see more than 0.23 ns of clock slew at ss gets a copy, which
takes the half of the registers on one side of the group's median. The run started from run 19's global-route
database in a scratch build, so its detailed route repeats run 19's (0 violations at the 22nd iteration).

No try reached a final database, and no sign-off run was made. The recorded sign-off run stays run 19's.

Why the gate split
------------------

Run 19 missed clock slew at tt by 46 ps (196.19 ps against 150 ps at 336 pins). We timed every leaf clock cell of
run 19's final database with sign-off's extracted parasitics at tt and at ss, one corner per session:

- all 336 pins over 150 ps sit behind 42 gate copies, every one a ``sdlclkp_4``, the largest gate in the library,
  41 of them driving 8 registers and one 9;
- over 8-register groups the slew at tt rises with the group's half perimeter, from about 0.14 ns at 90 um to
  0.19 ns at 137 um; no group of 7 or fewer registers is over (0.142 ns at worst);
- a slew of 0.256 ns at ss separates the gates over and under 150 ps at tt exactly, so the hook, which holds only the
  ss and ff corners, splits the gates over 0.23 ns at ss (about 15 ps of margin at tt).

So the cause is the wire of a wide 8-register group on the largest gate, not the gate's size.

The three tries
---------------

.. list-table::
   :header-rows: 1

   * - Try
     - Hook
     - Detailed route
     - End
   * - 1
     - ``01db1f0``
     - 14 threads, 1 h 09 min, 0 violations at the 22nd iteration
     - ``repair_design`` stopped on ``EST-0104`` (inconsistent parasitics state): the gate split edits the
       database directly and leaves nets marked invalid for the estimator
   * - 2
     - ``52bbf42`` (``a040aeb`` estimates the parasitics again after the split; ``52bbf42`` put the first diodes
       ahead of the reroute and was committed while the route ran, before the session read the hook)
     - 11 threads, 1 h 06 min, 0 violations at the 22nd iteration
     - the repairs ran (figures below), ``repair_antennas`` then added 535 diodes on the incremental global route,
       and the router refused the guides (``DRT-0352``, input route guides are congested)
   * - 3
     - ``e66fabc`` (diodes after the route again), in a new session on the routed database that try 2 saved
     - none of its own
     - the same repairs, then ``DRT-1010`` on wires with an extended end point; with those 1,630 wires unrouted,
       the next route reported 489,065 violations at 90% of its first iteration and was stopped, as in run 18b

Try 2 was one repair short of a route: the hook as it stands on main now (``e66fabc``) is try 2 without its diode
step, and its routing session has not been run. That needs the detailed route again from the global-route database
(about 70 minutes on 11 to 14 threads) and the reroute of the repair in the same session (run 18's reroute took about
5 minutes an iteration), so it could not end with a sign-off run inside this session and was not started.

Repair figures
--------------

The hook's own figures, on the flow SDC (which leaves scan_en free and so times func and shift together) and the
parasitics it extracted with OpenRCX; tries 2 and 3 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup ss / ff (ns)
     - Hold ss / ff (ns)
     - Slew / capacitance pins
   * - Routed, before the repair
     - +0.277 / +2.172
     - +0.075 / -0.060
     - 1,019 / 16
   * - After the gate split (56 gates)
     - +0.277 / +2.172
     - +0.075 / -0.060
     - 1,019 / 16
   * - After ``repair_design`` (154 cells resized, 45 buffers on 136 nets)
     - +0.277 / +2.172
     - +0.075 / -0.060
     - 57 / 6
   * - After the setup repair (no change)
     - +0.277 / +2.172
     - +0.075 / -0.060
     - 57 / 6
   * - After the hold repair (41 buffers for 52 endpoints)
     - +0.240 / +2.160
     - +0.188 / +0.055
     - 57 / 6

The repair changed 296 cells and left 609 nets to be routed again. The gate split's slews are taken before the
split's nets are routed, so they don't show its effect. The 57 slew and 6 capacitance pins left after
``repair_design`` were not listed by name in this run. Run 19's sign-off run shows the nets over 1 ns at ss: 126
nets, none of them reset nets, most of them long nets from placement buffers (``buf_2``, ``buf_4``) that carry 20 to
33 diodes from the global-route stage (``net8740``: 33 diodes and 3 loads, 36 pins over).

The trigger miss
----------------

Run 19's trigger simulation lost a clk_dsp test pulse at ss in 5 of 200 shift windows. With an edge trace of both
controllers' test gates in the same simulation, each loss is a ``scan_en`` rise 5.2 to 5.6 ns before a test_clk
edge, in test_clk's low phase. Its path to the clk_dsp controller's test gate takes 6.485 ns at ss (a hold buffer at
the port, 1.170 ns, then placement repeaters and the shift select), so ``GATE`` changes 0.046 to 0.405 ns after test_clk
reaches ``CLK`` and that edge does not pass. Window 6::

   2869.466 w6 port scan_en 1
   2875.000 w6 port test_clk rise
   2875.867 w6 dsp CLK 1
   2875.954 w6 dsp GATE 1      (no GCLK pulse)
   2926.204 w6 dsp GCLK 1

The specification lets ``scan_en`` change only in test_clk's high phase and times the scan ports at 20 ns, while the
bench changed it anywhere from 5 to 45 ns after an edge (198 of 401 changes in the low phase). At the 20 ns budget the
gate's setup has 22.35 ns to spare at ss on run 19's routed parasitics, and the run passed at ff with the old
stimulus (worst margin 3.088 ns). The bench now changes ``scan_en`` 5 to 20 ns after a rising edge (``19e8f96``).
The repeaters of the shift select still run about 900 um west and back, since the tree step moves the controller after
placement and leaves them where they were, and the mode SDCs hold ``scan_en`` by case analysis, so only the flow SDC
times this gate's enable.

With that bench (``19e8f96``), ``scripts/trigger_sim.sh`` on run 19's final netlist and database passes with zero
delay and with SDF at both corners::

   ss_100C_1v60: TRIGGER scan_en switches: 401 in the high phase of test_clk, 0 in the low phase
   ss_100C_1v60: TRIGGER clk_dsp: 200 triggers, 400 fast pulses, 713 test pulses, fast high 6.411 to 6.411 ns,
                 pulse spacing 12.500 to 12.500 ns, shortest low 6.089 ns (limit 5.625)
   ss_100C_1v60: TRIGGER clk_mem: 200 triggers, 400 fast pulses, 713 test pulses, fast high 6.900 to 6.900 ns,
                 pulse spacing 13.334 to 13.334 ns, shortest low 6.434 ns (limit 6.000)
   TRIGGER PASS: 200 triggers in each fast domain, zero delay and with delays at both corners

Trial 21: narrower gate groups at the tree step
-----------------------------------------------

Trial 21 tried the clock-slew fix at its cause, in a scratch build from run 19's placed database. The tree step's
gate grouping (``split_pins`` in ``flow/clock_trunk.tcl``) kept its limit of eight registers within 80 um, and a
group of more than six registers now had to lie within 40 um as well. The change was not committed. It was judged at
the tree step and at global route, against run 19 on the same placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Trial 21
   * - Gate copies, clk_dsp / clk_mem / hclk
     - 685 / 220 / 97
     - 762 / 234 / 147
   * - Hold buffers at the tree step
     - 503
     - 380
   * - Dense spot cover after the tree step (200 x 140 um at x 900, y 520)
     - 80.0%
     - 81.4%
   * - The same after global route, and in the densest window
     - 82.1%, 85.5%
     - 83.6%, 87.8%
   * - Overflow of the first global route
     - 0
     - 64 (met3 52, met4 12)
   * - Clock pins behind gates over 150 ps at tt, global-route parasitics
     - 360 (worst 0.187 ns)
     - 0 (worst 0.147 ns)
   * - Setup at the end of the global-route stage, flow SDC at ss
     - +0.17 ns
     - -0.88 ns (TNS -18.37 ns)

The narrower groups meet the clock slew target on global-route parasitics, but the global route overflows again and
setup fails by 0.88 ns at ``u_dn.u_range.phase_rows[382]`` on clk_dsp. On the same path run 19 has +0.813 ns: the
clocks differ by about 0.1 ns, and the data arrives 1.85 ns later because the stage's ``repair_design`` put six
repeaters (``wire11520`` to ``wire11525``) on the net from ``_085647_`` to ``place7193``, which run 19 drives without
one. Whether that net's global route detours round the new congestion was not measured. The trial was not routed,
and the flow keeps run 19's grouping.
