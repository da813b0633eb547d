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

![Run 19 placement and clock trunks](runs/ltem_placed_run19.png)

Run 19 as routed, drawn by `scripts/clock_picture.py` without fill or power grid: the six SRAMs (blue) in two macro
rows, the logic density in grey in the band between them and in the outer strips, registers coloured by unit
(uplink pink, downlink red, AXI4 and memory control dark blue, register file violet, coefficient memory green,
clocks and resets orange, sequencer brown), the clock trunks and test_clk branches in purple and the root nets in
dark grey. The bar in the lower left is 500 um. Run 15's picture is [runs/ltem_placed_run15.png](runs/ltem_placed_run15.png);
the full trees of run 14, which runs 15 and 19 build the same way, are in [runs/ltem_clock_trees.png](runs/ltem_clock_trees.png).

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

The design is **not signed off**. The recorded sign-off run is run 19's, `SIGNOFF OPEN` with 26 checks passed and antenna, clocks and electrical open ([runs/signoff_run19.rst](runs/signoff_run19.rst),
[runs/route_run19.rst](runs/route_run19.rst)); the targets table below gives its figures. Run 19 is run 15's flow
with two changes (commit `fb9f3fe`): the tree step copies a clock gate over groups of registers up to 80 um across
instead of 40, and the diodes of the global-route stage are legalized again with the placement padding. Gate copies
had made 10 of the 13 points that the tree step added to the dense spot in the band's south half; with the change
the spot's cover after global route fell from 87% to 82% (91% to 85.5% in its densest window), gate cells from 1,595
to 1,168, and the detailed router reached 0 violations at its 22nd iteration in 1 h 26 min, where run 15's flow
stopped at 145 after 20 iterations and, given 40 (run 19b), at 18. Routing, DRC and LVS are clean; setup (+0.258 ns)
and hold (+0.042 ns) are met in every mode and corner; antenna nets fell from 147 to 127 and slew misses at ss from
1,821 to 1,286; hclk now meets its cap in shift (3.956 ns) and clk_mem is 0.035 ns over in func. Against that, clock
slew at tt rose from 143.9 to 196 ps at 336 clock pins (wide 8-register groups behind the largest gate,
`sdlclkp_4`), and `make check-views` gives 3 findings beyond its stated bounds. Every miss is in `signoff/pending`
with its figure. Run 19's trigger simulation lost a test pulse at ss in 5 of 200 clk_dsp shift windows; each loss
came from a `scan_en` change in test_clk's low phase, which the specification does not allow. With the bench
changing `scan_en` inside the scan ports' 20 ns budget (commit `19e8f96`), the simulation passes on run 19's final
netlist at zero delay, ss and ff ([runs/route_run20.rst](runs/route_run20.rst)).

Run 20 ([runs/route_run20.rst](runs/route_run20.rst)) ran the repair after detailed routing (`flow/post_route.tcl`)
on run 19's route, with a new first step that copies the leaf clock gates whose registers see a slow clock edge (56
gates). On the flow SDC and its own extraction the repair took slew misses at ss from 1,019 to 57 pins,
capacitance misses from 16 to 6 and hold at ff from -0.060 to +0.055 ns, with setup at ss +0.240 ns. None of its
three tries reached a final database: the first stopped on the parasitics estimator after the gate split, the second
on congested guides after diodes that had been put ahead of the reroute, and the third, in a new session, on the
router's known failure to take a routed database back. Each cause was fixed or avoided in the hook (`e66fabc`).

Runs 22 and 23 ([runs/route_run22.rst](runs/route_run22.rst)) ran the hook end to end inside the routing session,
from run 19's global-route database, with one more step: a `buf_16` at the driver of each net that `repair_design`
leaves over a limit and a `buf_8` halfway to loads more than 200 um away (run 19's worst such nets are routed at two
to three times their half perimeter, and one is the SRAM output at 304 fF). On the hook's extraction and estimates,
slew misses at ss went from 1,019 to 0 and capacitance misses from 16 to 0, with setup at ss +0.277 ns. In both runs
the reroute did not converge: run 22 (gate split and hold repair on, 320 changed cells) fell from 26,886 to 3,519
violations in nine iterations, run 23 (both off, 223 changed cells) from 19,485 to 1,034 in 13 iterations, in each case over nine
tenths of them in the band's dense spot, and both were stopped. Run 24 took every change inside the spot back
before the reroute (159 changed cells, none left there): its reroute went from 16,322 to 2,185 violations in six
iterations, still 92% of them in the spot, and was stopped too. The hook is switched off in `flow/config.mk` again,
the flow is run 19's, and the recorded sign-off run stays run 19's.

Run 25 ([runs/route_run25.rst](runs/route_run25.rst), commit `d01cea5`) kept the 7,230 nets routed through the
spot out of the repair as well: they are not buffered, a change on a cell with such a net is taken back, and the
diode round after routing takes its diodes off them and lays their wires back. Both reroutes in the session reached
0 router violations, the first time for this repair, and the run reached GDS. Its sign-off run, not kept as the
recorded run, ends in `SIGNOFF FAIL`: antenna nets fell from 127 to 67, slew misses at ss from 1,286 to 698 pins,
capacitance misses from 18 to 12, the SRAM output from 304.4 fF to 29.58 fF at tt, with setup +0.258 ns and hold
+0.038 ns; but the hook's extraction had dropped the router's minimum-area patches, and routing and DRC failed on
1,789 met3 area results. The extraction now lays every wire back with its patches (shown on a probe only), the hook
is switched off again, and the flow, `signoff/pending` and the recorded run stay run 19's.

Release 1.0 is run 15 ([doc/release_notes.rst](doc/release_notes.rst)):
`make signoff` from a clean checkout of commit `6cbe4a2` with an empty `build/`, which rebuilt the flow from
synthesis to GDS, the hand-off views, the full sign-off run and the project's own scripts
([runs/release_run15.rst](runs/release_run15.rst)). Its sign-off run ended in `SIGNOFF FAIL` on the hold row that it
made stale, on 35 new DRC results and on figures that had moved from run 14's record; the pending list was then
written from it
(commit `582f2f6`) and `signoff run signoff/ltem.toml --record` was run again on the same database
([runs/signoff_run15.rst](runs/signoff_run15.rst)): `SIGNOFF OPEN`, 24 checks passed, routing, antenna, drc, lvs and electrical
open on the listed rows. The run table is [runs/runs.rst](runs/runs.rst).

Run 15 keeps the frozen RTL and run 14's clock distribution. Against run 14 it gives each corner of the flow its own
copy of the SRAM Liberty, buffers 66 SRAM outputs, repairs slew and capacitance at global route with 20% margin,
repairs hold at global route, and puts 268 jumpers and 6,023 diodes on the nets over the antenna ratio. Setup and
hold are met in every mode and corner (setup +0.114 ns at ss, hold +0.025 ns at ff), removal passes, antenna nets
fell from 842 to 147, and the clock tree, clock slew, port skew and every functional check pass. The diodes crowd
one spot in the band's south half where cells already cover 80% of the area after the tree, and the detailed router
stopped there with 145 violations (10 in run 14), which give 35 DRC results, 19 LVS shorts and detours that take
slew to 1,821 pins over 1 ns at ss ([runs/route_run15.rst](runs/route_run15.rst)). clk_dsp and clk_mem still
miss their insertion caps and every tree misses 0.6 ns of skew. Every miss stands in `signoff/pending` with its
figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slower leg's output rate | at least 10 MS/s | 10.0 MS/s | run 19 sign-off, goals |
| Bench runs, RTL and netlists | all pass | 18 of 18 on RTL; synthesized and final netlists pass (24 of 24) | run 19 sign-off, bench and gatesim |
| Coverage | 90% of lines and branches | lines 99.7%, branches 99.1% | run 19 sign-off, coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | run 19 sign-off, mutants |
| Outline | 5:4, at most 2,752,820 um2 | die 1855.00 x 1484.00 um (2,752,820 um2) | run 19 sign-off, goals |
| Starting utilization | 45% | 44.8% (590,157 um2 of cells and taps) | runs 15 and 19 (one placement), floorplan check |
| Region density | band at most 64%, south channel at most 25% | band 63.7%, channel 11.9% at placement; 82.1% and 85.5% in the dense spot's 200 x 140 um windows after global route (run 15's flow: 87.0% and 91.1%) | run 15 and run 19 placement (the same), floorplan check; runs/route_run19.rst |
| Scan chains | 8, within 5% | 1,024 to 1,025 flops, 2 lockup latches; shift simulation passes on all 8 | run 19, floorplan check and `make scan-shift` |
| Setup slack, ss_100C_1v60 | at least 0 in every mode | +0.258 ns, worst over every mode | run 19 sign-off, slack |
| Hold slack, every corner | at least 0 in every mode | +0.042 ns, worst over every mode and corner; removal passes | run 19 sign-off, slack |
| clk_dsp, clk_mem insertion, every mode | at most 3.2 ns | func 4.029 and 3.235 ns; shift on test_clk 4.214 and 4.168 ns (ss); every row at ff passes | run 19, `make clock-insertion` |
| hclk insertion, every mode | at most 4.0 ns | func 2.826 ns; shift and capture on test_clk 3.956 ns (ss) | run 19, `make clock-insertion` |
| Skew within each domain | at most 0.6 ns | clk_dsp 0.773, clk_mem 0.724, hclk 0.608 ns (ss); test_clk across the trees 0.867 ns (ss), 0.351 ns (ff) | run 19, `make clock-insertion` |
| Port register skew | within 0.5 ns of the mean | passes for every clock, mode and corner | run 19 sign-off, clocks |
| Clock slew at tt | at most 150 ps | 196.19 ps at u_regs.up_seg_d2[40], 336 of 8,215 clock pins over, all behind 42 gate copies of 8 or 9 registers (run 15: 143.9 ps) | run 19 sign-off, clocks |
| Gray pointer bit spread | at most 4 ns | passes: 8 buses of 80 bits within 4.0 ns at ss and ff | run 19, `make gray-spread` |
| Latency, last-tap read to output | at most 23 cycles, equal | 17 cycles on both legs | run 19, `make latency` |
| Two pulses per trigger, no runt | 200 triggers per fast domain | passes at zero delay and with SDF at ss and ff: 2 fast pulses per trigger, shortest low 6.089 ns at ss against 5.625 ns (clk_dsp) | run 19's final netlist, `scripts/trigger_sim.sh` at commit `19e8f96` |
| No control output unknown after reset | four-state simulation | pass | run 19, `make four-state` |
| Static IR drop | at most 2.5% per rail | passes, with ideal supplies at the met5 pins | run 19 sign-off, ir |
| Power, workload at tt | reported | 94.41 mW (estimate: the SRAMs' power comes from typical-only views) | run 19 sign-off, power |
| DRC | clean | clean (kit deck) | run 19 sign-off, drc |
| Routing, LVS | clean | 0 router violations; LVS clean | run 19 sign-off, routing and lvs |
| Antennas | within the rules | 127 nets over the ratio (run 15: 147) | run 19 sign-off, antenna |
| Slew, capacitance | within the rules | 1,286 slew misses at ss, 92 at tt, none at ff; 18 capacitance misses at ss, 3 at tt and ff, worst the SRAM output u_coef_ram[1] dout0[31] at 304.4 fF against 27.56 fF | run 19 sign-off, electrical |

SRAM timing and power come from typical-only views, so every figure that involves an SRAM is an estimate.

Run 16 ([runs/route_run16.rst](runs/route_run16.rst)) was a closure trial on run 15's placement with the flow of
commit `582940d`: a tree of two levels, a fifth test-clock stage on the hclk branch, heavier diode repair and a
second slew repair after the diodes. Its sign-off run, which is not recorded, ends in `SIGNOFF FAIL`: slew misses
at ss fell from 1,821 to 149 pins, antenna nets from 147 to 134, LVS shorts from 19 to 13, and clk_mem met its cap
in func (3.100 ns) and hclk its skew (0.441 ns); but setup failed by 2.817 ns on one SRAM output path behind 26
repeaters from the second slew repair, shift hold failed at the AHB inputs by up to 0.147 ns, and the router left
180 violations (51 DRC results), 70 of them at a second spot crowded with diodes. The flow was set back to run 15's
settings (commit `8af9e81`), so the recorded run, the targets above and `signoff/pending` remain run 15's. Five
attempts to give the dense spot room before the tree (lower placement density, larger gate groups, routability-driven
placement, less routing resource in dense tiles, gate copies before placement) did not lower it
([runs/dense_spot_attempts.rst](runs/dense_spot_attempts.rst)): the placer cannot go below a density of 0.68 in the
rows that the frozen outline leaves, and the band's cells after the tree, hold repair and diodes reach 85 to 93% in
its densest tiles.

Run 17 ([runs/route_run17.rst](runs/route_run17.rst)) kept run 16's tree, went back to three hclk test-clock stages
and run 15's diode settings, and followed the slew repair after the diodes with a setup and hold repair (flow of
commit `a74c724`). Its sign-off run, which is not recorded, ends in `SIGNOFF FAIL` on slack: setup -0.252 ns at one
endpoint behind a single routed net of 779 fF, capture hold -0.059 ns at one AHB input and shift hold -0.003 ns at ff.
Against run 15 it cuts slew misses at ss from 1,821 to 285 pins, capacitance misses from 17 to 3, router violations
from 145 to 111 (110 in the one spot), LVS shorts from 19 to 16 and DRC results from 35 to 30; antenna nets stay at
147; clk_mem meets its cap in func (3.024 ns) and hclk in shift (3.991 ns), while clk_dsp stays over (3.938 ns).
Since it misses setup and hold, which run 15 meets, the flow was set back to run 15's settings (commit `d0101c7`).
Run 17b added a free site beside each cell in the crowded tiles at the tree step's legalization; the global-route
stage filled most of those gaps again, and the router did worse (671 violations after 16 iterations against 241;
attempts F and G in [runs/dense_spot_attempts.rst](runs/dense_spot_attempts.rst)).

Run 18 ([runs/route_run18.rst](runs/route_run18.rst)) rebuilt run 17's flow from synthesis and added a repair
after detailed routing, inside the router's session (`flow/post_route.tcl`, commits `384fddb` to `b06af62`): parasitics
extracted with the kit's rules, slew and capacitance with 10% in hand, setup to zero, hold with 0.05 ns and 0.15 ns
more at the AHB inputs for capture, the changed cells legalized alone and their nets routed again in the same session,
then one round of diodes. Every stage up to the detailed route repeated run 17 (111 router violations). On the flow
SDC and its own extraction the repair took setup at ss from -0.075 to +0.071 ns, hold at ff from -0.001 to +0.051 ns,
slew misses from 230 to 38 and capacitance misses from 3 to 0, with 54 changed cells; the router then took the
changed database back in the same session without `DRT-1231` or `DRT-1010`, which it had not done in a new session.
The run did not reach its final database within the session, so it has no sign-off run; its route in the session
was still converging slowly when the session ended (345 violations after 15 iterations, from 111 before the
repair). Run 18b, the same repair read into a new session on run 15's flow, stopped
on `DRT-1010` and then on 671,283 violations. Run 18c, run 18's route with a bound of 50 iterations instead of 20,
went from 111 violations at the 20th iteration to 25 at the 34th, so the bound stops the dense spot's route while it
still converges. The hook stays in the repository, switched off in `flow/config.mk`, and
the flow was set back to run 15's.

Open items, in the order of the next work:

- The repair after detailed routing (`flow/post_route.tcl`): run 25 converged with the nets through the dense
  spot kept out, and failed sign-off only on the patches that its extraction dropped. The next full run is run 25
  with the extraction that lays the wires back. The misses on the spot's own nets (the worst of run 25's 698 slew pins
  at ss among them) need room in the spot before the route. Until a run with the hook is recorded, the 127 antenna nets, the
  slew and capacitance misses (1,286 and 18 pins at ss, the SRAM output at 304 fF among them) and the clock slew at
  tt stay open with run 19's figures.
- Clock slew at the tree step: trial 21 ([runs/route_run20.rst](runs/route_run20.rst)) allowed a gate copy more than
  six registers only within 40 um. On global-route parasitics it met the clock slew (0.147 ns at worst), but the first
  global route overflowed 64 times and setup at global route fell from +0.17 to -0.88 ns (flow SDC), where the
  stage's slew repair put six repeaters on one net that run 19 leaves without any, so it was not routed.
- The 3 findings of `make check-views` at `s_ahb_hrdata` hold.
- Clock insertion: clk_dsp (4.029 ns in run 19) and clk_mem (3.235 ns), and the skew of every tree; clk_dsp's trunk
  and controller take about 1.4 ns before the tree.
- Review finding L3 (`mem_reset_dsp_stopped`, listed by `make bench-misses`): a fix on the clk_mem side alone
  broke the restart latency of `reset_short` and was taken out; the fix needs both sides of the handshake.
- Review finding L4: the shift select's repeaters stay where placement left them when the tree step moves the
  clk_dsp controller (about 900 um out and back), and only the flow SDC times the test gates' enable.

Known weaknesses: the hand-off Liberty views hold only the latest clock-to-output arrival, so they are optimistic
for hold at the outputs, and setup at scan_trigger, scan_in and the domain resets is bounded only in flat timing; the test_clk padding is a
setting, since the tree step's own session read test_clk without its wires; the SRAM Liberty views are typical
only; the range model and the noise source repeat one carry-save helper; the cell count is about twice the plan's
estimate; CI takes longer than its 20-minute aim. Since run 15 every corner of the flow reads its own copy of the
SRAM Liberty, as the project's own timing scripts already did.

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
| `make function` | `signoff run signoff/ltem.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan with scan insertion, placement and chain stitching (`build/flow/results/3_place.odb`) |
| `make early` | `signoff run signoff/ltem.toml --early` on the placed database |
| `make check-floorplan` | `scripts/check_floorplan.tcl`: outline, utilization, macros, pins, layers, regional densities and chains |
| `make four-state` | `scripts/four_state.sh`: the RTL in Icarus, no control output unknown after reset |
| `make ci` | all five, in that order |

`make signoff` rebuilds everything from a clean checkout: the flow to GDS, the hand-off views and their checks, the full
`signoff run signoff/ltem.toml` and the project's own scripts. It takes hours and runs outside CI. The own scripts
are also targets of their own:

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
| `make bench-misses` | `scripts/bench_misses.sh` | bench runs that fail on the frozen RTL and stay listed as misses (now `mem_reset_dsp_stopped`) |

Other targets: `make gds` (the flow to `build/flow/results/6_final.gds`), `make handoff` (GDS, netlist and SPEF
in `build/handoff` with their sha256, and the abstract LEF, Liberty of every mode at ss, tt and ff and the
three-mode constraints, also copied to `handoff/`), `make register-map` (the register map's document, JSON, C
header and bench table from `doc/registers.yaml`), `make eco-trial` (the ECO script on a copy of the routed
database, see [runs/eco_trials.rst](runs/eco_trials.rst)), `make placed-timing`, `make model`, `make model_test`
and `make cases`. Each flow stage restarts only when the content of its inputs changes. `build/` holds every result
and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ltem` |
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
