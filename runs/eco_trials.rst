ECO on the routed database
==========================

Run 13 left 581 slew and 7 capacitance misses at ss, an SRAM output over its load limit, 764 antenna nets and
shift hold on the Gray pointers' first stages. ``flow/eco.tcl`` was written to fix these on the routed database:
OpenRCX parasitics at each corner (each with its own copy of the SRAM Liberty), ``repair_design`` with a buffer at
each overloaded SRAM output, a hold repair in each mode in turn that is kept only while setup holds at ss in every
mode, and then legalization of the new cells, an incremental global route, diodes and a detailed route. It runs one
OpenROAD session per step, because the mode SDCs' port-delay helper reads the clocks of every loaded mode.

The timing steps work. The reroute does not, so the ECO is not part of ``make gds``. ``make eco-trial`` runs it on a
copy of the routed database.

Timing steps on run 13
----------------------

These are the ECO's own figures on OpenRCX parasitics, not sign-off's. Between the repair and the reroute the
changed nets have no wire, so the second half of the table is optimistic for them.

.. list-table::
   :header-rows: 1

   * - Mode
     - When
     - Setup ss (ns)
     - Setup ff (ns)
     - Hold ss (ns)
     - Hold ff (ns)
     - Slew pins
     - Capacitance pins
   * - shift
     - before
     - 5.748
     - 9.922
     - -0.303
     - -0.305
     - 373
     - 8
   * - capture
     - before
     - 0.085
     - 2.112
     - 0.036
     - -0.010
     - 373
     - 8
   * - func
     - before
     - 0.085
     - 2.112
     - 0.160
     - -0.010
     - 373
     - 8
   * - shift
     - after repair, not rerouted
     - 5.821
     - 9.945
     - -0.302
     - -0.305
     - 38
     - 0
   * - capture
     - after repair, not rerouted
     - 0.085
     - 2.112
     - 0.180
     - 0.052
     - 38
     - 0
   * - func
     - after repair, not rerouted
     - 0.085
     - 2.112
     - 0.160
     - 0.052
     - 38
     - 0

``repair_design`` resized 97 cells and added 15 buffers, and four SRAM outputs got a buffer by the pin. The capture
hold repair added 27 buffers. A shift hold repair without a guard added 81 buffers and took func and capture setup
to -1.024 ns, because the endpoints that miss shift hold are the Gray first stages, which func bounds with
``set_max_delay 3.0``. With those 195 endpoints left out, the shift repair added 30 buffers and the shift misses
stayed at -0.30 ns. Delay in the data path cannot fix them, so they have to be closed on the clock side, which
run 14's aligned trees do.

Reroute
-------

Every attempt read the repaired database into a new session and routed it incrementally.

1. Diodes from ``repair_antennas -iterations 5`` after the incremental global route: 3,186 diodes, then the
   detailed router stopped on ``DRT-1010`` (unsupported non-orthogonal wire, 122 errors). About 1,650 of run 13's
   nets have a path point with an extension, which the router misreads when it reads an existing route.
2. The same with one iteration of diodes: the same ``DRT-1010``.
3. The 1,615 wires with extended points destroyed: no ``DRT-1010``. 3,196 diodes went in for 576 antenna nets, and
   the first pass reported 219,059 violations and stopped on ``DRT-1231`` (no access point) at the outputs of
   three clock buffers.
4. The same with no diodes at all (1,990 nets to route, 111 cells moved by legalization): 157,273 violations a
   third of the way through the first pass, against 66,657 for the whole first pass of run 13's full route. It was
   stopped there.

The router therefore does not take a routed database back cleanly in a new session here. Diodes inside the
detailed-route session (``SKIP_ANTENNA_REPAIR_POST_DRT = 0``, up to three rounds), which is the flow's own path,
were tried on run 14's global route (``route_run14.rst``). Slew, capacitance and hold after routing stay open until the ECO's repairs run in the
routing session too (``POST_DETAIL_ROUTE_TCL``), which was not tried in this pass.

One session, on run 15
----------------------

A second form followed the recipe of doing every step in one session: run 15's final database and sign-off's
extracted parasitics at ss and ff, fillers removed, ``global_route -start_incremental``, ``repair_design`` with 10%
margins, legalization of the new and resized cells only (the rest locked), the wires of every net on a changed cell
destroyed, ``global_route -end_incremental`` and ``detailed_route`` bounded at eight iterations, 6 threads. The script
stood in a scratch folder and is not committed.

- ``repair_design`` found 291 slew, 5 capacitance and 4 fanout misses on the extracted parasitics, resized 227
  cells and added 37 buffers; 264 cells changed and 638 nets lost their wires. This part took 18 s, and the
  incremental global route two minutes.
- Every detailed route stopped in its first iteration on ``DRT-1231`` (a pin without an access point), each time
  on the RESET_B pins of one to six scan flops that the ECO had not touched: 6, 5, 1, 1 and 1 pins in five tries.
  Destroying those nets' wires as well, and then the wires of every net on a cell within 3 um of a changed cell
  (5,113 more nets), moved the stop to the next such pin. The try with the neighbours' nets reached its second
  iteration (36,629, 13,525, 11,134, 6,100 violations in its first four) before it stopped on one more RESET_B pin.
  The loop was stopped after seven tries and about 80 minutes, to leave the cores to run 16's sign-off run.

The ECO therefore still stays out of ``make gds``.

One session, on run 15, again
-----------------------------

The one-session form above was run again with 4 threads beside run 17, each try from run 15's final database and
sign-off's parasitics, with the same ``repair_design`` (264 cells changed) and ``detailed_route`` bounded at eight
iterations. The scripts stood in a scratch folder and are not committed.

- With one free site on each side of every new or resized cell at legalization, so that none abuts an unchanged
  cell: the router stopped on ``DRT-1231`` at the RESET_B pins of five scan flops, all five in the list of the
  earlier tries.
- With ``pin_access`` run ahead of the detailed route: the same five pins.
- With the wires of the reset nets of every flop on a rerouted net destroyed as well (114 nets): the first of the
  five pins again.
- With each failing flop moved one site away and padded, in a loop that added the failing flops of each try: six
  tries, one new flop each time, ten in all; stopped.

The pins without an access point are therefore a fixed set on ``sdfrtp_1`` flops that the ECO does not touch: eight
of the ten abut a tap cell on their right edge in the routed database, and the original detailed route, whose pin
access ran on the database before any routing, reported none of them. Neither the legalization of the ECO's cells
nor the state of the reset nets' wires decides it. The ECO stays out of ``make gds``; the next form to try is the
repair inside the detailed-route session (``POST_DETAIL_ROUTE_TCL``), where pin access is the route's own.

In the routing session (runs 18 and 18b)
----------------------------------------

The repair moved into the detailed-route stage as ``flow/post_route.tcl`` (``POST_DETAIL_ROUTE_TCL``), where it
runs on the database that the router has just written, in the router's session. Its steps and figures are in
``runs/route_run18.rst``. Before it went into the flow it was run on the flow's small example block (the kit's
``gcd`` design with this project's two corners and hook settings pushed so that it changes cells: 60% slew margin,
0.6 ns hold margin, 0.5 ns more hold on the request inputs) in a scratch folder. The forms that failed there:

- counting fanout misses (``sta::max_fanout_violation_count``) crashed the session (signal 11);
- with ``global_route -start_incremental`` ahead of the repairs, and also without it, ``repair_timing -setup``
  stopped on ``GRT-0013`` (a net missing from the global router's structures) when it removed a buffer and merged
  two nets; with ``-skip_buffer_removal`` it ran through;
- remaking each changed net under its own name, as ``flow/eco.tcl`` does in a new session, crashed the session
  (signal 11) with the timing graph loaded.

The form that routed there starts the incremental global route ahead of the repairs, unroutes the nets on the changed
cells with ``odb::dbWire_destroy`` and routes in the same session: 124 changed cells and 244 nets, no router
violation, hold at ff from +0.313 to +0.577 ns against the 0.6 ns margin asked for, after extraction.

On the project's block, in run 18, the route in the session took 54 changed cells and 123 unrouted nets without a
stop; in run 18b the same repair, read into a new session, stopped on ``DRT-1010`` and then reported 671,283
violations in its first iteration once the wires with extended end points were unrouted, and was stopped.
