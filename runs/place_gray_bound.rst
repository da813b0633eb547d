Placement run with a crossing bound that lost its endpoints
===========================================================

The first placement through ``make cts`` on commit ``ff9d6a3`` ended at 57.4% utilization of the core less the
macros, against 44.9% entering placement. The six-macro placement on the same floorplan scripts a few runs earlier
(with an earlier draft of the flow's SDC) had ended at 48.4%.

The global placer's timing-driven passes reported a worst slack of -20 ns from the first iteration and inserted
buffers on almost every pin::

   [INFO GPL-0106] Timing-driven: worst slack -2e-08
   [INFO GPL-0107] Timing-driven: repair_design delta area: 133478.094 um^2 (+21.17%)
   final |     +5.3% |    1415 |    23063 |         0

The placed database held 25,756 buffers against 5,845 in the earlier run. The worst path under the flow's SDC was
an ordinary clk_dsp path inside the range model, held to 3.0 ns::

   u_dn.u_range.phase_rows[384]$_DFFE_PN0P_/D    2.62    9.20   -6.58 (VIOLATED)

The SDC that the floorplan stage wrote out (``2_1_floorplan.sdc``) had the Gray-pointer bound with no ``-to``::

   set_max_delay -ignore_clock_latency\
       -from [list [get_clocks {clk_dsp}]\
              [get_clocks {clk_mem}]] 3.0000

Cause
-----

The floorplan stage reads the constraints first and then runs the pre-floorplan hook, which replaced every
register by a scan register with ``dbInst_destroy`` and ``dbInst_create``. The timer drops a destroyed pin from
every exception that names it, so the bound to the 80 first synchronizer stages kept only its ``-from`` clocks
and covered every path that starts on clk_dsp or clk_mem. The same pattern matched all 80 pins on the synthesized
netlist and on the placed database, which is why the early sign-off run did not show it.

Fix
---

Scan registers now go in on the synthesized database (``flow/scan_insert.tcl``, run by the synthesis target),
before any stage reads the constraints. The pattern for the first stages avoids literal dots, and each SDC stops
with an error unless it finds exactly 80 pins, so a bound can no longer widen to every path of its clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ``ff9d6a3``)
     - After
   * - Buffers after placement
     - 25,756
     - 5,978
   * - Utilization after placement
     - 57.4%
     - 48.3%
   * - Band density after placement
     - not measured
     - 56.4%
   * - Worst setup slack in the flow's view
     - -6.58 ns (the widened bound)
     - no negative slack

The "after" figures come from the placement of commit ``62d2fa4`` (run 5 in the run table).
