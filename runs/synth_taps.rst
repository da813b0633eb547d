First synthesis and the choice of TAPS
======================================

The first synthesis of the full RTL ran the project's own script (``flow/synth.tcl``, clock gates inferred,
Kogge-Stone carry chains, ``ABC_AREA = 1``) once for each legal tap count, with ``VERILOG_TOP_PARAMS="TAPS n"``
and ``make build/tapsN/results/1_synth.odb FLOW_OUT=build/tapsN``. The RTL was that of commit ``e36f154``.
Counts come from each run's ``reports/synth_stat.txt``. Logic cells leave out buffers and tie cells. Area is
the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Coefficient macros
     - Cells
     - Logic cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 8
     - 2
     - 76,543
     - 74,271
     - 8,145
     - 165
     - 517,569
   * - 12
     - 3
     - 90,244
     - 87,523
     - 8,704
     - 165
     - 591,855
   * - 16
     - 4
     - 94,876
     - 91,926
     - 9,011
     - 166
     - 616,340
   * - 20
     - 5
     - 109,079
     - 105,699
     - 9,638
     - 168
     - 695,532
   * - 24
     - 6
     - 113,385
     - 109,817
     - 9,945
     - 169
     - 717,527

Every count is far above the plan's estimate of about 40,000 cells. The delay-oriented ABC script and the
Kogge-Stone adders give many small cells (about 6.8 um2 a cell), the range models, noise sources and CORDICs
are split across the eight-cycle schedule with carry-save rows, and the AXI4 master holds a 16-word write
buffer and read queues. The rule for this step is to take the tap count that comes nearest 40,000 cells, so
TAPS is set to 8. The design keeps every unit of the plan. It has two coefficient macros instead of four, so
six macros are placed in all.
