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

![Run 26 placement and clock trunks](runs/ltem_placed_run26.png)

Run 26 as routed, whose placement, tree and routes runs 28 and 30 (the recorded run, with the handshake ECO) keep,
drawn by `scripts/clock_tree_dump.tcl` and `scripts/clock_picture.py placement` from its final database without fill
or power grid: the six SRAMs (blue) in two macro rows, the logic density in grey in the band between them and in the
outer strips, registers coloured by unit (uplink pink, downlink red, AXI4 and memory control dark blue, register
file violet, coefficient memory green, clocks and resets orange, sequencer brown), the clock trunks and test_clk
branches in purple and the root nets in dark grey. The bar in the lower left is 500 um. It is run 19's placement and
tree ([runs/ltem_placed_run19.png](runs/ltem_placed_run19.png)) with the repair after routing; run 15's picture is
[runs/ltem_placed_run15.png](runs/ltem_placed_run15.png), and the full trees of run 14, which runs 15, 19 and 26
build the same way, are in [runs/ltem_clock_trees.png](runs/ltem_clock_trees.png).

## Release 1.0

Release 1.0 is run 15, built by `make signoff` from a clean checkout of commit `6cbe4a2` on 2026-12-23; its views,
their sha256 and the tools it needs are in [doc/release_notes.rst](doc/release_notes.rst). It is **not signed
off**: the recorded sign-off run ends in `SIGNOFF OPEN`. Met: function (bench, netlist simulations, coverage,
mutants, equivalence, crossings), setup and hold in every mode and corner, the clock tree, clock slew and port skew,
power and IR drop, outline, floorplan and scan, latency, Gray spread, triggers, four-state and the hand-off view,
LEF and register map checks. Open, each with its figure below and in `signoff/pending`: routing (145 router
violations in one dense spot), DRC (35), LVS (19 shorts), antennas (147 nets), slew and capacitance (1,821 and 17
pins at ss), clk_dsp and clk_mem insertion and the skew of every tree, and the bench run `mem_reset_dsp_stopped`.
The GDS is therefore not clean and is released for integration trials only.

## Status

The design is **not signed off**. The recorded sign-off run is run 30's, on the handshake ECO of the frozen block:
`SIGNOFF OPEN` with 27 checks passed and antenna, clocks and electrical open
([runs/signoff_run30.rst](runs/signoff_run30.rst), [runs/route_run30.rst](runs/route_run30.rst)). The targets table
below gives its figures, and every miss stands in `signoff/pending` with its figure. Routing, DRC and LVS are
clean, setup (+0.258 ns) and hold (+0.033 ns) are met in every mode and corner, now with `scan_en` timed in shift,
and the layout is proved equivalent to the ECO's RTL. A first sign-off run on the same database failed crossings
and frozen on the ECO's configuration (481 shift-mode paths that timing `scan_en` brought in, and a start database
that Yosys could not read); both were fixed in the configuration before the recorded run.

### The handshake ECO

The frozen RTL (`rtl/`) breaks two rules of the interface document, found after the freeze:

- A `rst_mem_n`, a write of `CONTROL.run` 0 and then 1, or `hresetn` and a write of 1, while clk_dsp is stopped
  mid-stream, lets the clk_mem side start a stream on its own (review finding L3). The clk_mem side takes the
  stopped clk_dsp's old `dsp_up` as a new start, because its synchronizer resets low and a stop on `run` returns it
  straight to its idle state.
- A coefficient read cut by `rst_dsp_n` late in its wait ends OKAY with a zero word, because the clk_dsp side clears
  the read word at once while hclk still sees the acknowledge.

The repair is an ECO on the frozen block, so that the route that converges (run 19's placement) stays. A rebuild
from synthesis with the same change places differently, and its router did not converge (run 29). The ECO has two
halves that make the same change:

- `eco/handshake.patch`, applied by `make handshake-src` to a copy of the RTL and bench in `build/handshake/src`. It
  adds the flop `mem_waiting` on the clk_mem side, set by its reset and by a stop on `run` and cleared by `dsp_up`
  sampled low, resets the `dsp_up` synchronizer to 1, synchronizes `mem_waiting` into clk_dsp, where it makes `run`
  count as low while the stream is not running, and takes the reset off the coefficient read word. It also adds the
  bench runs `dsp_stopped_soft_stop`, `dsp_stopped_ahb_reset` and `coef_read_dsp_reset`, lengthens
  `mem_reset_dsp_stopped` to a 10 us stop, and adds the missing rows to `reset_short`. Every such run fails on the
  frozen RTL and passes on the copy, and every restart latency of the specification is unchanged.
- `eco/handshake.tcl`, which the route stage applies at the start of the repair after routing, inside the router's
  session (`make handshake`, the same flow with `LTEM_ECO_TCL` set). It remasters the two `dsp_up` synchronizer
  flops to set-type scan flops, adds `mem_waiting`, its two-flop synchronizer and four gates, stitches the three new
  flops into their chains, and swaps the 32 read-word flops for scan flops without reset. A routed database read into
  a new session has not routed again here, so the ECO runs where the router keeps its pin access.

`signoff/ltem_handshake.toml` is the ECO's sign-off configuration, with the frozen block's limits, the RTL copy as the
design, the synthesis of that copy as the netlist for the equivalence check, and a `[frozen]` table against the
global-route database from which the ECO's route stage starts. `signoff/ltem.toml` stays the frozen RTL's.

The misses left, each with three or more attempts behind it:

- clk_dsp and clk_mem insertion (4.041 and 3.242 ns against 3.2 ns) and the skew of every tree (0.619 to 0.787 ns
  against 0.6 ns): the distribution was redesigned as the revised plan directs (trunk, root at the centroid of the
  sinks, three fixed levels, test_clk balanced to the roots); the trials are in
  [runs/clock_distribution.rst](runs/clock_distribution.rst) and [runs/trial_clock_tree.rst](runs/trial_clock_tree.rst).
  The trunk and the controller take about 1.4 ns of clk_dsp's insertion before the tree.
- Clock slew at tt (190.98 ps against 150 ps): leaf gate copies (`sdlclkp_4`, the largest gate) drive eight
  registers over up to 80 um. Groups within 40 um met it (run 15, 143.9 ps) but crowd the dense spot, where run
  15's router stopped with 145 violations; trial 21 allowed more than six registers only within 40 um and overflowed
  at global route with setup -0.88 ns ([runs/route_run20.rst](runs/route_run20.rst)); the gate split after routing
  put 33 of its 56 copies in the spot and its reroute did not converge (run 22).
- Antennas, slew and capacitance, mostly on the nets through the dense spot: the repair after routing cannot reach
  them (runs 22 to 24), and giving the spot room before the route failed five times
  ([runs/dense_spot_attempts.rst](runs/dense_spot_attempts.rst)). Run 27's last diode round on the spot's nets
  left 95 router violations there after 15 iterations and was taken back
  ([runs/route_run27.rst](runs/route_run27.rst)). The SRAM address and mask pins are now held to 0.5 ns (a
  sign-off copy of the macro views, since `set_max_transition` takes no pins); the repair buffers their nets at the
  driver, and 8 pins of `u_dn_read_ram` stay over, worst `addr0[4]` at 0.633 ns at ss (38 over after global route,
  worst 1.697 ns).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slower leg's output rate | at least 10 MS/s | 10.0 MS/s | run 30 sign-off, goals |
| Bench runs, RTL and netlists | all pass | 18 of 18 on the ECO's RTL, with the 12 extra runs; synthesized and final netlists pass (24 of 24) | run 30 sign-off, bench and gatesim |
| Coverage | 90% of lines and branches | lines 99.7%, branches 99.1%, on the ECO's RTL with every extra run (the new ones pass there) | run 30 sign-off, coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | run 30 sign-off, mutants |
| Outline | 5:4, at most 2,752,820 um2 | die 1855.00 x 1484.00 um (2,752,820 um2) | run 30 sign-off, goals |
| Starting utilization | 45% | 44.8% (590,157 um2 of cells and taps) | runs 15, 19, 26 and 28 (one placement), floorplan check |
| Region density | band at most 64%, south channel at most 25% | band 63.7%, channel 11.9% at placement; 82.1% and 85.5% in the dense spot's 200 x 140 um windows after global route (run 15's flow: 87.0% and 91.1%) | run 15 and run 19 placement (the same), floorplan check; runs/route_run19.rst |
| Scan chains | 8, within 5% | 1,024 to 1,027 flops with the ECO's three, 2 lockup latches; shift simulation passes on all 8 | run 30, floorplan check and `make scan-shift` |
| Setup slack, ss_100C_1v60 | at least 0 in every mode | +0.258 ns, worst over every mode | run 30 sign-off, slack |
| Hold slack, every corner | at least 0 in every mode | +0.033 ns, worst over every mode and corner; removal passes | run 30 sign-off, slack |
| clk_dsp, clk_mem insertion, every mode | at most 3.2 ns | **missed**: func 4.041 and 3.242 ns; shift on test_clk 4.228 and 4.179 ns (ss); every row at ff passes | run 30, `make clock-insertion` |
| hclk insertion, every mode | at most 4.0 ns | func 2.836 ns; shift and capture on test_clk 3.966 ns (ss) | run 30, `make clock-insertion` |
| Skew within each domain | at most 0.6 ns | **missed**: clk_dsp 0.787, clk_mem 0.732, hclk 0.619 ns (ss); test_clk across the trees 0.881 ns (ss), 0.357 ns (ff) | run 30, `make clock-insertion` |
| Port register skew | within 0.5 ns of the mean | passes for every clock, mode and corner | run 30 sign-off, clocks |
| Clock slew at tt | at most 150 ps | **missed**: 190.98 ps at u_regs.up_seg_d2[40], 344 of 8,218 clock pins over, behind 42 gate copies of 8 or 9 registers and one trunk net (run 19: 196.19 ps; run 15: 143.9 ps) | run 30 sign-off, clocks |
| Gray pointer bit spread | at most 4 ns | passes: 8 buses of 80 bits within 4.0 ns at ss and ff | run 30, `make gray-spread` |
| Latency, last-tap read to output | at most 23 cycles, equal | 17 cycles on both legs | `scripts/latency.sh` on the ECO's RTL copy, with run 30 |
| Two pulses per trigger, no runt | 200 triggers per fast domain | passes at zero delay and with SDF at ss and ff: 2 fast pulses per trigger, shortest low 6.090 ns at ss against 5.625 ns (clk_dsp) | run 30, `make trigger` |
| No control output unknown after reset | four-state simulation | pass | `scripts/four_state.sh` on the ECO's RTL copy, with run 30 |
| Static IR drop | at most 2.5% per rail | passes, with ideal supplies at the met5 pins | run 30 sign-off, ir |
| Power, workload at tt | reported | 94.49 mW (estimate: the SRAMs' power comes from typical-only views) | run 30 sign-off, power |
| DRC | clean | clean (kit deck) | run 30 sign-off, drc |
| Routing, LVS | clean | 0 router violations; LVS clean | run 30 sign-off, routing and lvs |
| Antennas | within the rules | **missed**: 62 nets over the ratio (run 28: 61; run 26, one diode round: 67, 50 of them routed through the band's dense spot; run 19: 127) | run 30 sign-off, antenna |
| Slew, capacitance | within the rules; SRAM address and mask pins 0.5 ns | **missed**: 745 slew misses at ss, 74 at tt, none at ff (run 28: 699, 74, 0), 8 of them SRAM address pins of u_dn_read_ram, worst 0.633 ns; 10 capacitance misses at ss, worst 294.0 fF against 198.7 fF on a net through the dense spot, none at tt and ff (run 28: the SRAM output u_coef_ram[1] dout0[31] at 29.58 fF against 27.56 fF, now met with a buf_4) | run 30 sign-off, electrical |

SRAM timing and power come from typical-only views, so every figure that involves an SRAM is an estimate.

Other open items: review finding L4 (the shift select's repeaters stay where placement left them when the tree step
moves the clk_dsp controller; shift mode now times `scan_en` to the test gates' enables, with +18.005 ns of setup at ss and +2.372 ns of hold at ff at the test gates in run 30's sign-off).

Known weaknesses: setup at scan_trigger, scan_in and the domain resets is bounded only in flat timing; the test_clk padding is a
setting, since the tree step's own session read test_clk without its wires; the SRAM Liberty views are typical
only; the range model and the noise source repeat one carry-save helper; the cell count is about twice the plan's
estimate; CI takes longer than its 20-minute aim. Every corner of the flow and of the project's own timing scripts
reads its own copy of the SRAM Liberty. The repair after routing runs only inside the router's session: a routed
database read into a new session does not route again (`DRT-1010`, then 671,208 violations in a probe on run 25's
database, [runs/route_run27.rst](runs/route_run27.rst)). The route that converges belongs to run 19's placement:
the block rebuilt from synthesis with a small RTL change (run 29) placed differently and its router stood at 426
violations after 15 iterations, against run 19's 8, and run 31, the handshake change rebuilt from synthesis,
overflowed 65 times at global route, so any change before routing must expect to redo the routing work
([runs/route_run29.rst](runs/route_run29.rst), [runs/route_run30.rst](runs/route_run30.rst)). In the ECO's RTL the
clk_mem side's wait for `dsp_up` low always ends one cycle after its reset, because `mem_waiting` gates `dsp_up`
there, so that state's hold branch is never taken and mutant 12 survives in it. The ECO's route stage routes the
whole block again before it applies the ECO, so `make handshake` takes as long as the frozen flow.

The closure runs before run 26, each with what it changed and gave, are told in
[runs/closure_history.md](runs/closure_history.md); the run table is [runs/runs.rst](runs/runs.rst).

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), the sky130A PDK in `$PDK_ROOT`, Verilator, Icarus
Verilog 13 (`iverilog` and `vvp` from `/usr/local/bin`) for the four-state and netlist simulations, KLayout with its
Python module (`$PYTHON_EXE`) for the layout picture, and Python 3. `make model` also needs Debian's `rumur` and a C
compiler.

## Test command

`.ci/run` runs `make ci`, which is also the command to use by hand:

| Target | What it runs |
|---|---|
| `make function` | `signoff run signoff/ltem.toml --only lock,design,bench,coverage,mutants` on the frozen RTL |
| `make handshake-function` | `signoff run signoff/ltem_handshake.toml --only lock,design,bench` on the ECO's RTL and bench copy |
| `make place` | synthesis, floorplan with scan insertion, placement and chain stitching (`build/flow/results/3_place.odb`) |
| `make early` | `signoff run signoff/ltem.toml --early` on the placed database |
| `make check-floorplan` | `scripts/check_floorplan.tcl`: outline, utilization, macros, pins, layers, regional densities and chains |
| `make four-state` | `scripts/four_state.sh`: the RTL in Icarus, no control output unknown after reset |
| `make ci` | all six, in that order |

`make signoff` rebuilds everything from a clean checkout: the ECO's flow to GDS (`make handshake`), the hand-off views
and their checks, the full `signoff run signoff/ltem_handshake.toml` and the project's own scripts
(`make handshake-checks`, `check-floorplan`, `check-register-map`). It takes hours and runs outside CI. The own
scripts are also targets of their own, on the frozen flow's folder by default and on the ECO's with
`FLOW_OUT=build/handshake/flow LTEM_ECO_TCL=eco/handshake.tcl`:

| Target | Script | What it checks |
|---|---|---|
| `make clock-insertion` | `scripts/clock_insertion.sh` | insertion from each clock pin to every flop and macro, controller included, and skew per domain, in every mode at both corners (caps 3.2 ns on clk_dsp and clk_mem, 4.0 ns on hclk, skew 0.6 ns) |
| `make gray-spread` | `scripts/gray_spread.sh` | arrival spread of each Gray pointer's bits at the first synchronizer stage (at most 4 ns) |
| `make latency` | `scripts/latency.sh` | last-tap staging read to output port on both legs (at most 23 clk_dsp cycles, equal) |
| `make scan-shift` | `scripts/scan_shift_sim.sh` | a pattern shifted through every chain of the final netlist, and chain balance |
| `make trigger` | `scripts/trigger_sim.sh` | 200 triggers at random phase through each clock controller of the final netlist: exactly two full pulses, no runt |
| `make four-state` | `scripts/four_state.sh` | no control output unknown after reset |
| `make check-floorplan` | `scripts/check_floorplan.tcl` | starting utilization and regional densities, floorplan and scan targets |
| `make insertion-report` | `scripts/insertion_report.py` | insertion from each clock pin by mode and corner for the neighbors, written to `handoff/ltem_insertion.rst` |
| `make check-views` | `scripts/view_timing.tcl`, `scripts/check_views.tcl` | every port timed against each hand-off Liberty view and flat on the netlist and SPEF, within 50 ps or a stated cause |
| `make check-lef` | `scripts/check_lef.tcl` | the hand-off LEF read beside the kit's technology LEF: pins against the netlist, obstructions, supply pins |
| `make check-register-map` | `scripts/register_map.py --check` | the register map's generated copies are up to date with `doc/registers.yaml` |

Other targets: `make gds` (the frozen block's flow to `build/flow/results/6_final.gds`), `make handshake` (the
ECO's flow to `build/handshake/flow/results/6_final.gds`, with the synthesis of its RTL copy in
`build/handshake/synth`), `make signoff-views` (the SRAM Liberty copies that sign-off reads, with the address and
mask pins held to 0.5 ns), `make handoff` (GDS, netlist and SPEF
in `build/handoff` with their sha256, and the abstract LEF, Liberty of every mode at ss, tt and ff and the
three-mode constraints, also copied to `handoff/`), `make register-map` (the register map's document, JSON, C
header and bench table from `doc/registers.yaml`), `make eco-trial` (the ECO script on a copy of the routed
database, see [runs/eco_trials.rst](runs/eco_trials.rst)), `make placed-timing`, `make model`, `make model_test`
and `make cases`. Each flow stage restarts only when the content of its inputs changes. `build/` holds every result
and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ltem`, frozen |
| `eco/` | the handshake ECO: the patch of the frozen RTL and bench, and the script that makes the same change on the layout |
| `tb/` | self-checking testbench `ltem_tb` with its AXI4 memory model |
| `tests/` | case files from the model, the four-state and latency benches, netlist benches and cell models |
| `model/` | bit-exact reference model, case generator, model tests, Murphi models |
| `tests/cases/` | expected-value files written by `model/make_cases.py` |
| `constraints/` | SDC by mode (func, shift, capture) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's synthesis, floorplan, power grid, scan, placement and clock-tree hooks |
| `scripts/` | the project's own checks, hand-off timing views, layout pictures |
| `signoff/` | sign-off configuration and the specification's locked targets |
| `runs/` | table of runs and the records of the runs that decided something |
| `doc/` | specification, interface, register map and its source, integration notes, review table |
| `handoff/` | views for chip integration: abstract LEF, Liberty by mode and corner, constraints, insertion report, register map in JSON and C |
