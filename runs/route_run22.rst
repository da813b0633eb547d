Run 22: the post-route repair in the routing session, with the gate split
=========================================================================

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
after the 22nd iteration, 1 h 03 min).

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

What follows
------------

Run 23 (commit ``6779266``) switches the gate split and the hold repair off, so that the clock slew at tt stays
open, and keeps the slew and capacitance repair, the long-net buffers, the setup repair and the diode rounds. Run
19's sign-off met hold in every mode and corner without a hold repair.
