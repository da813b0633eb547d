=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below comes with
a concrete failing case. R1 to R11 came from the review of the plan, and S1 to
S5 from the second review of the stream, segment and handshake rules. L1 and
L2 were found later, by a global route and by a bench seed, and L3 by a
directed reset run. C1 to C5 came
from reading the first full pass to GDS (run 13), and K1 to K5 from the
review of the revised clock plan that followed it. None of
the fixes eases a requirement. The bench runs are named by their ``+test``
argument. In the status column, passes means that the run passes on the RTL
at 8 taps, and planned means that the run is not yet made.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 35 32 20 10

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - The range is stepped once per 100 ns sample. For a Mars pass (1.2e10
       samples of delay) the second and third differences are 2^-56 and 2^-93
       sample and vanish in a 64-bit register, so every cubic segment becomes
       a line and the carrier is 12 to 50 cycles off at X band after 10 s.
     - Base ``B`` plus 64-bit differences at 2^-46 sample, stepped exactly once
       per 2^16 samples, with a linear per-sample accumulator. Widths and the
       longest segment are derived in the specification, section Range model.
     - model/test_model.py against a double-precision cubic; bench
       ``segments``, bit for bit over a step and a segment boundary
     - passes
   * - R2
     - medium
     - A coefficient write on port 0 in the cycle in which port 1 reads the
       same word gives undefined read data and a race in simulation.
     - Coefficient macros use port 0 only, with four fixed read slots in eight
       and writes in the free slots. The outcome of a live table change is
       stated in the interface document.
     - bench ``coef_live``
     - passes
   * - R3
     - medium
     - The port 1 address pins sit on the east side and bottom face, not with
       dout1 on the top face, so mirrored rows would route read addresses
       through a 60 um channel and fail late in routing.
     - Pin faces taken from the LEF into the floorplan. Coefficient macros use
       port 0 alone (bottom face and lower west side), and staging macros get
       both faces and their east side.
     - floorplan check (``scripts/check_floorplan.tcl``: orientations, rows,
       gaps, pin sides) on the six-macro placement run of commit 6f7de82;
       global route with no overflow at the macro gaps
     - floorplan check passes; global route of run 12 left 645 overflows at
       the SRAM side pins and gaps, and run 13, with rows cut across the
       gaps, none, and its detailed route, DRC and LVS are clean
   * - R4
     - high
     - A coefficient write while rst_dsp_n is held or clk_dsp is stopped is
       never acknowledged, HREADYOUT stays low and the whole AHB bus stalls.
     - An access that needs clk_dsp while it is in reset, or whose handshake
       does not finish within 64 hclk cycles, ends with ERROR.
     - bench ``reset_dsp`` and ``dsp_down``
     - passes
   * - R5
     - high
     - With hresetn released through a two-flop synchronizer, a NONSEQ in the
       first cycle after release is dropped and still completes with OKAY, so
       a write is lost.
     - hresetn is released synchronously by the fabric and taken directly by
       the AHB logic, timed as an input with the AHB budget.
     - bench ``reset_ahb`` (access in the first cycle); recovery and removal
       in the timing run
     - bench passes; recovery and removal on hresetn meet in every mode
       and corner of run 12; run 13 misses removal by up to 16 ps in the
       test modes, listed in signoff/pending
   * - R6
     - medium
     - rst_mem_n is held alone for 2 us with 12 words queued. The read
       pointer's Gray code jumps several bits, and after release 144 words
       already sent are written to the ring again, so the delay is silently
       wrong.
     - A reset of either fast domain stops the stream, and the stop clears both
       sides of all four staging buffers and both ring positions. Streaming
       restarts by handshake once both domains are out of reset.
     - bench ``reset_mem`` and ``reset_dsp``
     - passes
   * - R7
     - high
     - In shift only test_clk is defined, so the controllers' trigger
       synchronizer and pulse counter on the raw fast clocks are unclocked, and
       a select that follows scan_en in test_clk's high phase cuts a pulse
       short.
     - clk_dsp and clk_mem are defined at their pins in shift too. The
       controller's select changes only while test_clk is low and the
       functional gate is closed.
     - shift timing with no unclocked register; bench ``capture`` and the
       netlist simulation of 200 triggers at random phase
     - bench passes; shift timing has no unclocked register and the
       netlist simulation of 200 triggers passes (runs 12 and 13)
   * - R8
     - medium
     - In shift test_clk spans three trees, and an hclk tree of 1.5 ns against
       a clk_dsp tree near 2.9 ns gives 1.4 ns of skew, over the 0.6 ns limit.
     - Every tree is built to one insertion target near 2.9 ns at the slow
       corner, in every mode.
     - trial clock tree run; skew and insertion script over every mode
     - fails: in run 13 test_clk spreads 1.490 ns across the trees in shift
       (scripts/clock_insertion.sh); open
   * - R9
     - high
     - A core sized from the first synthesis at 45% is about 1,940 um wide,
       leaving 94 um beside a 1,846 um macro row for four side-pin
       clearances, and scan then lifts utilization to 47 to 49%.
     - The outline is sized from the scan-inserted area with 60 um beside a
       coefficient macro and 40 um between staging macros. A narrower core means a redesigned floorplan, not a changed
       target. At 8 taps each row holds one coefficient macro and both staging
       macros of its leg, which need 1,810.26 um with their gaps in a core of
       1,823.44 um.
     - floorplan check (``scripts/check_floorplan.tcl``: utilization 44.9%,
       gaps, pin sides) on the six-macro placement run of commit 6f7de82
     - floorplan check passes
   * - R10
     - high
     - The middle band of 550 x 1,950 um less two staging macros offers about
       0.69 mm2 for about 0.47 mm2 of logic, 68% before the tree and 75 to 78%
       after repair. With this flow 68% has routed clean and 74% has not.
     - Every region is budgeted from the scan-inserted count at no more than
       about 60% placed density. At 8 taps both staging macros of a leg sit in
       its row, so the band (486 um high) holds no macro.
     - floorplan check (``scripts/check_floorplan.tcl``: band 57.9%, south
       channel 38.8%) on the six-macro placement run of commit 6f7de82; global
       route with no overflow
     - floorplan check passes (band 62.0% in run 12, 63.7% in run 13);
       global route of run 13 has no overflow
   * - R11
     - high
     - At the slow corner the clk_dsp pin route (0.5 ns), the controller (1.0
       to 1.3 ns), two or three buffer levels (0.7 to 1.1 ns) and a leaf clock
       gate (0.8 to 1.0 ns) give 3.1 to 4.1 ns with derate, over the 3.2 ns
       cap.
     - Stage budget of 0.5, 1.0, 1.0 and 0.5 ns with 0.2 ns margin, checked by
       a trial tree before RTL freeze. A gate level is removed where it fails,
       and clk_mem is rooted in the east.
     - trial clock tree run; insertion script in every mode
     - fails: the four-level trees of run 13 reach 3.640 ns on clk_dsp and
       3.434 ns on clk_mem at ss after routing (run 5's stock tree: 6.28
       and 4.90 ns); open
   * - S1
     - high
     - rst_dsp_n is asserted alone during AXI4 traffic. The clk_mem side could
       abandon bursts whose address was accepted, which breaks the protocol,
       or restart while old responses are still due.
     - On a stop the clk_mem side issues no new address, completes every
       presented write burst with WSTRB 0x00, takes every outstanding B and R,
       and only then clears and answers the restart handshake.
     - bench ``reset_dsp``; model/ring_order.m for the ordering of bursts
       and responses
     - bench and model pass
   * - S2
     - medium
     - A new segment set had no start sample, so the legs could switch one
       sample apart and the round-trip phase would jump.
     - The set carries a start sample N0 and both legs load at it. A late set
       loads two periods ahead and is flagged, and writes or a second commit
       while pending get ERROR.
     - bench ``segments``
     - passes
   * - S3
     - high
     - One overflow or underrun in a staging buffer shifted every later sample
       to a different ring position, so the replay delay changed for good.
     - Positions count converter samples, so a lost sample keeps its position
       and the clk_mem side writes a stale word there. An underrun makes the
       reader skip ahead.
     - bench ``stall``; model/staging_write.m and model/staging_read.m
     - bench and models pass
   * - S4
     - high
     - After a reset of only one side of the AHB to clk_dsp handshake, or a
       timeout, a stale request or acknowledge could make a false write or a
       false completion.
     - Each side, after its own reset, waits to see the other's level low. The
       held address and data are not reset by hresetn, and a pending commit is
       cancelled when clk_dsp is reset.
     - bench ``reset_ahb``, ``reset_dsp``, ``dsp_down`` and ``registers``
     - passes
   * - S5
     - low
     - A coefficient table change while the legs run mixes old and new taps in
       outputs from the first written word of a phase to its last.
     - No fix. Each word changes atomically, and the mix is the stated outcome,
       which the reference model predicts. Software that needs a clean switch
       stops the stream.
     - bench ``coef_live``
     - passes
   * - L1
     - high
     - Run 8 routed run 5's placement globally and overflowed 26,421 times,
       16,312 of them over the south macro row. The SRAMs block met1, met2
       and met4, so routes from the 42% filled south channel and the strip
       above the north staging macros reach the band only through the gaps
       beside the macros, about 220 um of the row.
     - Partial placement blockages of 20% over both outer strips during
       global placement, and a target density of 0.66 so that the band takes
       the rest. The region budget is restated for this.
     - global route of runs 12 and 13; floorplan check
     - run 12 still overflowed 645 times at the gaps and the SRAM side pins;
       with rows cut across the gaps, run 13 has none
   * - L2
     - high
     - The AHB reset run with seed 2 asserts hresetn while a downlink read
       burst is about to go out. The ring bases return to 0 at once, before
       clk_mem sees the stop, and the burst is read at 0x2C0, outside the
       ring.
     - The AXI4 master takes RING_LOG2 and the ring bases only while no
       stream is active, so a stream keeps its rings until it has drained.
     - bench ``reset_ahb`` with seeds 2 to 5 as an extra bench in
       signoff/ltem.toml
     - passes (seeds 2 to 8 were run by hand)
   * - L3
     - high
     - clk_dsp stops mid-stream and rst_mem_n is pulsed for 50 ns. The
       clk_mem side takes the stale high dsp_up of the stopped clk_dsp as a
       start, and write bursts go out 555 ns after the reset. A write of
       CONTROL.run 0 and then 1, or hresetn and then a write of 1, does the
       same, because only the clk_mem side sees the stop. A coefficient read
       cut by rst_dsp_n late in its wait ends OKAY with a zero word.
     - The handshake ECO (``eco/handshake.patch`` on the frozen RTL,
       ``eco/handshake.tcl`` on the layout, run 30). The clk_mem side raises
       mem_ready only on a dsp_up that it has seen
       low since its own reset or its last stop on run (mem_waiting), and
       clk_dsp, while it sees mem_waiting and is not running, drops dsp_up
       at once. The restart latencies stay within the specification's.
       coef_rdata keeps its word through rst_dsp_n.
     - bench ``mem_reset_dsp_stopped``, ``dsp_stopped_soft_stop``,
       ``dsp_stopped_ahb_reset`` and ``reset_short``; ``coef_read_dsp_reset``
       for the read
     - repaired in run 30; the frozen RTL in ``rtl/`` keeps the fault
   * - L4
     - medium
     - Run 19's trigger simulation with SDF at ss lost a clk_dsp test pulse
       in 5 of 200 shift windows. Each loss was a ``scan_en`` rise in
       test_clk's low phase, 5.2 to 5.6 ns before an edge, which reached
       the controller's test gate 0.046 to 0.405 ns after test_clk did
       (6.485 ns at ss through the port's hold buffer and placement
       repeaters that the tree step leaves behind when it moves the
       controller).
     - The specification lets ``scan_en`` change only in the high phase
       and times the scan ports at 20 ns, so the bench now changes it 5 to
       20 ns after a rising edge. At that budget the gate's setup has
       22.35 ns to spare at ss on run 19. The detour of the shift select
       stays. Shift mode leaves ``scan_en`` free and times it on test_clk
       with the 20 ns budget, so sign-off checks the gate's enable
       (run 30: +18.005 ns of setup at ss and +2.372 ns of hold at ff at the test
       gates).
     - ``make trigger`` (runs/route_run20.rst)
     - passes on run 19's final netlist with zero delay and with SDF at ss
       and ff
   * - C1
     - high
     - Run 13 roots each tree at a controller beside its pin. The tree from
       the root buffers to the leaf cells spans the die and takes 2.2 ns, so
       clk_dsp reaches 3.640 ns and clk_mem 3.434 ns at ss against 3.2 ns,
       with 1.158 and 0.940 ns of skew. In shift test_clk crosses the die to
       two controllers at opposite edges: 6.2, 5.7 and 5.7 ns, 1.49 ns apart,
       and shift hold fails by 0.424 ns across the trees.
     - Controllers and the hclk mux at the centroids of their sinks, trunks
       from the pins, three fixed levels, one test_clk junction with padded
       branches (runs/clock_distribution.rst).
     - ``make clock-insertion``; shift hold in the sign-off run
     - open: run 15 keeps run 14's distribution; shift hold across the trees passes (0.919 ns apart at ss, 0.382 at ff), but clk_dsp is 4.023 ns in func and every tree misses 0.6 ns of skew
   * - C2
     - medium
     - clk_dsp and clk_mem reach the controllers with no input buffer, and
       the controllers' seven registers hang on the pin with no tree.
     - A ``clkbuf_16`` at each clock pin starts its trunk, and the
       controller's registers take a ``clkbuf_4`` at the trunk's end.
     - sign-off electrical port_buffers and clocks tree
     - passes in runs 14 and 15
   * - C3
     - medium
     - Clock slew is 275 ps at tt on 2,014 of 8,215 clock pins, from leaf
       buffers and gate copies at 16 loads.
     - Gate copies at eight registers, leaf buffers sized by load
       (``clkbuf_4`` up to ten sinks, ``clkbuf_8`` above).
     - sign-off clocks slew at tt
     - open: passed in runs 14 and 15 (143.9 ps at tt in run 15); run 19's gate copies over groups up to 80 um, which cleared the dense spot, reach 196.19 ps at 336 of 8,215 clock pins. All 336 sit behind 42 ``sdlclkp_4`` copies (the largest gate) with 8 or 9 registers over 85 to 137 um of half perimeter. The post-route repair now copies such gates (56 on run 19's route), and trial 21 limits wide groups to six registers at the tree step; neither has reached a routed sign-off run (runs/route_run20.rst). Run 22 ran the gate split inside the routing session (56 gates, 33 in the band's dense spot); its reroute did not converge there and was stopped, so the split is switched off (runs/route_run22.rst)
   * - C4
     - high
     - Shift hold on the Gray pointers' first stages and hresetn removal in
       the test modes need a repair that sees every mode. The flow repairs
       hold once, with its own SDC, on placement parasitics.
     - Aligned trees in shift remove most of it. A hold repair on the routed
       database in each mode in turn, kept only while setup holds in every
       mode, is in ``flow/eco.tcl``.
     - sign-off slack, hold and removal, every mode and corner
     - passes in run 15: hold repair at global route on the flow SDC, which leaves scan_en free and so sees func and shift at both corners; hold +0.025 ns at ff and removal +0.269 ns or more in every mode
   * - C5
     - medium
     - No slew, capacitance or antenna repair after routing: 581 slew and 7
       capacitance misses at ss and 764 antenna nets, and an SRAM output
       (dout0[14] of the second coefficient macro) at 30.9 fF against 27.6 fF.
     - Diodes by the detailed-route stage's own repair rounds; slew,
       capacitance and a buffer at each overloaded SRAM output in the ECO
       stage.
     - sign-off electrical and antenna
     - open: run 15 buffers 66 SRAM outputs, repairs with 20% margin and inserts 6,023 diodes at global route; antenna nets fall from 842 to 147, but the router leaves 145 violations in one dense spot, whose detours give 1,821 slew and 17 capacitance misses at ss, and one SRAM output is at 34.0 fF (runs/route_run15.rst). Run 16, a trial with a second slew repair after the diodes, took the slew misses at ss to 149 pins but missed setup by 2.817 ns on one SRAM output path behind 26 repeaters, and was set back (runs/route_run16.rst). Run 17 added a setup repair after that repair: 285 slew and 3 capacitance misses at ss, 147 antenna nets, setup -0.252 ns on one routed net of 779 fF; set back for its setup and hold misses (runs/route_run17.rst). Run 18 repaired inside the detailed-route session on extracted parasitics (flow/post_route.tcl): slew misses 230 to 38 and capacitance 3 to 0 on the flow's own extraction, setup -0.075 to +0.071 ns at ss, and the router took the changes back in the session; the run did not reach its final database within the session and has no sign-off run, so the repair is switched off (runs/route_run18.rst). Run 19's route converges (0 router violations, DRC and LVS clean): 127 antenna nets, 1,286 slew and 18 capacitance misses at ss remain, the worst an SRAM output net at 304.4 fF (runs/route_run19.rst). Runs 22 and 23 repaired run 19's route inside its session and buffered each net left over a limit at its driver (the SRAM output among them): 1,019 slew and 16 capacitance misses at ss went to 0 on the hook's extraction and estimates, but the reroutes of 320 and 223 changed cells went from 26,886 and 19,485 violations to 3,519 and 1,034 in 9 and 13 iterations, over nine tenths of them in the dense spot, and were stopped; no sign-off run. Run 24 took the changes inside the spot back before the reroute; its reroute still went from 16,322 to 2,185 violations in six iterations, 92% of them in the spot, and was stopped (runs/route_run22.rst). Run 25 also kept the nets routed through the spot out of the repair, the reroute and one diode round after routing: both reroutes reached 0 router violations, and its sign-off run found 67 antenna nets, 698 slew and 12 capacitance misses at ss, the SRAM output at 29.58 fF at tt; but the hook's extraction had dropped the router's patches, and the run failed routing and DRC on 1,789 met3 minimum-area results, so it was not kept (runs/route_run25.rst). Run 26 is run 25 with the extraction laying every wire back with its patches: routing and DRC clean, 67 antenna nets (50 of them through the spot), 698 slew and 12 capacitance misses at ss, 74 and 1 at tt, the SRAM output at 29.58 fF at tt against 27.56 fF (runs/route_run26.rst, runs/signoff_run26.rst). Run 27's diode round on the spot's nets did not route clean and was taken back (runs/route_run27.rst). Run 28, the recorded run, adds a second diode round off the spot's nets: 61 antenna nets, 699 slew and 12 capacitance misses at ss, the SRAM output unchanged, since the repair's buf_16 at its pin has 13.6 fF of input (runs/route_run28.rst, runs/signoff_run28.rst)
   * - K1
     - high
     - A trunk of 927 um (about 0.75 ns) put ahead of the same root, region
       and tap levels gives clk_dsp 0.75 + 0.815 + 1.8 + 0.535 = 3.9 ns,
       worse than run 9's 3.72 ns, because the east read macros stay 1,500 um
       or more from the west pin whatever the root.
     - The controller moves to its sinks, not a trunk ahead of an unchanged
       tree. The plan's spine with taps and at most two root buffers was
       tried (t1 to t3 in runs/clock_distribution.rst) and lost to three
       fixed levels with four root buffers beside the OR gate, which cost it
       0.26 to 0.30 ns. No gate level is removed.
     - clock-tree trials by stage at ss
     - open: clk_dsp 4.023 ns routed in run 15; five level trials leave it at 3.719 ns or more on placement parasitics (runs/clock_levels_run15.rst); the two-level tree routed in run 16 gives 3.959 ns in func, and 3.938 ns in run 17 (runs/route_run17.rst)
   * - K2
     - medium
     - Rooting clk_mem at a central hub moves it away from its sinks, east
       of x = 788 um, and would land it near 4.0 ns routed.
     - clk_mem's controller stands at the centroid of its own sinks, (1681,
       719) um in the east band.
     - clock-tree trials at ss
     - open: clk_mem 3.314 ns routed in run 15 (3.312 in run 14, 3.434 in run 13); the two-level tree routed in run 16 meets the cap in func (3.100 ns) but not in shift (4.036 ns on test_clk), and run 16's flow was set back for its setup and hold misses (runs/route_run16.rst); run 17 meets it in func (3.024 ns), not in shift (3.966 ns), and was set back for setup and hold misses (runs/route_run17.rst)
   * - K3
     - high
     - Matching the pin trunks aligns nothing in shift, where one test_clk
       feeds all three trees, and the trees below the roots differ, so Gray
       pointer bits launched on one tree and caught on another keep failing
       hold.
     - test_clk runs from one junction equally far (400 to 404 um) from the
       three roots. The trees below the roots still differ by up to 0.6 ns,
       so the branches to the clk_mem and hclk trees take ``clkbuf_2``
       stages beside the junction, which align the trees' sinks in shift
       rather than their roots. The hclk mux keeps its one cell, since the
       RTL stays frozen.
     - ``make clock-insertion`` in shift at ss and ff; shift hold in the
       sign-off run
     - mostly: 0.919 ns across the trees at ss and 0.382 at ff in run 15, and shift hold across them passes
   * - K4
     - medium
     - Leaf gates at about 16 registers measure 0.535 ns against the 0.4 ns
       leaf budget, and clock slew fails at tt.
     - Gate copies at eight registers, leaf buffers sized by load. The
       extra cells stand in the band.
     - sign-off clocks slew; floorplan check
     - clock slew passes in run 15; after routing the cells cover 79 to 83% of 180 x 100 um windows in the band's south half, where the gate copies take 1,080 to 1,550 um2 a window and the router stops (runs/route_run15.rst)
   * - K5
     - medium
     - A budget with 0.1 ns of margin on placement parasitics fails after
       routing.
     - Trials are compared on placement parasitics against run 13's tree
       measured the same way, which matched its routed figure within 2 ps,
       and the topology is judged on the routed figures.
     - routed insertion in ``make clock-insertion``
     - seen: clk_dsp grew from 3.842 ns on placement parasitics to 4.004 ns routed in run 14, and from 3.845 to 4.023 ns in run 15; the tree step's own table times clock nets without wires, so only ``make clock-insertion`` and sessions like it are used to judge (runs/tree_step_report.rst)

The latency bound of 23 cycles holds at every legal tap count because the
newest sample always takes the last multiply step. The first synthesis gave
76,543 cells at 8 taps and 94,876 at 16 (run record First synthesis and the
choice of TAPS), so TAPS is fixed at 8 before the outline, with two
coefficient macros and six macros in all.
