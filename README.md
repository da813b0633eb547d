# Brookset-LTEM light-time link emulator core

`ltem` is the light-time link emulator core of a spacecraft transponder test set. Each of its two legs, uplink and
downlink, takes 16-bit I/Q samples from the converter at 10 MS/s, stores them in a ring buffer in external memory
over AXI4 and replays them minutes later at the delay of a cubic range model. The replayed stream passes a
256-phase polyphase interpolator and a CORDIC rotator that applies the carrier phase of the delay and a plasma
scintillation term. Software loads range segments, carrier scales and the coefficient table over AHB-Lite.

The block is one flat sky130hd level with four asynchronous clocks (clk_dsp 80 MHz, clk_mem 75 MHz, hclk 40 MHz,
test_clk 20 MHz), six SRAM macros at the chosen 8 taps, full scan with eight chains and three timing modes (func,
shift, capture). The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

![Placed layout](runs/ltem_placed.png)

## Status

The design is **not signed off**. The RTL, bench, reference model, constraints and flow through a trial clock tree
are in place. Routing, GDS and the full sign-off run have not been made yet. RTL is not frozen.

FIGURES_TABLE

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), the sky130A PDK in `$PDK_ROOT`, Verilator,
KLayout and Python 3. `make model` also needs Debian's `rumur` and a C compiler.

## Test command

`.ci/run` runs `make ci`, which is also the command to use by hand:

| Target | What it runs |
|---|---|
| `make function` | `signoff run signoff/ltem.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan with scan insertion, placement and chain stitching (`build/flow/results/3_place.odb`) |
| `make early` | `signoff run signoff/ltem.toml --early` on the placed database |
| `make check-floorplan` | `scripts/check_floorplan.tcl`: outline, utilization, macros, pins, layers and chains |
| `make ci` | all four, in that order |

Other targets: `make cts` (trial clock tree and `build/flow/reports/clock_insertion.txt`), `make placed-timing`
(setup and hold at both corners on the placed database), `make model` (Murphi models), `make model_test` and
`make cases` (reference model tests and case files). Each flow stage restarts only when the content of its
inputs changes. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ltem` |
| `tb/` | self-checking testbench `ltem_tb` with its AXI4 memory model |
| `model/` | bit-exact reference model, case generator, model tests, Murphi models |
| `tests/cases/` | expected-value files written by `model/make_cases.py` |
| `constraints/` | SDC by mode (func, shift, capture) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's synthesis, floorplan, power grid, scan, placement and clock-tree hooks |
| `scripts/` | floorplan check, placed timing report, layout picture |
| `signoff/` | sign-off configuration and the specification's locked targets |
| `runs/` | table of runs and the records of the runs that decided something |
| `doc/` | specification, interface, review table |
