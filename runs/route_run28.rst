Run 28: a second diode round of the hook's own kind
===================================================

Run 26 (``runs/route_run26.rst``) ended with 67 antenna nets. Run 27's probe put 50 of them on nets routed through
the band's dense spot, whose diodes the hook's round takes out again, and 17 elsewhere: 7 nets that the repair
itself made, 9 nets outside the spot and one clock net. Run 28 gives those a second round of the same kind
(``LTEM_PR_ANTENNA_ROUNDS = 2``): ``repair_antennas`` with a ratio margin of 10, the diodes on the spot's nets or
standing in the spot removed again, every other wire laid back, and only the nets with a new diode routed again.

It was built in a scratch build from run 19's global-route database, with commit ``370a7bb``'s flow files and the
second round, on 8 threads: ``make route`` from 14:36 to 16:34 UTC.

- Every step up to the second round repeated run 26: the first detailed route reached 0 violations at its 22nd
  iteration, the repair's figures and its reroute were run 26's, and the first round put 579 diodes, took 142 out
  again and routed 105 nets again, with 0 violations.
- The second round put 300 diodes and took 143 out again (on the spot's nets or standing there). 891 wires were
  laid back and 20 nets with a new diode were routed again, with 0 router violations.
- The router session's ``check_antennas`` counted 61 antenna nets after the two rounds, against 67 after one.

.. list-table::
   :header-rows: 1

   * - Figure (the hook's own, flow SDC, its extraction)
     - Run 26
     - Run 28
   * - Antenna nets after the diode rounds
     - 67
     - 61
   * - Router violations after the last round
     - 0
     - 0
   * - Setup at ss / hold at ff
     - +0.277 / -0.061 ns
     - +0.277 / -0.061 ns
   * - Slew / capacitance misses at ss
     - 604 / 11
     - 605 / 11

The second round leaves 6 antenna nets fewer, and its route ends clean, so the flow takes two rounds. Which of the
61 nets run through the spot was not counted. Run 28 is the recorded run: its GDS, the hand-off views, the project's
own scripts and the full sign-off run are on its final database (``runs/signoff_run28.rst``).

Against run 26's sign-off run, run 28's gives 61 antenna nets (67), slew misses 699 / 74 / 0 at ss / tt / ff (698 /
74 / 0), capacitance misses 12 / 1 / 1 (the same), clock slew 191.5 ps at tt (191.11 ps), setup +0.258 ns and hold
+0.039 ns (+0.038 ns). The own scripts give run 26's figures to within 8 ps: clk_dsp insertion 4.032 ns at ss (4.025
ns), skew 0.781 ns (0.774 ns), test_clk across the trees 0.880 ns (0.872 ns). The second round's diodes and their
rerouted nets are the only difference between the two databases.

A probe on run 28's final database, in OpenROAD with its SPEF at tt_025C_1v80 and ``constraints/ltem_func.sdc``,
looked at the SRAM output that stays over its limit. ``u_coef_ram[1]`` ``dout0[31]`` drives 15.53 fF of wire to the
repair's ``buf_16`` (``ltem_pr_drive12001``) 51 um across and 41 um up from the pin, whose input adds 12.97 to 14.31
fF: 29.84 fF against 27.56 fF in the probe (sign-off: 29.58 fF). With that cell replaced by a ``buf_4`` in the
probe, the output fell under its limit, and the buffer's output slew rose from 0.039 to 0.058 ns. The same probe
also finds ``dout0[26]`` at 29.93 fF, 25.31 fF of it wire to two hold delay cells 50 to 90 um from the pin, which
sign-off's run does not count over the limit. The ``buf_4`` at SRAM outputs was prepared in run 29's flow, which
never reached the repair (``runs/route_run29.rst``), so it is not in the flow yet.
