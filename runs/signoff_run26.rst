Run 26: the recorded sign-off run
=================================

``signoff run signoff/ltem.toml --record -j 8 --out build/signoff/full``, from the repository at commit ``b079e8f``
with that commit's pending list (written before this run from the route stage's report and the project's own
scripts, ``runs/route_run26.rst``), on run 26's database; 11:02 to 11:43 UTC on 2026-12-25, beside run 27's route on
7 threads. Later commits change records and comments of the flow only. It ended::

    SIGNOFF OPEN ltem (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Figures line of the run::

    figures: bench_leg_msps=10 synth_cells=76511 die_area_um2=2.7528e+06 core_area_um2=2.6498e+06
    cell_area_um2=6.7183e+05 wire_length_um=3.1219e+06 power_mw=94.43 period_ns=12.5 setup_slack_ns=0.25833
    hold_slack_ns=0.037533 timed_endpoints=78355 exceptions=56 excepted_endpoints=34042 max_delays_ns=28.833
    die_aspect=1.25

Each check's verdict line, in the run's order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  crossings    9 of 9 items passed, 471 s
    PASS  placement    4 of 4 items passed, 789 s
    PASS  lvs          11 of 11 items passed, 1091 s
    OPEN  antenna      0 of 1 items passed, 1270 s
    PASS  grid         7 of 7 items passed, 1608 s
    PASS  bench        18 of 18 items passed, 1675 s
    PASS  drc          3 of 3 items passed, 1690 s
    PASS  coverage     3 of 3 items passed, 1736 s
    PASS  power        6 of 6 items passed, 1799 s
    PASS  parasitics   3 of 3 items passed, 1823 s
    OPEN  electrical   13 of 28 items passed, 1824 s
    PASS  corners      15 of 15 items passed, 1825 s
    PASS  slack        72 of 72 items passed, 1825 s
    PASS  ir           2 of 2 items passed, 1888 s
    PASS  macros       11 of 11 items passed, 1904 s
    PASS  routing      6 of 6 items passed, 1997 s
    PASS  exceptions   3 of 3 items passed, 2033 s
    OPEN  clocks       24 of 27 items passed, 2033 s
    PASS  constrained  26 of 26 items passed, 2033 s
    PASS  sdc          32 of 32 items passed, 2035 s
    PASS  rtl          6 of 6 items passed, 2144 s
    PASS  mutants      2 of 2 items passed, 2348 s
    PASS  gatesim      24 of 24 items passed, 2471 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The open items are the rows of ``signoff/pending``:

- antenna: 67 nets over the ratio (run 19: 127), for example ``_001180_`` on met3 at ``_135144__copy3/GATE``, ratio
  511.85 against 400, an enable net of a leaf clock gate copy in the band's dense spot;
- electrical: slew 698 pins over 1 ns at ss (run 19: 1,286), worst ``ANTENNA_2841/DIODE`` at 2.241 ns, 74 at tt
  (92), none at ff; capacitance 12 pins over at ss (18), worst ``place7888/X`` at 293.8 fF against 198.7 fF, and 1
  at tt and ff, the SRAM output ``u_coef_mem.u_coef_ram[1].u_macro/dout0[31]`` at 29.58 fF (tt) and 27.97 fF (ff)
  against 27.56 fF (run 19: 304.4 fF at ss);
- clocks: clock slew 191.11 ps at tt against 150 ps at ``u_regs.up_seg_d2[40]`` CLK, 336 of 8,215 clock pins over
  (run 19: 196.19 ps), in all three modes.

Routing (0 router violations), drc (0 results with the kit's deck) and lvs pass, as do slack (setup +0.258 ns,
hold +0.038 ns, worst over every mode and corner), power (94.43 mW), ir, bench, coverage, mutants, gatesim, equiv and
crossings. The record check is not applicable in a run with ``--record``, which wrote ``runs/signoff.csv``.
