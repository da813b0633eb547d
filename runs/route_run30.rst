Run 30: the handshake ECO on the frozen block
=============================================

Review finding L3 and a coefficient read cut by ``rst_dsp_n`` are faults of the frozen RTL. A rebuild from
synthesis with the repaired RTL places differently and did not route (run 29), so run 30 makes the change as an ECO
on the frozen block: ``eco/handshake.tcl`` at the start of the repair after routing, inside the router's session,
and ``eco/handshake.patch`` on a copy of the RTL and bench for the equivalence check and the bench
(``README.md``, section The handshake ECO).

It was built in a scratch build from a clean clone of ``86bb6cd`` with the ECO's files (those of commit ``2080409``;
``LTEM_ECO_TCL`` was set in that build's configuration, where ``make handshake`` sets it on the command line), with
``make route``, 8 threads from synthesis at 02:15 UTC. Its results were then put under ``build/handshake/flow`` of
the main checkout with the stamps of the committed files, and the finishing stage ran there.
Synthesis to global route repeated run 19 (setup +0.17 ns, hold +0.01 ns at the end of the global-route stage, flow
SDC), and so did the first detailed route, iteration by iteration (72,599, 46,819, 43,625, 15,243, ... 0).

The first attempt stopped in the repair: the ECO edits the database directly, and ``repair_design`` then stopped on
``EST-0104`` (inconsistent parasitics state), as the gate split of run 20 had. The repair now estimates the
parasitics again after the ECO and reads the extraction over them, as it does after the gate split, and the route
stage was run again on 11 threads, from 04:26 to 06:40 UTC: 85 minutes of detailed route, 0 violations at the 22nd
iteration as before, then 50 minutes of repair. A later ``make gds`` in the scratch build found the route stage's
stamp changed by a hook edit made during the route (the SRAM pin step below) and began the route again; it was
stopped within ten minutes, before it wrote any result, and the router log was restored from the make output.

The ECO's netlist change was checked before the route. On run 30's placed database with the ECO applied,
``signoff run --only equiv`` against the synthesis of the patched RTL passed (6 of 6 items; compared with
``scan_en`` at 0). Legalization of the 42 new and remastered cells moved them at most 98.6 um.

The repair after routing, from ``reports/post_route_repair.rpt`` (flow SDC, the hook's own extraction)::

    ECO handshake.tcl: 42 cells new or remastered, 107 nets
    after the ECO: setup_slow 0.277 hold_slow 0.075 setup_fast 2.172 hold_fast -0.060 slew 1019 capacitance 16
    SRAM address and mask pins over 0.45 ns at ss: 44 (worst 1.488 ns); 44 nets with a sky130_fd_sc_hd__buf_16 at
      the driver, 8 of them with a sky130_fd_sc_hd__buf_8 halfway; 0 pins left on nets not to be touched
    kept out of 700 500 1200 700 um and 7230 nets routed through it, in 2 passes: 25 cells back to their master
    ECO nets unrouted, clock nets among them: 86
    changed cells: 167; nets unrouted: 502
    route after the repair: routed in try 1, router violations 0
    antenna round 1: routed in try 1, router violations 0
    antenna round 2: routed in try 1, router violations 0
    antenna nets after 2 rounds: 62
    extracted, after repair and routing: setup_slow 0.277 hold_slow 0.069 setup_fast 2.172 hold_fast -0.062
      slew 620 capacitance 9

The reroute after the repair went from 8,543 violations to 0 in ten iterations (run 26: 7,124 to 0 in nine), and
both diode rounds routed clean.

.. list-table::
   :header-rows: 1

   * - Figure (the hook's own, flow SDC, its extraction)
     - Run 28
     - Run 30
   * - Antenna nets after the diode rounds
     - 61
     - 62
   * - Router violations after the last round
     - 0
     - 0
   * - Setup at ss / hold at ff
     - +0.277 / -0.061 ns
     - +0.277 / -0.062 ns
   * - Slew / capacitance misses at ss
     - 605 / 11
     - 620 / 9

The SRAM pin step was first written with a ``buf_4`` right by each pin. On run 30's routed database a trial
legalized those buffers 180 to 240 um from their pins, because the gaps of the macro rows have no placement rows,
so the step puts a ``buf_16`` at the driver and, where the point halfway to the macro is not over a macro, a
``buf_8`` there. In the same trial, on placement estimates, no pin was then over 0.5 ns (worst 0.463 ns); the nets
run 600 to 850 um. Sign-off's figures on the routed block are in ``runs/signoff_run30.rst``.

Run 31 was the same RTL change rebuilt from synthesis (run 28's flow with the ``buf_4`` at SRAM outputs), in
parallel: its global route ended with 65 overflows (run 19's placement: 0), setup +0.15 ns and hold +0.01 ns (flow
SDC), and its first detailed route stood at 70,539 violations after iteration 0 when it was stopped to give run 30
the cores.
