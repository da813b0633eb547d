Floorplan with six macros and the clock roots at their pins
===========================================================

The first floorplan was drawn for four coefficient macros at TAPS 16 (run 2): two rows of two coefficient macros
and a read staging macro, with the write staging macros in the band. Once TAPS was set to 8 there were two
coefficient macros, and a row of one coefficient macro and two staging macros fits the 1,823 um core with 62 um
beside the coefficient macro, 45 um between the staging macros and 46 um at the east edge. Putting the write
staging macros in the band instead failed in the power grid, because the band is only about 490 um high and left
an 11 um channel under the north staging macros::

   [WARNING PDN-0178] Remaining channel (966.5800, 983.3800) - (1161.3800, 994.3200) on met4 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each row now holds its leg's write and read staging macros after the coefficient macro, the north staging macros
60 um below the north edge for their port 0 pins, and the south row over an 80 um channel. Run 3 placed this
floorplan at 48.4% and passed every line of the floorplan check (band 57.9%, south channel 38.8%). Run 5 repeats
it from committed scripts with the same result (band 56.4%, channel 41.7%).

Clock roots
-----------

In run 2 the placer put each clock controller beside the test pins on the south edge, 760 um from the clk_dsp pin
on the west edge, and the trial tree measured 11.16 ns of clk_dsp insertion. The controller's gates and the hclk
mux are now held beside their own pins during global placement (``flow/clock_roots.tcl``). In run 3 the controller
was still at the south edge, because the macro script outside the repository sourced an older copy of that hook,
and the tree measured 9.50 ns. In run 5 the pin-to-controller stage is 0.589 ns, against 0.5 ns in the budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (four coefficient macros)
     - Run 5 (six macros)
   * - Die
     - 2113.50 x 1690.80 um
     - 1854.00 x 1483.20 um
   * - Utilization entering placement
     - 45% target
     - 44.9%
   * - Utilization after placement
     - 48.8%
     - 48.3%
   * - clk_dsp pin to controller
     - 2.228 ns
     - 0.589 ns
   * - clk_dsp insertion, latest sink
     - 11.161 ns
     - 6.278 ns

The floorplan check was also run once on a scratch copy of run 3's placement with three faults planted: the
south read staging macro mirrored in place, the north write staging macro moved 10 um west and ``m_axi_awvalid``
moved to the west edge. It failed five checks and exited with 1::

   FAIL  orient u_dn_read_ram MX in the south row (expected R0 in the south row)
   FAIL  macro_spacing        52.10 um beside a coefficient macro (at least 60, u_coef_ram[0] and u_up_write_ram), ...
   FAIL  channel_blockages    3 of 4 channels under a soft blockage u_up_write_ram and u_up_read_ram
   FAIL  macro_grid           ... within 10.000 um, top edges within 0.000 um of the 6.9 um grid
   FAIL  pins east            252 of 253 on the east edge between y 497.6 and 1004.0 um m_axi_awvalid (west, y 699.9 um)
