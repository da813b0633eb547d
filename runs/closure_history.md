# Closure runs 15 to 25

What each closure run after the first full pass changed and gave, in the words of the README's status section at
the time of each run. The run table is [runs.rst](runs.rst); each run's own record is linked from its paragraph.

## Run 15, release 1.0

Release 1.0 is run 15 ([doc/release_notes.rst](../doc/release_notes.rst)):
`make signoff` from a clean checkout of commit `6cbe4a2` with an empty `build/`, which rebuilt the flow from
synthesis to GDS, the hand-off views, the full sign-off run and the project's own scripts
([runs/release_run15.rst](release_run15.rst)). Its sign-off run ended in `SIGNOFF FAIL` on the hold row that it
made stale, on 35 new DRC results and on figures that had moved from run 14's record; the pending list was then
written from it
(commit `582f2f6`) and `signoff run signoff/ltem.toml --record` was run again on the same database
([runs/signoff_run15.rst](signoff_run15.rst)): `SIGNOFF OPEN`, 24 checks passed, routing, antenna, drc, lvs and electrical
open on the listed rows. The run table is [runs/runs.rst](runs.rst).

Run 15 keeps the frozen RTL and run 14's clock distribution. Against run 14 it gives each corner of the flow its own
copy of the SRAM Liberty, buffers 66 SRAM outputs, repairs slew and capacitance at global route with 20% margin,
repairs hold at global route, and puts 268 jumpers and 6,023 diodes on the nets over the antenna ratio. Setup and
hold are met in every mode and corner (setup +0.114 ns at ss, hold +0.025 ns at ff), removal passes, antenna nets
fell from 842 to 147, and the clock tree, clock slew, port skew and every functional check pass. The diodes crowd
one spot in the band's south half where cells already cover 80% of the area after the tree, and the detailed router
stopped there with 145 violations (10 in run 14), which give 35 DRC results, 19 LVS shorts and detours that take
slew to 1,821 pins over 1 ns at ss ([runs/route_run15.rst](route_run15.rst)). clk_dsp and clk_mem still
miss their insertion caps and every tree misses 0.6 ns of skew. Every miss stands in `signoff/pending` with its
figure.

## Run 16

Run 16 ([runs/route_run16.rst](route_run16.rst)) was a closure trial on run 15's placement with the flow of
commit `582940d`: a tree of two levels, a fifth test-clock stage on the hclk branch, heavier diode repair and a
second slew repair after the diodes. Its sign-off run, which is not recorded, ends in `SIGNOFF FAIL`: slew misses
at ss fell from 1,821 to 149 pins, antenna nets from 147 to 134, LVS shorts from 19 to 13, and clk_mem met its cap
in func (3.100 ns) and hclk its skew (0.441 ns); but setup failed by 2.817 ns on one SRAM output path behind 26
repeaters from the second slew repair, shift hold failed at the AHB inputs by up to 0.147 ns, and the router left
180 violations (51 DRC results), 70 of them at a second spot crowded with diodes. The flow was set back to run 15's
settings (commit `8af9e81`), so the recorded run, the targets above and `signoff/pending` remain run 15's. Five
attempts to give the dense spot room before the tree (lower placement density, larger gate groups, routability-driven
placement, less routing resource in dense tiles, gate copies before placement) did not lower it
([runs/dense_spot_attempts.rst](dense_spot_attempts.rst)): the placer cannot go below a density of 0.68 in the
rows that the frozen outline leaves, and the band's cells after the tree, hold repair and diodes reach 85 to 93% in
its densest tiles.

## Run 17

Run 17 ([runs/route_run17.rst](route_run17.rst)) kept run 16's tree, went back to three hclk test-clock stages
and run 15's diode settings, and followed the slew repair after the diodes with a setup and hold repair (flow of
commit `a74c724`). Its sign-off run, which is not recorded, ends in `SIGNOFF FAIL` on slack: setup -0.252 ns at one
endpoint behind a single routed net of 779 fF, capture hold -0.059 ns at one AHB input and shift hold -0.003 ns at ff.
Against run 15 it cuts slew misses at ss from 1,821 to 285 pins, capacitance misses from 17 to 3, router violations
from 145 to 111 (110 in the one spot), LVS shorts from 19 to 16 and DRC results from 35 to 30; antenna nets stay at
147; clk_mem meets its cap in func (3.024 ns) and hclk in shift (3.991 ns), while clk_dsp stays over (3.938 ns).
Since it misses setup and hold, which run 15 meets, the flow was set back to run 15's settings (commit `d0101c7`).
Run 17b added a free site beside each cell in the crowded tiles at the tree step's legalization; the global-route
stage filled most of those gaps again, and the router did worse (671 violations after 16 iterations against 241;
attempts F and G in [runs/dense_spot_attempts.rst](dense_spot_attempts.rst)).

## Run 18

Run 18 ([runs/route_run18.rst](route_run18.rst)) rebuilt run 17's flow from synthesis and added a repair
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

## Run 19

Run 19 was the recorded sign-off run before run 26: `SIGNOFF OPEN` with 26 checks passed and antenna, clocks and
electrical open ([runs/signoff_run19.rst](signoff_run19.rst), [runs/route_run19.rst](route_run19.rst)). Run 19 is run 15's flow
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
netlist at zero delay, ss and ff ([runs/route_run20.rst](route_run20.rst)).

## Run 20

Run 20 ([runs/route_run20.rst](route_run20.rst)) ran the repair after detailed routing (`flow/post_route.tcl`)
on run 19's route, with a new first step that copies the leaf clock gates whose registers see a slow clock edge (56
gates). On the flow SDC and its own extraction the repair took slew misses at ss from 1,019 to 57 pins,
capacitance misses from 16 to 6 and hold at ff from -0.060 to +0.055 ns, with setup at ss +0.240 ns. None of its
three tries reached a final database: the first stopped on the parasitics estimator after the gate split, the second
on congested guides after diodes that had been put ahead of the reroute, and the third, in a new session, on the
router's known failure to take a routed database back. Each cause was fixed or avoided in the hook (`e66fabc`).

## Runs 22 to 24

Runs 22 and 23 ([runs/route_run22.rst](route_run22.rst)) ran the hook end to end inside the routing session,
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

## Run 25

Run 25 ([runs/route_run25.rst](route_run25.rst), commit `d01cea5`) kept the 7,230 nets routed through the
spot out of the repair as well: they are not buffered, a change on a cell with such a net is taken back, and the
diode round after routing takes its diodes off them and lays their wires back. Both reroutes in the session reached
0 router violations, the first time for this repair, and the run reached GDS. Its sign-off run, not kept as the
recorded run, ends in `SIGNOFF FAIL`: antenna nets fell from 127 to 67, slew misses at ss from 1,286 to 698 pins,
capacitance misses from 18 to 12, the SRAM output from 304.4 fF to 29.58 fF at tt, with setup +0.258 ns and hold
+0.038 ns; but the hook's extraction had dropped the router's minimum-area patches, and routing and DRC failed on
1,789 met3 area results. The extraction now lays every wire back with its patches (shown on a probe only), the hook
is switched off again, and the flow, `signoff/pending` and the recorded run stay run 19's.
