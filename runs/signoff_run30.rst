Run 30: sign-off of the handshake ECO
=====================================

The recorded run is the second: ``signoff run signoff/ltem_handshake.toml --record -j 10 --out
build/signoff/full3``, from commit ``8f2a240`` (the pending list of ``ab1e4a1``, and the crossing and frozen fixes
below), on the same database, 08:01 to 08:53 UTC on 2026-12-26. It ended::

    SIGNOFF OPEN ltem (not signed off): 27 passed; open: antenna, clocks, electrical; not applicable: rebuilt, levels,
    faults, record

Figures line of the recorded run::

    figures: bench_leg_msps=10 synth_cells=76405 die_area_um2=2.7528e+06 core_area_um2=2.6498e+06
    cell_area_um2=6.7352e+05 wire_length_um=3.1269e+06 power_mw=94.493 period_ns=12.5 setup_slack_ns=0.2584
    hold_slack_ns=0.032735 timed_endpoints=87654 exceptions=55 excepted_endpoints=33930 max_delays_ns=28.833
    die_aspect=1.25

Each check's verdict line, in the run's order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  frozen       4 of 4 items passed, 662 s
    PASS  lvs          11 of 11 items passed, 969 s
    PASS  placement    4 of 4 items passed, 1364 s
    PASS  crossings    12 of 12 items passed, 1418 s
    PASS  grid         7 of 7 items passed, 1428 s
    PASS  equiv        6 of 6 items passed, 1441 s
    PASS  bench        18 of 18 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 1483 s
    OPEN  antenna      0 of 1 items passed, 1515 s
    PASS  coverage     3 of 3 items passed, 1794 s
    PASS  parasitics   3 of 3 items passed, 1935 s
    OPEN  electrical   19 of 28 items passed, 1936 s
    PASS  corners      15 of 15 items passed, 1938 s
    PASS  slack        72 of 72 items passed, 1939 s
    PASS  routing      6 of 6 items passed, 1948 s
    PASS  power        6 of 6 items passed, 1996 s
    PASS  macros       11 of 11 items passed, 2125 s
    PASS  ir           2 of 2 items passed, 2158 s
    OPEN  clocks       24 of 27 items passed, 2277 s
    PASS  constrained  26 of 26 items passed, 2277 s
    PASS  exceptions   3 of 3 items passed, 2278 s
    PASS  sdc          32 of 32 items passed, 2278 s
    PASS  rtl          6 of 6 items passed, 2357 s
    PASS  mutants      2 of 2 items passed, 2498 s
    PASS  gatesim      24 of 24 items passed, 2756 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its figures are those of the first run below, which differs only in the two checks that failed there.

The first run, ``signoff run signoff/ltem_handshake.toml --record -j 8 --out build/signoff/full``, from commit
``ab1e4a1`` with that commit's pending list (written before it from the route stage's report), on run 30's
database, 06:55 to 07:58 UTC on 2026-12-26, ended::

    SIGNOFF FAIL ltem (not signed off): 25 passed; failed: crossings, frozen; open: antenna, clocks, electrical;
    not applicable: rebuilt, levels, faults, record

Figures line of that run::

    figures: bench_leg_msps=10 synth_cells=76405 die_area_um2=2.7528e+06 core_area_um2=2.6498e+06
    cell_area_um2=6.7352e+05 wire_length_um=3.1269e+06 power_mw=94.493 period_ns=12.5 setup_slack_ns=0.2584
    hold_slack_ns=0.032735 timed_endpoints=87654 exceptions=55 excepted_endpoints=33930 max_delays_ns=28.833
    die_aspect=1.25

Each check's verdict line, in the run's order::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 41 s
    FAIL  crossings    10 of 11 items passed, 952 s
    ERROR frozen       0 of 1 items passed, 1446 s
    PASS  equiv        6 of 6 items passed, 2097 s
    PASS  placement    4 of 4 items passed, 2112 s
    PASS  bench        18 of 18 items passed, 2143 s
    OPEN  antenna      0 of 1 items passed, 2205 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  grid         7 of 7 items passed, 2408 s
    PASS  lvs          11 of 11 items passed, 2528 s
    PASS  coverage     3 of 3 items passed, 2529 s
    PASS  power        6 of 6 items passed, 2570 s
    PASS  parasitics   3 of 3 items passed, 2574 s
    OPEN  electrical   19 of 28 items passed, 2575 s
    PASS  corners      15 of 15 items passed, 2577 s
    PASS  slack        72 of 72 items passed, 2578 s
    PASS  ir           2 of 2 items passed, 3114 s
    OPEN  clocks       24 of 27 items passed, 3137 s
    PASS  constrained  26 of 26 items passed, 3138 s
    PASS  exceptions   3 of 3 items passed, 3138 s
    PASS  sdc          32 of 32 items passed, 3138 s
    PASS  routing      6 of 6 items passed, 3223 s
    PASS  macros       11 of 11 items passed, 3252 s
    PASS  rtl          6 of 6 items passed, 3436 s
    PASS  mutants      2 of 2 items passed, 3628 s
    PASS  gatesim      24 of 24 items passed, 3709 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Two checks failed on the sign-off configuration, not on the layout:

- crossings: with ``scan_en`` free in shift, the check sees clk_dsp and clk_mem behind the controllers' fast gates
  and took 481 shift-mode paths for crossings, from the converter and AXI4 ports and five scan-chain hops between
  the trees. In shift ``scan_trigger`` stays low and every tree runs on test_clk, so a shift-only ``[[crossing]]``
  of scheme other now names them (commit ``762b738``). ``signoff run --only crossings`` on the same database then
  passed, 12 of 12 items.
- frozen: Yosys could not read the netlist of the start database, since the global-route database has a cell and a
  wire of one name (``clk_dsp_controller``), which ``flow/unique_names.tcl`` renames only before finishing. The start
  is now a copy of that database with the same renaming (commit ``8f2a240``). ``signoff run --only frozen`` on the
  same database then passed, 4 of 4 items (ports, pins, pin order and outline as at the start).

The open items are the rows of ``signoff/pending``:

- antenna: 62 nets over the ratio (run 28: 61), for example ``_001168_`` on met3 at ``_135156__copy3/GATE``, ratio
  416.75 against 400;
- electrical: slew 745 pins over their limit at ss (run 28: 699), worst ``ANTENNA_2844/DIODE`` at 2.247 ns, 74 at
  tt (74), none at ff. Eight of the ss pins are SRAM address pins, now held to 0.5 ns: ``u_dn_read_ram``
  ``addr0[1]`` to ``addr0[7]`` and ``addr1[1]``, worst ``addr0[4]`` at 0.633 ns. Capacitance: 10 pins at ss (run 28:
  12), worst ``place7875/X`` at 294.0 fF against 198.7 fF, and none at tt and ff, where run 28 had the SRAM output
  ``u_coef_ram[1]`` ``dout0[31]`` at 29.58 fF against 27.56 fF;
- clocks: clock slew at tt 190.98 ps against 150 ps (run 28: 191.5 ps), 344 of 8,218 clock pins over, in all three
  modes.

Setup (+0.258 ns) and hold (+0.033 ns, worst over every mode and corner) pass, with ``scan_en`` now timed in shift.
At the controllers' gates in shift, the test gates' enables have +18.005 and +19.789 ns of setup at ss and +2.796
and +2.372 ns of hold at ff (``doc/integration.rst``). Routing, drc, lvs, equiv (6 of 6 against the synthesis of
the patched RTL), rtl, bench, coverage, mutants, gatesim, power (94.49 mW), ir and the constraint checks pass.

The project's own scripts on the same database, from the main checkout, 06:54 to 07:31 UTC:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make handoff``, ``make check-views``, ``make check-lef``
     - pass; every port within 50 ps of flat timing or a stated cause
   * - ``make clock-insertion``
     - 10 of 32 rows miss: clk_dsp 4.041 ns and clk_mem 3.242 ns in func and capture at ss (cap 3.2), 4.228 and
       4.179 ns on test_clk in shift; skew clk_dsp 0.787, clk_mem 0.732, hclk 0.619 ns (0.6), test_clk across the
       trees 0.881 ns at ss
   * - ``make insertion-report``
     - written, ``handoff/ltem_insertion.rst``
   * - ``make gray-spread``, ``make scan-shift``
     - pass: 8 buses of 80 bits within 4.0 ns; 1,091 pattern bits through each of 8 chains of 1,024 to 1,027
       registers
   * - ``make trigger``
     - pass at zero delay and with SDF at ss and ff, shortest clk_dsp low 6.090 ns at ss against 5.625 ns
   * - ``scripts/latency.sh``, ``scripts/four_state.sh`` on the ECO's RTL copy; ``make check-floorplan``,
       ``make check-register-map``
     - pass: 17 cycles on both legs
