// Shift and capture at random phase through both clock controllers of the gate-level netlist
`timescale 1ns / 1ps

module ltem_trigger_tb;

  localparam TEST_PERIOD = 50.0;
  localparam PORT_BUDGET = 20.0;
  localparam DSP_PERIOD = 12.5;
  localparam MEM_PERIOD = 13.333;
  localparam HCLK_PERIOD = 25.0;
  localparam MAX_WINDOWS = 4096;

  reg clk_dsp = 0;
  reg clk_mem = 0;
  reg hclk = 0;
  reg test_clk = 0;
  reg rst_dsp_n = 0;
  reg rst_mem_n = 0;
  reg hresetn = 0;
  reg scan_mode = 1;
  reg scan_en = 1;
  reg scan_trigger = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;

  ltem dut (
      .clk_dsp(clk_dsp),
      .clk_mem(clk_mem),
      .hclk(hclk),
      .test_clk(test_clk),
      .rst_dsp_n(rst_dsp_n),
      .rst_mem_n(rst_mem_n),
      .hresetn(hresetn),
      .cnv_up_in_iq(32'd0),
      .cnv_up_in_valid(1'b0),
      .cnv_up_out_iq(),
      .cnv_up_out_valid(),
      .cnv_dn_in_iq(32'd0),
      .cnv_dn_in_valid(1'b0),
      .cnv_dn_out_iq(),
      .cnv_dn_out_valid(),
      .m_axi_awid(),
      .m_axi_awaddr(),
      .m_axi_awlen(),
      .m_axi_awvalid(),
      .m_axi_awready(1'b0),
      .m_axi_wdata(),
      .m_axi_wstrb(),
      .m_axi_wlast(),
      .m_axi_wvalid(),
      .m_axi_wready(1'b0),
      .m_axi_bid(1'b0),
      .m_axi_bresp(2'd0),
      .m_axi_bvalid(1'b0),
      .m_axi_bready(),
      .m_axi_arid(),
      .m_axi_araddr(),
      .m_axi_arlen(),
      .m_axi_arvalid(),
      .m_axi_arready(1'b0),
      .m_axi_rid(1'b0),
      .m_axi_rdata(64'd0),
      .m_axi_rresp(2'd0),
      .m_axi_rlast(1'b0),
      .m_axi_rvalid(1'b0),
      .m_axi_rready(),
      .s_ahb_hsel(1'b0),
      .s_ahb_haddr(16'd0),
      .s_ahb_htrans(2'd0),
      .s_ahb_hwrite(1'b0),
      .s_ahb_hsize(3'd0),
      .s_ahb_hburst(3'd0),
      .s_ahb_hprot(4'd0),
      .s_ahb_hwdata(32'd0),
      .s_ahb_hready(1'b1),
      .s_ahb_hreadyout(),
      .s_ahb_hresp(),
      .s_ahb_hrdata(),
      .irq(),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_trigger(scan_trigger),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // Controller outputs: the OR cell that feeds each domain's tree
  wire dsp_tree = dut.u_occ_dsp_u_clock_or_u_or.X;
  wire mem_tree = dut.u_occ_mem_u_clock_or_u_or.X;

  reg armed = 0;
  reg [31:0] window = 0;

  ltem_pulse_monitor #(.PERIOD(DSP_PERIOD), .TEST_PERIOD(TEST_PERIOD)) dsp_monitor (
      .clock(dsp_tree),
      .armed(armed),
      .window(window)
  );

  ltem_pulse_monitor #(.PERIOD(MEM_PERIOD), .TEST_PERIOD(TEST_PERIOD)) mem_monitor (
      .clock(mem_tree),
      .armed(armed),
      .window(window)
  );

  // Cell and wire delays, when a delay file is given
  reg [8*1024-1:0] sdf_file;

  initial
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);

  // Random numbers from a fixed seed, so a failure repeats
  reg [31:0] state = 32'h2545_f491;

  task next_random(output real fraction);
    begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      fraction = state / 4294967296.0;
    end
  endtask

  // Fast clocks start at a random phase, and each shift phase stretches one low phase by a random time, so
  // every trigger meets new phases of both clocks
  real dsp_start;
  real mem_start;
  real dsp_stretch = 0.0;
  real mem_stretch = 0.0;

  initial begin
    if ($value$plusargs("seed=%d", state))
      state = state | 1;
    next_random(dsp_start);
    next_random(mem_start);
    #(dsp_start * DSP_PERIOD);
    forever begin
      clk_dsp = 1;
      #(DSP_PERIOD / 2);
      clk_dsp = 0;
      #(DSP_PERIOD / 2 + dsp_stretch);
      dsp_stretch = 0.0;
    end
  end

  initial begin
    #0.001;
    #(mem_start * MEM_PERIOD);
    forever begin
      clk_mem = 1;
      #(MEM_PERIOD / 2);
      clk_mem = 0;
      #(MEM_PERIOD / 2 + mem_stretch);
      mem_stretch = 0.0;
    end
  end

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  always begin
    #(TEST_PERIOD / 2);
    test_clk = 1;
    #(TEST_PERIOD / 2);
    test_clk = 0;
  end

  // Test clock pulses that the controllers must pass: every rising edge with scan_en high
  integer expected_test [0:MAX_WINDOWS-1];
  integer index;

  initial
    for (index = 0; index < MAX_WINDOWS; index = index + 1)
      expected_test[index] = 0;

  always @(posedge test_clk) begin
    if (armed && scan_en)
      expected_test[window] = expected_test[window] + 1;
    scan_in = state[7:0];
  end

  // scan_en changes 5 to 20 ns after a rising edge of test_clk
  // That is the scan ports' 20 ns budget, inside the high phase where the specification lets scan_en change.
  integer switches_high = 0;
  integer switches_low = 0;

  task after_test_edge;
    real fraction;
    begin
      @(posedge test_clk);
      next_random(fraction);
      #(5.0 + fraction * (PORT_BUDGET - 5.0));
      if (test_clk)
        switches_high = switches_high + 1;
      else
        switches_low = switches_low + 1;
    end
  endtask

  // Trigger phase in each fast clock, by quarter period
  real dsp_rise = 0.0;
  real mem_rise = 0.0;
  integer dsp_quarters [0:3];
  integer mem_quarters [0:3];

  initial
    for (index = 0; index < 4; index = index + 1) begin
      dsp_quarters[index] = 0;
      mem_quarters[index] = 0;
    end

  always @(posedge clk_dsp)
    dsp_rise = $realtime;

  always @(posedge clk_mem)
    mem_rise = $realtime;

  task count_phase;
    integer quarter;
    begin
      quarter = $rtoi(4.0 * ($realtime - dsp_rise) / DSP_PERIOD);
      dsp_quarters[quarter > 3 ? 3 : quarter] = dsp_quarters[quarter > 3 ? 3 : quarter] + 1;
      quarter = $rtoi(4.0 * ($realtime - mem_rise) / MEM_PERIOD);
      mem_quarters[quarter > 3 ? 3 : quarter] = mem_quarters[quarter > 3 ? 3 : quarter] + 1;
    end
  endtask

  integer triggers;
  integer expected_pulses;
  integer failures = 0;
  integer trigger;
  integer shift_cycles;
  real fraction;

  initial begin
    if (!$value$plusargs("triggers=%d", triggers))
      triggers = 200;
    if (!$value$plusargs("pulses=%d", expected_pulses))
      expected_pulses = 2;
    if (2 * triggers + 2 > MAX_WINDOWS) begin
      $display("TRIGGER FAIL: at most %0d triggers", MAX_WINDOWS / 2 - 1);
      $finish;
    end

    // Resets reach the registers directly in scan mode; the controllers release their own on the raw clocks
    #100;
    rst_dsp_n = 1;
    rst_mem_n = 1;
    hresetn = 1;
    #500;
    after_test_edge;
    armed = 1;

    for (trigger = 0; trigger < triggers; trigger = trigger + 1) begin
      // Shift
      next_random(fraction);
      dsp_stretch = fraction * DSP_PERIOD;
      next_random(fraction);
      mem_stretch = fraction * MEM_PERIOD;
      next_random(fraction);
      shift_cycles = 1 + $rtoi(fraction * 4.0);
      repeat (shift_cycles)
        @(posedge test_clk);
      after_test_edge;
      scan_en = 0;
      window = window + 1;

      // Capture: one trigger at a random time, held for many fast cycles
      next_random(fraction);
      #(60.0 + fraction * 50.0);
      scan_trigger = 1;
      count_phase;
      #300.0;
      scan_trigger = 0;
      #100.0;
      after_test_edge;
      scan_en = 1;
      window = window + 1;
    end
    repeat (3)
      @(posedge test_clk);
    @(negedge test_clk);
    #10.0;
    armed = 0;
    $display("TRIGGER phase by quarter period: clk_dsp %0d %0d %0d %0d, clk_mem %0d %0d %0d %0d",
             dsp_quarters[0], dsp_quarters[1], dsp_quarters[2], dsp_quarters[3],
             mem_quarters[0], mem_quarters[1], mem_quarters[2], mem_quarters[3]);
    $display("TRIGGER scan_en switches: %0d in the high phase of test_clk, %0d in the low phase", switches_high,
             switches_low);
    check_domain(0);
    check_domain(1);
    if (failures != 0)
      $display("TRIGGER FAIL: %0d faults", failures);
    else
      $display("TRIGGER PASS: %0d triggers, %0d pulses each, in both domains", triggers, expected_pulses);
    $finish;
  end

  task check_domain(input integer domain);
    integer captures_bad;
    integer shifts_bad;
    integer fast_total;
    integer test_total;
    integer runts;
    integer short_lows;
    integer bad_spacing;
    integer unknown;
    integer overflow;
    integer fast;
    integer test;
    real min_high;
    real max_high;
    real min_low;
    real min_spacing;
    real max_spacing;
    real period;
    reg [8*7-1:0] name;
    begin
      name = domain == 0 ? "clk_dsp" : "clk_mem";
      captures_bad = 0;
      shifts_bad = 0;
      fast_total = 0;
      test_total = 0;
      for (index = 0; index <= window; index = index + 1) begin
        if (domain == 0) begin
          fast = dsp_monitor.fast_count[index];
          test = dsp_monitor.test_count[index];
        end else begin
          fast = mem_monitor.fast_count[index];
          test = mem_monitor.test_count[index];
        end
        fast_total = fast_total + fast;
        test_total = test_total + test;
        if (index % 2) begin
          if (fast != expected_pulses || test != 0) begin
            if (captures_bad == 0)
              $display("TRIGGER %0s: capture window %0d has %0d fast and %0d test pulses", name, index, fast, test);
            captures_bad = captures_bad + 1;
          end
        end else if (fast != 0 || test != expected_test[index]) begin
          if (shifts_bad == 0)
            $display("TRIGGER %0s: shift window %0d has %0d fast and %0d test pulses, %0d expected", name, index,
                     fast, test, expected_test[index]);
          shifts_bad = shifts_bad + 1;
        end
      end
      if (domain == 0) begin
        runts = dsp_monitor.runts;
        short_lows = dsp_monitor.short_lows;
        bad_spacing = dsp_monitor.bad_spacing;
        unknown = dsp_monitor.unknown;
        overflow = dsp_monitor.overflow;
        min_high = dsp_monitor.min_fast_high;
        max_high = dsp_monitor.max_fast_high;
        min_low = dsp_monitor.min_low;
        min_spacing = dsp_monitor.min_spacing;
        max_spacing = dsp_monitor.max_spacing;
        period = DSP_PERIOD;
      end else begin
        runts = mem_monitor.runts;
        short_lows = mem_monitor.short_lows;
        bad_spacing = mem_monitor.bad_spacing;
        unknown = mem_monitor.unknown;
        overflow = mem_monitor.overflow;
        min_high = mem_monitor.min_fast_high;
        max_high = mem_monitor.max_fast_high;
        min_low = mem_monitor.min_low;
        min_spacing = mem_monitor.min_spacing;
        max_spacing = mem_monitor.max_spacing;
        period = MEM_PERIOD;
      end
      if (max_spacing == 0.0)
        min_spacing = 0.0;
      $display("TRIGGER %0s: %0d triggers, %0d fast pulses, %0d test pulses, fast high %0.3f to %0.3f ns, pulse spacing %0.3f to %0.3f ns, shortest low %0.3f ns (limit %0.3f)",
               name, (window + 1) / 2, fast_total, test_total, min_high, max_high, min_spacing, max_spacing,
               min_low, 0.45 * period);
      if (captures_bad || shifts_bad || runts || short_lows || bad_spacing || unknown || overflow
          || (window + 1) / 2 != triggers) begin
        $display("TRIGGER %0s FAIL: %0d capture windows and %0d shift windows wrong, %0d runts, %0d short low phases, %0d spacing faults, %0d unknown",
                 name, captures_bad, shifts_bad, runts, short_lows, bad_spacing, unknown);
        failures = failures + 1;
      end else
        $display("TRIGGER %0s PASS", name);
    end
  endtask

endmodule
