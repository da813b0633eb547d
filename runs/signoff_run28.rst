Run 28: the recorded sign-off run
=================================

``signoff run signoff/ltem.toml --record -j 8 --out build/signoff/full``, from the repository at commit ``bf4bfd4``
with that commit's pending list (written before this run from the route stage's report and the project's own
scripts, ``runs/route_run28.rst``), on run 28's database; 17:56 to 18:32 UTC on 2026-12-25. Later commits change
records, hand-off views and documents only. It ended::

    SIGNOFF OPEN ltem (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Figures line of the run::

    figures: bench_leg_msps=10 synth_cells=76511 die_area_um2=2.7528e+06 core_area_um2=2.6498e+06
    cell_area_um2=6.7222e+05 wire_length_um=3.1221e+06 power_mw=94.434 period_ns=12.5 setup_slack_ns=0.25833
    hold_slack_ns=0.038844 timed_endpoints=78355 exceptions=56 excepted_endpoints=34042 max_delays_ns=28.833
    die_aspect=1.25

Each check's verdict line, in the run's order::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    9 of 9 items passed, 409 s
    PASS  placement    4 of 4 items passed, 685 s
    OPEN  antenna      0 of 1 items passed, 744 s
    PASS  coverage     3 of 3 items passed, 1307 s
    PASS  grid         7 of 7 items passed, 1379 s
    PASS  power        6 of 6 items passed, 1416 s
    PASS  bench        18 of 18 items passed, 1461 s
    PASS  parasitics   3 of 3 items passed, 1517 s
    OPEN  electrical   13 of 28 items passed, 1519 s
    PASS  corners      15 of 15 items passed, 1521 s
    PASS  slack        72 of 72 items passed, 1521 s
    PASS  lvs          11 of 11 items passed, 1589 s
    PASS  routing      6 of 6 items passed, 1630 s
    PASS  ir           2 of 2 items passed, 1645 s
    PASS  macros       11 of 11 items passed, 1681 s
    OPEN  clocks       24 of 27 items passed, 1752 s
    PASS  constrained  26 of 26 items passed, 1752 s
    PASS  sdc          32 of 32 items passed, 1752 s
    PASS  exceptions   3 of 3 items passed, 1752 s
    PASS  rtl          6 of 6 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 2032 s
    PASS  gatesim      24 of 24 items passed, 2066 s
    PASS  mutants      2 of 2 items passed, 2129 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The open items are the rows of ``signoff/pending``:

- antenna: 61 nets over the ratio (run 26: 67), for example ``_001168_`` on met3 at ``_135156__copy3/GATE``, ratio
  416.75 against 400, an enable net of a leaf clock gate copy in the band's dense spot;
- electrical: slew 699 pins over 1 ns at ss (run 26: 698), worst ``ANTENNA_2841/DIODE`` at 2.241 ns, 74 at tt (74),
  none at ff; capacitance 12 pins over at ss (12), worst ``place7888/X`` at 293.8 fF against 198.7 fF, and 1 at tt
  and ff, the SRAM output ``u_coef_mem.u_coef_ram[1].u_macro/dout0[31]`` at 29.58 fF (tt) and 27.97 fF (ff) against
  27.56 fF, as in run 26;
- clocks: clock slew 191.5 ps at tt against 150 ps at ``u_regs.up_seg_d2[40]`` CLK, 336 of 8,215 clock pins over (run
  26: 191.11 ps), in all three modes.

Routing (0 router violations), drc (0 results with the kit's deck) and lvs pass, as do slack (setup +0.258 ns,
hold +0.039 ns, worst over every mode and corner), power (94.43 mW), ir, bench, coverage, mutants, gatesim, equiv and
crossings. The record check is not applicable in a run with ``--record``, which wrote ``runs/signoff.csv``.

The project's own scripts on the same database, from the main checkout between 17:46 and 18:14 UTC:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make handoff``, ``make check-views``, ``make check-lef``
     - pass; the views now come with hold libraries, and every port is within 50 ps of flat timing or a stated cause
   * - ``make clock-insertion``
     - 10 of 32 rows miss: clk_dsp 4.032 ns and clk_mem 3.244 ns in func and capture at ss (cap 3.2), 4.226 and
       4.189 ns on test_clk in shift; skew clk_dsp 0.781, clk_mem 0.740, hclk 0.615 ns (0.6), test_clk across the
       trees 0.880 ns at ss
   * - ``make insertion-report``
     - written, ``handoff/ltem_insertion.rst``
   * - ``make gray-spread``, ``make scan-shift``
     - pass: 8 buses of 80 bits within 4.0 ns; 1,089 pattern bits through each of 8 chains of 1,024 to 1,025
       registers
   * - ``make trigger``
     - pass at zero delay and with SDF at ss and ff, shortest clk_dsp low 6.090 ns at ss against 5.625 ns
   * - ``make latency``, ``make four-state``, ``make check-register-map``
     - pass on the unchanged RTL: 17 cycles on both legs
   * - ``make bench-misses``
     - fails, as listed: ``mem_reset_dsp_stopped`` (review finding L3)
