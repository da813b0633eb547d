Run 27: a last diode round that may reach the dense spot's nets
================================================================

Run 26 (``runs/route_run26.rst``) left 67 antenna nets. A probe on run 26's database (the hook's own list of the
nets routed through the band's dense spot, read from ``5_2_route_pre_repair.odb``, against sign-off's
``antenna.rpt``) put 50 of them through the spot: the diode round of the hook takes the diodes on those nets out
again, so that their wires stay as routed. The other 17 are 7 nets that the repair itself made, 9 nets outside the
spot and one clock net (``clk_mem_tap_26``); the one round that the hook runs (ratio margin 10) did not clear them.

Run 27 adds one more round after that one (``::ltem_pr_spot_antenna_round`` in ``flow/post_route.tcl``, switched on
by ``LTEM_PR_SPOT_ANTENNA_ROUND = 1``). It keeps every diode that ``repair_antennas`` places, on the spot's nets too,
so that only the few violating nets and their diodes are routed again, with at most
``LTEM_PR_SPOT_ROUTE_ITERATIONS`` (15) router iterations. Before the round every routed signal and clock wire and
the place of every cell are copied; unless the round's route ends with no router violation, the round is taken
back: its diodes are removed, any moved cell is put back, every wire is laid back and the router's report from
before the round is restored.

Probes on run 25's final database
---------------------------------

In new sessions on run 25's ``5_2_route.odb`` (the database that the hook writes; its diode rounds are run 26's),
before the full run:

- ``repair_antennas`` crashed (signal 11 in ``grt::RepairAntennas::setDiodeLoc``, at ``dbInst::getBBox``), with and
  without an incremental global route first. The cause, read in OpenROAD's source: the repair names a new diode
  ``ANTENNA_<n>`` from a counter that starts at the first free number and does not skip numbers that are taken.
  The diodes that the hook's first round removes again leave gaps, so a new session's counter runs into taken names,
  ``dbInst::create`` returns no instance, and the repair dereferences it. With the diodes renumbered without gaps
  before the repair, the round ran: 67 antenna nets, 300 diodes, no cell moved, 82 nets to route again. Inside the
  routing session the counter is made once, at the first round, and carries on past every name that round used, so
  the hook's second round needs no renumbering.
- The router in that new session first stopped on ``DRT-1010`` (wires with an extended end point, as in runs 13 and
  18b); with those 1,712 wires unrouted it started again and reported 671,208 violations after its 0th iteration,
  as run 18b did, and the probe was stopped. A routed database read into a new session does not route again here,
  which is why the repair stays inside the routing session.
- The take-back was tried with the round's route replaced by an error: 300 diodes removed, no cell to put back,
  82,849 wires laid back, the same 82,849 routed nets and 104,135 instances as before the round, and 67 antenna nets
  again.

The run
-------

Run 27 started from run 19's global-route database in a second scratch build, with commit ``e87f226``'s flow files
plus the new round (hook on), on 7 threads beside run 26's sign-off run: ``make route`` from 10:48 to 13:35 UTC.

- Every step up to the new round repeated run 26: the first detailed route gave the same violation counts iteration
  by iteration on 7 threads as on 14 (72,599 after the 0th, 0 at the end), the hook's figures were run 26's, the
  reroute went from 7,124 to 0 and the diode round from 3,245 to 0 (729 after its second iteration on 14 threads,
  732 on 7), leaving 67 antenna nets.
- The new round: ``repair_antennas`` found 82 violations and put 300 diodes, moved no cell, and its incremental
  global route unrouted 915 nets that kept their pins, which got their wires back; the 82 nets with a new diode were
  routed again. The route went 5,439, 3,284, 2,775, 1,744, 1,146, 946, 808, 774, 645, 523, 360, 351, 235, 215, 115
  and 95 violations over its 0th to 15th iterations, about two minutes each; 944 of 946 violations at the 5th iteration,
  and all 95 at the end, were in the dense spot (x 700 to 1,200 um, y 500 to 700 um), shorts and metal spacing.
- With 95 violations left the round was taken back: 300 diodes removed, no cell to put back, 82,849 wires laid back,
  the router's report restored (empty), 67 antenna nets. The final extraction gave run 26's figures (setup at ss
  +0.277 ns, slew 604 and capacitance 11 misses at ss, flow SDC). The stage wrote its database; it had no sign-off
  run, since it carries run 26's wires.

Run 27 is the third attempt at diodes after detailed routing, after run 14's three rounds inside the routing
session (the reroute went from 51,781 to 13,892 violations in four iterations, ``runs/route_run14.rst``) and the one
round of runs 25 and 26, which keeps out of the spot. The spot's router converges slowly once any of its nets is
routed again: run 27's round halved its violations about every three iterations and ended at 95 within the bound.
A longer bound would cost more of the routing session with no sign that it ends at zero; the round stays in ``flow/post_route.tcl``, switched off (``LTEM_PR_SPOT_ANTENNA_ROUND =
0``), and the flow is run 26's.
