=======================
LTEM integration notes
=======================

The ``ltem`` block is the light-time link emulator core, hardened flat in
sky130hd on a die of 1,855.00 x 1,484.00 um. It has four asynchronous clocks,
six SRAM macros, full scan with eight chains and three timing modes (func,
shift and capture). Its ports and registers are defined in the LTEM interface
document and its operation in the LTEM specification. These notes give the
chip team what it needs to place, clock, test and power the block.

The block is not signed off. Every figure below comes from run 15, release
1.0, unless another run is named. Run 15 is ``make signoff`` from a clean
checkout of commit ``6cbe4a2`` with an empty ``build/``: the flow from
synthesis to GDS, the hand-off views, the full sign-off run and the project's
own scripts (``runs/release_run15.rst``, ``doc/release_notes.rst``). It keeps
run 14's floorplan, placement scripts and clock distribution.
``make handoff`` builds the hand-off views from the routed database: GDS,
abstract LEF, Liberty for each mode and corner, netlist, SPEF and the three
mode constraints. The abstract, the Liberty views and the constraints are kept
with the sources in ``handoff/``, next to the clock insertion report for the
neighbors, ``handoff/ltem_insertion.rst`` (``make insertion-report``). The
register map is in ``doc/register_map.rst``.

Pins
====

The pins are placed by interface (``flow/pins.tcl``). The table is read from
run 15's database, with the origin at the lower left corner of the die. Buses
run from their highest bit, which is the northernmost bit on the west and east
edges and the westernmost bit on the south edge.

.. table:: Signal pins, run 15 (the same as run 14)

   ======  =====  =====  ===================================================  ====================  ========
   Edge    Layer  Count  Ports, in order                                      Span (um)             Pitch
   ======  =====  =====  ===================================================  ====================  ========
   West    met3   133    north to south: cnv_up_out_valid, cnv_up_out_iq,     y 522.58 to 1,042.78  3.94 um
                         cnv_up_in_valid, cnv_up_in_iq, clk_dsp,
                         cnv_dn_in_valid, cnv_dn_in_iq, cnv_dn_out_valid,
                         cnv_dn_out_iq
   East    met3   253    north to south: m_axi_ar*, m_axi_r*, clk_mem,        y 499.46 to 1,001.98  1.99 um
                         m_axi_aw*, m_axi_w*, m_axi_b*
   South   met2   122    west to east: rst_dsp_n, scan_in, scan_out,          x 14.95 to 1,839.77   15.08 um
                         scan_en, scan_mode, scan_trigger, hresetn,
                         s_ahb_* (hclk among the s_ahb_hwdata bits and
                         test_clk among the s_ahb_hrdata bits), irq,
                         rst_mem_n
   ======  =====  =====  ===================================================  ====================  ========

Each pin is a 1.2 x 0.3 um shape on met3 (0.3 x 1.2 um on met2) at the die
edge. The clock pins sit at y 783.02 um (clk_dsp, west), y 760.58 um (clk_mem,
east), x 1,289.61 um (test_clk, south) and x 761.99 um (hclk, south). The west
pins lie between the two coefficient macros and the east pins between the two
read staging macros. The north edge has no signal pins.

Run 14 moved test_clk and hclk along the south edge, from x 316.71 and
331.89 um in run 13, into the gaps between the south macros below the test_clk
junction and the hclk mux. Their trunks then run straight up a gap, which
carries wires only. A chip floorplan made for run 13's pins must move these
two.

Signals inside the block route on met1 to met4, and the power grid uses met4
and met5. VDD and VSS each have 53 horizontal met5 straps across the whole
width of the die, at a pitch of 27.2 um (VDD from y 43.52 um to 1,457.92 um,
VSS 13.6 um lower). Each strap is a pin, with a pin shape at either end, which
gives 159 pin shapes per net. The chip grid connects to these straps.

Clocks
======

.. table:: Clocks, with run 15's insertion in functional mode at ss_100C_1v60

   ========  ============  ==========  =========  ===============  =========  ==================  =====
   Clock     Pin           Period      Setup      Tree root        Cap        Mean / max          Skew
                                       uncert.                                insertion (ns)      (ns)
   ========  ============  ==========  =========  ===============  =========  ==================  =====
   clk_dsp   west, met3    12.5 ns     0.35 ns    u_occ_dsp        3.2 ns     3.431 / 4.023       0.770
   clk_mem   east, met3    13.333 ns   0.40 ns    u_occ_mem        3.2 ns     2.638 / 3.314       0.919
   hclk      south, met2   25 ns       0.75 ns    u_hclk_mux       4.0 ns     2.707 / 3.210       0.724
   test_clk  south, met2   50 ns       1.5 ns     all three trees  per tree   3.604 / 4.241       0.919
                                                                              (shift)
   ========  ============  ==========  =========  ===============  =========  ==================  =====

The four clocks are mutually asynchronous, and the hold uncertainty is 50 ps
on each. clk_dsp comes from the converter and clk_mem from the memory
controller. Every clock pin drives one ``clkbuf_16`` at the core edge, which
is the input buffer of the pin and carries a trunk to the root of its tree.
The clock controllers and the hclk mux are placed at the centroids of their
own sinks, clk_dsp's controller at (950, 746) um, clk_mem's at (1,681, 719) um
and the hclk mux at (978, 621) um. The OR cell of each controller, and the
mux, drives root buffers beside it, which feed two further fixed levels
(regions and taps) and then the leaf buffers and clock gates. hclk reaches its tree through the mux, which selects test_clk whenever
``scan_mode`` is high. test_clk runs to one junction at (1,290, 698) um, about
400 um from each of the three roots, and a buffer there starts the branch to
each tree. The cap holds for a tree in every mode, whichever clock drives it,
and the skew limit is 0.6 ns in each domain.

A neighbor balances its own clock against the mean insertion of the tree, from
which the port budgets of the constraints count. The insertion report gives the
minimum, mean and maximum at every corner and in every mode, for each tree and
for the port registers of each interface. In run 15 the converter port
registers have a mean of 3.542 ns and the AXI4 port registers 2.599 ns at
ss_100C_1v60 (3.533 and 2.587 ns in run 14, 2.815 and 2.672 ns in run 13). The
converter side is later than in run 13 because the clk_dsp controller stands
in the middle of the block, and the path from the pin through the controller
takes about 1.4 ns at ss. Run 15 misses both fast caps and the skew limit, as
listed under `Open misses`_, so these figures will change with the next tree.

Resets
======

.. table:: Resets

   ==========  =======  ==================  ===========================================  ==============
   Reset       Domain   Assertion           Release                                      Least width
   ==========  =======  ==================  ===========================================  ==============
   rst_dsp_n   clk_dsp  asynchronous        at the second rising clk_dsp edge after the  50 ns (two
                                            pin rises, through a two-flop synchronizer   hclk periods)
   rst_mem_n   clk_mem  asynchronous        as rst_dsp_n, on clk_mem. It is the memory   50 ns
                                            side's ARESETn.
   hresetn     hclk     asynchronous        by the fabric, synchronously to hclk, and    set by the
                                            taken directly by the AHB logic              fabric
   ==========  =======  ==================  ===========================================  ==============

rst_dsp_n and rst_mem_n are bounded to one period of their domain from the pin
and have no removal check. hresetn is timed as an AHB-Lite input, with 11 ns of
input delay, and an access in the first hclk cycle after it ends is served.
Each reset of one domain alone has the effects given in the specification,
section Resets. The clock controllers have reset synchronizers of their own on
the raw pin clocks, in every mode, so clk_dsp and clk_mem must run for two
cycles after their reset ends before a capture is triggered.

In shift and capture the domain reset synchronizers pass their pins straight to
the registers, so the tester changes rst_dsp_n and rst_mem_n only while the
clocks are stopped.

The netlist of run 15 breaks one rule of the specification (section Stream
start and stop). When rst_mem_n is pulsed alone while clk_dsp is stopped, the
clk_mem side starts a stream on its own, and AWVALID rises 555 ns after the
reset ends. A write of CONTROL.run 0 and then 1, or hresetn, while clk_dsp is
stopped does the same, and a coefficient read cut late by rst_dsp_n ends OKAY
with a zero word. The handshake ECO of run 30 holds the rule and keeps the read
word (review finding L3), and the views in ``handoff/`` are run 30's.

Modes
=====

.. table:: Modes and the pins that select them

   ========  =========  =======  ===================  ======================================================
   Mode      scan_mode  scan_en  scan_trigger         Clocks at the trees
   ========  =========  =======  ===================  ======================================================
   func      0          0        low                  clk_dsp, clk_mem and hclk. test_clk is held low.
   shift     1          1        low                  test_clk on all three trees
   capture   1          0        one rising edge per  one launch and one capture pulse of clk_dsp and clk_mem
                                 launch and capture   per trigger, test_clk on the hclk tree
   ========  =========  =======  ===================  ======================================================

``scan_mode`` is static in each mode. ``scan_en`` is timed in shift only,
against test_clk with the 20 ns scan budget, to the scan select of every scan
flop, the test enable of every clock gate and the test gates of both
controllers, whose clock-gating checks are reported beside those of the fast
gates. The functional and capture constraints hold it at 0. A change of
``scan_en`` within 20 ns of a rising test_clk edge has therefore reached every
one of these pins by the next rising edge. The integrated clock gates of the
controllers latch it while their clock is low, so a change of ``scan_en``
never cuts a pulse short. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,024 or 1,025 registers each,
with two lockup latches where a chain changes tree (run 15). In shift every
port is timed against test_clk with 20 ns each way.

.. table:: Clock-gating checks at the controllers' gates, run 30 sign-off (setup / hold slack in ns)

   ===============================  =======  ======================  =====================
   Gate, enable                     Mode     ss_100C_1v60            ff_n40C_1v95
   ===============================  =======  ======================  =====================
   u_occ_dsp test gate, scan_en     shift    +18.005 / +8.297        +25.019 / +2.796
   u_occ_mem test gate, scan_en     shift    +19.789 / +6.967        +25.550 / +2.372
   u_occ_dsp fast gate, window      shift,   +7.935 / +3.465         +10.782 / +1.085
                                    capture
   u_occ_mem fast gate, window      shift,   +9.760 / +2.450         +11.993 / +0.749
                                    capture
   ===============================  =======  ======================  =====================

The figures are from the sign-off run's timing tables (``timing/MODE/CORNER/sta.tsv``)
at the gates' GATE pins. The test gates have no row in capture, where
``scan_en`` is held at 0.

The tester keeps ``scan_trigger`` low in functional mode and in shift. In
capture it raises the pin once for each launch and capture, at any phase of the
fast clocks. Each controller samples the pin with a two-flop synchronizer on
its raw pin clock, and the wire from the pin is bounded to 12.5 ns with no hold
check. clk_dsp and clk_mem run at their functional periods during capture,
because the controllers count the pulses on them.

At-speed capture
----------------

A capture takes these steps, with ``scan_mode`` high throughout:

#. Shift a pattern into the chains on test_clk with ``scan_en`` high and
   ``scan_trigger`` low.
#. Lower ``scan_en``. The controllers close their test clock gates, and the
   hclk tree stays on test_clk.
#. Raise ``scan_trigger`` at least 13 ns after ``scan_en`` falls. Each
   controller passes the trigger through its two-flop synchronizer and pulse
   window register on the pin clock, so its launch pulse comes at least three
   pin-clock periods after the trigger (37.5 ns on clk_dsp), and the 13 ns
   cover the rest of the 50 ns in which ``scan_en`` settles, with the
   difference between the test_clk and fast-clock insertions and the clock
   uncertainty (12.86 ns on clk_dsp and 10.65 ns on clk_mem at ff, run 30's
   placement and tree with global-route parasitics).
   In each fast domain the gate passes exactly two
   rising edges of the pin clock, the third and fourth after the edge at which
   the synchronizer first samples the trigger high. The first is the launch and
   the second the capture, one functional period apart. The two domains pulse
   independently of each other.
#. Lower ``scan_trigger``, and wait until it has been low for several fast
   cycles before the next step, so the synchronizers see it low.
#. Raise ``scan_en`` and shift the captured values out on test_clk while the
   next pattern shifts in.

The register file on the hclk tree takes every test_clk pulse while
``scan_en`` is low, and its capture paths are timed on test_clk. The netlist
simulation of the controllers (``make trigger``) follows these steps
with 200 triggers at random phase, changes ``scan_en`` 5 to 20 ns after a
rising test_clk edge (the scan ports' budget, in the high phase), holds ``scan_trigger`` high for 300 ns and low for at
least 100 ns before ``scan_en`` rises. It sees exactly two full pulses per
trigger in each fast domain, with zero delay and with the controllers' delays
at ss and ff.

Power
=====

.. table:: Power and static IR drop, run 15 sign-off, workload run at tt_025C_1v80

   ========================================  ================================================
   Figure                                    Value
   ========================================  ================================================
   Total power on the workload               96.75 mW
   Internal, switching, leakage              42.78, 23.90 and 0.07 mW
   Clock network, sequential, combinational  20.36, 12.86 and 17.11 mW
   Six SRAM macros                           46.42 mW, including 5 mW added for each macro
   Static IR drop, VDD                       0.039% (0.704 mV), at u_dn_write_ram
   Static IR drop, VSS                       0.034% (0.615 mV), at u_coef_mem.u_coef_ram[1]
   ========================================  ================================================

The clock network takes 20.36 mW, against 20.24 mW in run 14 and 17.82 mW in run 13.

The workload is the testbench's sustained run of both legs, with clk_dsp at
12.5 ns, clk_mem at 13.334 ns, hclk at 25 ns and test_clk at 50 ns, taken from a
simulation without cell delays, so glitch power is left out. The drop is
static, at this power, with ideal supplies at the 159 met5 pin shapes of each
net. The drop in the chip grid up to those pins adds to it, so the chip team
holds its own grid to the part of the 2.5% limit that the block leaves.

What is an estimate
===================

The SRAM macros have a typical Liberty view only (1.8 V, 25 C), which every
corner uses. The constraints derate the macros' cell delays by 10% each way to
cover this. Every timing figure that involves an SRAM, at ss and ff above all,
is therefore an estimate, and so are the macros' power and the IR drop. The
insertion report times the wires of the flow's one extraction at every corner,
so its corners differ only in their cells.

Open misses
===========

These targets are missed in run 15. Each stands in ``signoff/pending`` with its
figure.

.. table:: Open misses, run 15

   ==================================  =====================================================  ===============
   Target                              Run 15                                                 Limit
   ==================================  =====================================================  ===============
   Slew                                1,821 pins over 1 ns at ss (worst 3.398 ns), 156 at    1.0 ns
                                       tt, 3 at ff
   Capacitance                         17 pins at ss, 3 at tt, 1 at ff; the SRAM output       the cells' own
                                       dout0[29] of u_coef_ram[1] at 34.03 fF (tt) against    limits
                                       27.56 fF
   Antennas                            147 nets over the ratio (worst 1291 against 400),      the kit's rules
                                       after 6,023 diodes and 268 jumpers at global route
   Routing                             145 violations left where the detailed route stopped   clean
                                       at its bound of 20 iterations, in the band at x 800
                                       to 1,100 um and y 500 to 700 um
   DRC                                 35 results (m1.2 31, m2.2 3, ct.2 1) at those          clean
                                       violations
   LVS                                 19 shorts from those violations, several with VDD or   clean
                                       VSS
   clk_dsp insertion                   4.023 ns in func and capture at ss, 4.238 ns on        3.2 ns
                                       test_clk in shift
   clk_mem insertion                   3.314 ns in func and capture at ss, 4.241 ns on        3.2 ns
                                       test_clk in shift
   hclk insertion                      3.210 ns in func (met), 4.139 ns on test_clk in        4.0 ns
                                       shift and capture
   Skew                                clk_dsp 0.770, clk_mem 0.919, hclk 0.724 ns at ss,     0.6 ns
                                       test_clk across the three trees 0.919 ns at ss
                                       (0.382 ns at ff)
   Bench run mem_reset_dsp_stopped     fails on the RTL of run 15 (see `Resets`_)             passes
   Hand-off views against flat timing  see ``handoff/README.rst``                             50 ps or a
                                                                                              stated cause
   ==================================  =====================================================  ===============

Compared with run 14, hold now passes at every corner (+0.025 ns at ff), the
antenna nets fell from 842 to 147, and setup is met in every mode and corner
(+0.114 ns in func and capture at ss). The clock tree, clock slew (143.9 ps at
tt), port skew, port buffer, IR drop and every functional check pass. The
diodes, the leaf clock gate copies and the hold buffers crowd one spot in the
band's south half, where cells cover about 80% of the area, and the detailed
route left 145 violations there against 10 in run 14; those give the DRC and
LVS results and the worst slew and capacitance misses, whose nets detour
around the spot. The GDS of release 1.0 is therefore not clean. The next work
gives that spot room before the tree. clk_dsp has missed its 3.2 ns cap with
every tree tried, since its trunk and controller take about 1.4 ns before the
tree (``runs/clock_levels_run15.rst``). The views in ``handoff/`` and the
insertion report come from run 15.
