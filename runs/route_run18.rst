Run 18: a repair after detailed routing, inside the routing session
===================================================================

Run 18 is run 17's flow (commit ``a74c724``: run 16's two-level tree, three hclk test-clock stages, run 15's diodes,
the slew, setup and hold repairs at global route) with one addition, ``flow/post_route.tcl``, sourced by the
detailed-route stage as ``POST_DETAIL_ROUTE_TCL``. It was built in the project's build folder from synthesis on
(``make place`` with 8 threads, ``make grt`` with 14, ``make gds`` with 10). Its flow is commit ``384fddb``; the
hook was corrected twice while the detailed route ran, before the session sourced it (``07786d5``, ``b06af62``),
so the hook that ran is ``b06af62``'s.

Runs 18b and 18c ran beside it, each in a scratch build with 7 threads, from run 18's placed database:

- 18b: run 15's flow (the tree and global-route files of ``d0101c7``) with the same hook;
- 18c: run 18's global-route database and flow, with ``DETAILED_ROUTE_END_ITERATION = 50`` instead of 20.

None of the three reached its final database within this session: the figures below are the flow's own, from the
hook's report (``reports/post_route_repair.rpt``) and the router's log, and no sign-off run was made on them. The
flow on main is set back to run 15's settings, with the hook left in the repository and switched off
(``flow/config.mk``), so the recorded sign-off run stays run 15's.

The repair
----------

``flow/post_route.tcl`` runs after the detailed route, in the same session:

1. writes the routed database as ``5_2_route_pre_repair.odb`` and keeps the router's report;
2. extracts parasitics with the kit's rules and reads them into the slow and the fast corner, with the resizer
   set to estimate the nets it changes from the placement;
3. leaves the reset nets unbuffered (376 nets, 7,963 reset pins);
4. ``repair_design`` with 10% of the slew and capacitance limits in hand, ``repair_timing -setup`` to zero without
   buffer removal, then ``repair_timing -hold`` with the tree step's 0.05 ns margin, the AHB inputs' minimum delay
   lowered by 0.15 ns for the capture mode's reference register (run 17 missed capture hold at ``s_ahb_haddr[7]`` by
   0.059 ns), no setup going below zero;
5. the incremental global route is started ahead of the repairs; after them only the new and resized cells are
   legalized (the rest locked), the signal nets on every changed cell are unrouted and the incremental route ends;
6. routes again in the same session; a stop on ``DRT-1231`` unroutes the nets of the cell that the log names, a
   stop on ``DRT-1010`` the wires with an extended end point, and the route is tried again, four tries in all;
7. one round of diodes (``repair_antennas``, 10% of the ratio in hand) and a route, then a second extraction and
   the figures after.

Before it went into the flow, the hook was run on the flow's small example block (the kit's ``gcd`` design, with
this project's two corners) in a scratch folder; the forms that failed there are in ``runs/eco_trials.rst``.

Run 18
------

The tree step, the global-route stage and the detailed route repeated run 17 figure for figure (281 hold endpoints
and 264 buffers at the tree step; 916 slew misses and 209 buffers after the diodes; 55 setup endpoints; 12 antenna
nets in the stage's check; 73,918 router violations in the first iteration and 111 after the twentieth). The
detailed route took 2 h 43 min on 10 threads.

Since the placement, the tree and the global route are run 17's, run 17's picture (``runs/ltem_placed_run17.png``)
shows run 18 up to the detailed route; no new picture was drawn.

Figures of the hook, on the flow SDC, which leaves scan_en free and so times func and shift together, with the
parasitics it extracted:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup ss / ff (ns)
     - Hold ss / ff (ns)
     - Slew / capacitance misses
   * - Routed, before the repair
     - -0.075 / +2.194
     - +0.214 / -0.001
     - 230 / 3
   * - After ``repair_design``
     - -0.075 / +2.194
     - +0.214 / -0.001
     - 38 / 0
   * - After the setup repair
     - +0.071 / +2.194
     - +0.214 / -0.001
     - 38 / 0
   * - After the hold repair
     - +0.071 / +2.184
     - +0.269 / +0.051
     - 38 / 0

The repair changed 54 cells, and 123 nets lost their wires. The route in the same session ran pin access again
(4 min 44 s) and stopped on neither ``DRT-1231`` nor ``DRT-1010``. Its iterations, as far as they had gone when the session ended: 5,420, 2,485, 2,004, 1,556, 1,420, 1,226, 1,136,
1,122, 1,087, 832, 666, 485, 436, 364, 345 violations (iterations 0 to 14, about 5 minutes each).

The route in the session therefore starts from about 5,000 violations where the 123 nets were laid again, and after
15 iterations it was at 345, three times the 111 it started from. The repair's cells and nets sit in or near the
dense spot, where the first route also needed all 20 iterations. The diode round and the second extraction had not
run when the session ended, so the antenna figure and the repaired slack after routing are not measured.

Run 18b
-------

Run 18b's tree step, global route and detailed route repeated run 15's (145 router violations after 20 iterations).
Its hook, in the form of ``384fddb``, also marked the registers on the reset nets and the nets' drivers as not to be
touched; ``repair_design`` then stopped on a buffer that it could not put before a marked register's data pin
(``RSZ-3006``), and the stage failed after saving the routed database. That is why ``07786d5`` marks the nets only.

The corrected hook was then run on that saved database in a new session (a scratch script that loads it as the
detailed-route stage does and sources the hook):

- before the repair: setup +0.148 ns at ss, hold -0.041 ns at ff, 1,483 slew and 16 capacitance misses;
- after it: 82 slew and 3 capacitance misses, hold +0.050 ns at ff, setup unchanged; 279 cells changed and 637 nets
  unrouted;
- the route stopped on ``DRT-1010`` in its first try, as run 13's ECO had. With the 1,657 wires that have an
  extended end point unrouted as well, the first iteration of the second try reported 671,283 violations, and the
  run was stopped.

A routed database read into a new session therefore still does not route again here, whatever the repair.

Run 18c
-------

Run 18c repeated run 18's detailed route and went on past the twentieth iteration. Its violations from the
20th iteration to the 34th, the last counted when the session ended: 111, 109, 91, 86, 79, 79, 69, 66, 66, 31, 29,
29, 25, 25, 25, about 4 to 5 minutes an iteration. The bound of 20 iterations, set to stop a route
that does not converge, therefore stops this one while it still converges: 14 more iterations took the dense spot
from 111 to 25 violations.

What run 18 shows
-----------------

- On the extracted parasitics, one repair after routing takes run 17's routed database to setup +0.071 ns at ss, hold
  +0.051 ns at ff on the flow SDC, 38 slew misses and no capacitance miss, with 54 changed cells.
- In the routing session the router takes the changed database back without ``DRT-1231`` or ``DRT-1010``; in a new
  session it does not (run 18b).
- The route of the repair's changes converges slowly where they meet the dense spot (345 violations after 15
  iterations, from 111 before the repair), so the repair needs either fewer changes there or more iterations.
- The router's bound of 20 iterations is too low for this floorplan: run 18c was still converging at 35 iterations
  (25 violations at the 34th). Raising it costs about 5 minutes an iteration.
