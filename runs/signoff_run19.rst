Run 19: the recorded sign-off run
=================================

``signoff run signoff/ltem.toml --record -j 8 --out build/signoff/full``, from the repository at commit ``5e01673``
with that commit's pending list (written from the probe run in ``runs/route_run19.rst``
before this run), on run 19's database; 38 min 26 s. Later commits change records and one comment of the flow only. It ended::

    SIGNOFF OPEN ltem (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Figures line of the run::

    figures: bench_leg_msps=10 synth_cells=76511 die_area_um2=2.7528e+06 core_area_um2=2.6498e+06 cell_area_um2=6.
    6943e+05 wire_length_um=3.1251e+06 power_mw=94.41 period_ns=12.5 setup_slack_ns=0.25823 hold_slack_ns=0.042265
     timed_endpoints=78346 exceptions=56 excepted_endpoints=34024 max_delays_ns=28.833 die_aspect=1.25

Each check's verdict line, in the run's order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    9 of 9 items passed, 391 s
    PASS  placement    4 of 4 items passed, 1052 s
    OPEN  antenna      0 of 1 items passed, 1192 s
    PASS  grid         7 of 7 items passed, 1212 s
    PASS  parasitics   3 of 3 items passed, 1278 s
    OPEN  electrical   13 of 28 items passed, 1278 s
    PASS  corners      15 of 15 items passed, 1280 s
    PASS  slack        72 of 72 items passed, 1280 s
    PASS  routing      6 of 6 items passed, 1523 s
    PASS  bench        18 of 18 items passed, 1546 s
    PASS  coverage     3 of 3 items passed, 1584 s
    OPEN  clocks       24 of 27 items passed, 1857 s
    PASS  constrained  26 of 26 items passed, 1857 s
    PASS  exceptions   3 of 3 items passed, 1858 s
    PASS  sdc          32 of 32 items passed, 1858 s
    PASS  drc          3 of 3 items passed, 1869 s
    PASS  power        6 of 6 items passed, 1876 s
    PASS  macros       11 of 11 items passed, 1890 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  lvs          11 of 11 items passed, 2081 s
    PASS  rtl          6 of 6 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2250 s
    PASS  gatesim      24 of 24 items passed, 2296 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.c

The open items are the rows of ``signoff/pending``: 127 antenna nets; clock slew 196.19 ps at tt at 336 clock
pins; slew (1,286 pins at ss) and capacitance (18 pins at ss, the worst an SRAM output at 304.4 fF). Routing, drc
and lvs pass, as do slack (setup +0.258 ns, hold +0.042 ns), power (94.41 mW), ir, bench, coverage, mutants, gatesim,
equiv and crossings. The record check is not applicable in a run with ``--record``, which wrote
``runs/signoff.csv``.
