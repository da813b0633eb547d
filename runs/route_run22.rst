Runs 22 and 23: the post-route repair in the routing session
============================================================

Run 22 is run 19's flow with ``flow/post_route.tcl`` switched on as the detailed-route stage's
``POST_DETAIL_ROUTE_TCL``, at commit ``d047970``: the hook of run 20 (gate split, slew and capacitance repair, setup
and hold repair, reroute, two diode rounds) with one new step after ``repair_design``. It started from run 19's
global-route database in a scratch build, on 14 threads. It was stopped in its reroute, so it has no final database
and no sign-off run. The recorded sign-off run stays run 19's.

The new step: nets left over a limit
------------------------------------

On run 19's route, after the gate split and ``repair_design``, we read the 63 pins still over a limit at ss (flow
SDC, the hook's own extraction) in a separate session on the same database. They sit on 14 nets, and the routed
wire of each is two to three times its half perimeter:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed wire (um)
     - Half perimeter (um)
     - Figure at ss
   * - ``u_dn_write_stage.sample_iq[12]``
     - 1,992
     - 684
     - 0.405 pF behind a ``sdfrtp_4``; 1.86 ns at the far load
   * - ``u_dn_write_stage.sample_iq[0]``
     - 1,871
     - 645
     - 1.83 ns
   * - ``u_dn_write_stage.sample_iq[3]``
     - 1,636
     - 526
     - 1.50 ns
   * - ``coef_wdata[21]``
     - 1,209
     - 556
     - 1.22 ns
   * - ``_053809_``
     - 648
     - 175
     - 1.42 ns
   * - ``u_coef_mem.u_coef_ram[1].dout0[31]``
     - 1,453
     - 998
     - 0.31 pF at the SRAM pin against 27.6 fF

``repair_design`` buffers from the placement's Steiner estimate, which does not see these routes, and it left the
SRAM output without a buffer. The new step (``::ltem_pr_drive_long_nets``, commit ``d047970``) puts a
``buf_16`` at the driver's pin of each signal net still over a limit, and where loads lie more than 200 um from the
driver, a ``buf_8`` halfway to them that takes those loads. Reset nets, clock nets and port-driven nets are left
out. In the run it buffered 14 nets with 24 buffers; on placement estimates for the new nets, no pin was then over a
limit. Whether the routed nets meet the limits is known only after a route.

Repair figures
--------------

From ``reports/post_route_repair.rpt`` of the run (flow SDC, the hook's own extraction, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup ss (ns)
     - Hold ff (ns)
     - Slew misses
     - Capacitance misses
   * - Extracted, before repair
     - +0.277
     - -0.060
     - 1,019
     - 16
   * - After the gate split (56 gates)
     - +0.277
     - -0.060
     - 1,019
     - 16
   * - After ``repair_design``
     - +0.277
     - -0.060
     - 57
     - 6
   * - After the long-net buffers
     - +0.277
     - -0.060
     - 0
     - 0
   * - After the hold repair
     - +0.240
     - +0.055
     - 0
     - 0

320 cells changed and 647 nets were unrouted. The detailed route before the hook repeated run 19's (0 violations
after the 22nd iteration, about an hour from the start of the stage to the hook).

The reroute
-----------

The incremental route in the session went through these violation counts, one iteration each:

26,886, 13,497, 11,308, 8,296, 6,738, 5,521, 4,530, 3,981, 3,519

at 2.5 to 9 minutes an iteration. Run 19's own route went from 6,101 to 0 in 18 iterations once it was below 7,000;
this one lost 12 to 18% an iteration, so it would not have reached zero within the 40 iterations allowed, let alone
in this session with two diode rounds after it. It was stopped after the ninth iteration.

The router's report after its fifth iteration (5,521 violations: 4,208 met1 shorts, 1,305 spacing, 8 other) places
96% of them in x 700 to 1,200 um and y 500 to 700 um, the band's dense spot. Of the 56 gate copies, 33 stand in that
box. With the gate split and the hold repair left out, a session on the same database (run 19's route) changes 223
cells instead of 320 and unroutes 509 nets instead of 647; about 57 of the 223 are in the box, most of them
placement buffers that ``repair_design`` resized.

Run 23: without the gate split and the hold repair
--------------------------------------------------

Run 23 (commit ``6779266``) switched the gate split and the hold repair off, so that the clock slew at tt would stay
open, and kept the slew and capacitance repair, the long-net buffers, the setup repair and the diode rounds. Run
19's sign-off met hold in every mode and corner without a hold repair. It started again from run 19's global-route
database in the same scratch build, on 14 threads; its detailed route repeated run 19's (0 violations after the
22nd iteration, again about an hour to the hook).

The hook's figures before the reroute were run 22's without the split and the hold step: slew misses at ss 1,019
to 57 after ``repair_design`` and to 0 on placement estimates after 24 long-net buffers on 14 nets, capacitance
misses 16 to 6 to 0, setup at ss +0.277 ns throughout, hold at ff -0.060 ns (not repaired). 223 cells changed and
509 nets were unrouted.

The reroute went through these violation counts:

19,485, 9,970, 8,320, 6,062, 4,922, 4,313, 3,621, 3,334, 3,161, 2,477, 1,550, 1,172, 1,034

It started lower than run 22's and fell faster after its ninth iteration, but at 4 to 11 minutes an iteration and 12% in the last one. The report after its fifth iteration (4,313 violations:
3,278 met1 shorts, 1,029 spacing, 5 cut) places 4,024 of them (93%) in the same box, x 700 to 1,200 um and y 500 to
700 um.

Run 23 was stopped in its fourteenth iteration, 1 h 30 min into the reroute, to start run 24 in the time left: at
12 to 30% an iteration it still needed more than ten iterations, then the two diode rounds, each with a route of
its own, then the GDS and two sign-off runs.

Another form was tried on the same database in a separate session before run 23's hook was reached: every placed
cell in the box (7,275) marked don't-touch ahead of ``repair_design``, so that no change would land there.
``repair_design`` then stopped on ``RSZ-3006`` (a buffer it could not put before a don't-touch cell's pin), as run
18b's ECO had, so it was not used.

What runs 22 and 23 show
------------------------

The repair itself works on the extracted parasitics: slew and capacitance misses reach zero on the estimates,
setup holds, and the router takes the changed database back in the session without ``DRT-1231`` or
``DRT-1010``. What fails is the reroute in the band's dense spot, where run 19's own route needed 22 iterations. The
changes that land there (gate copies, resized placement buffers, new buffers) leave the router thousands of met1
shorts, which it cleared by 8 to 37% an iteration, so neither run came near zero in an hour and a half. Two
different change sets (320 and 223 cells) gave the same picture, as did run 14's in-session diodes
(``runs/route_run14.rst``) and run 18's repair. So either the spot needs room before the route, or the changes must
stay out of it without stopping the repair.

Run 24: the changes in the dense spot taken back
------------------------------------------------

Of run 19's 1,035 pins over a slew or capacitance limit at ss (flow SDC, the hook's extraction, read in a separate
session on run 19's route), 93 lie in the box x 700 to 1,200 um, y 500 to 700 um. Run 24 (commit ``48e2e9a``) is
run 23 with one more step after the repairs: cells resized inside the box go back to their master and buffers added
there are removed (``LTEM_PR_KEEP_OUT`` in ``flow/config.mk``, ``::ltem_pr_keep_out`` in the hook), so that the spot's
wiring stays as it was and its misses stay. In a separate session on run 19's route the step took 59 cells back to
their master and removed 5 buffers; 159 cells were then changed, one of them in the box after legalization.

Run 24 started again from run 19's global-route database in the same scratch build, on 14 threads, and its detailed
route again repeated run 19's (0 violations, about an hour to the hook). The hook then gave run 23's figures up to
the new step, which took 59 cells back to their master and removed 5 buffers (``wire11949``, ``load_slew11986``,
``ltem_pr_drive12003``, ``ltem_pr_far12005``, ``ltem_pr_far12009``); 159 cells changed and 340 nets were unrouted.
On placement estimates for the changed nets no pin was over a limit, setup at ss stayed +0.277 ns and hold at ff
-0.060 ns (not repaired).

The reroute went through 16,322, 6,946, 5,871, 3,877, 2,930 and 2,185 violations in its first six iterations, faster
than run 23 (4,313 after six) but not near zero. The report after the sixth iteration (1,618 shorts, 567 spacing)
still places 2,010 of the 2,185 (92%) in the box, although no cell there changed. So the spot does not take even the
wires of nets that only pass through it or end at its edge: the rerouted nets and the neighbours that the router rips
up with them. Run 24 was stopped there, 20 minutes into the reroute, since the session could not have reached a
sign-off run after it.

What follows
------------

Taking the cells out of the spot is not enough; its routing has no room for any rerouted wire. The next attempts
are, in order: keep the rerouted nets out of the spot as well (leave unrouted only nets that do not cross the box,
and repair the others by sizing alone), or give the spot room before the route (the five attempts in
``runs/dense_spot_attempts.rst`` did not). The hook stays in the repository, switched off in ``flow/config.mk``,
and the flow, the recorded sign-off run and ``signoff/pending`` stay run 19's.
