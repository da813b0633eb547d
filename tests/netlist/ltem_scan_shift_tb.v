// Scan shift through all eight chains of the gate-level netlist
`timescale 1ns / 1ps

module ltem_scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_BITS = 16384;
  localparam TEST_PERIOD = 50.0;
  localparam DSP_PERIOD = 12.5;
  localparam MEM_PERIOD = 13.333;
  localparam HCLK_PERIOD = 25.0;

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

  // Functional clocks keep running, so the controllers must hold their fast gates shut
  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  integer length [0:CHAINS-1];
  integer inversion [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_BITS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_error [0:CHAINS-1];

  integer file;
  integer count;
  integer chain;
  integer bit_index;
  integer pulse;
  integer offset;
  integer longest;
  integer pattern_bits;
  integer failures;
  reg [31:0] state;
  reg [1023:0] chains_file;
  reg expected;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %0s", chains_file);
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      count = $fscanf(file, "%d %d\n", length[chain], inversion[chain]);
      if (count != 2) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %0s", chain, chains_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    $fclose(file);

    // Pseudo-random pattern, 64 bits longer than the longest chain
    pattern_bits = longest + 64;
    if (pattern_bits + longest > MAX_BITS) begin
      $display("SCAN SHIFT FAIL: chains too long for the bench");
      $finish;
    end
    if (!$value$plusargs("seed=%d", state))
      state = 32'h1234_5678;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (bit_index = 0; bit_index < MAX_BITS; bit_index = bit_index + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[31];
      end

    // Resets pass straight to the registers in scan mode, so release them before shifting
    #100;
    rst_dsp_n = 1;
    rst_mem_n = 1;
    hresetn = 1;
    #400;

    // Shift: inputs change in the low phase, outputs are read late in the high phase
    for (pulse = 1; pulse <= pattern_bits + longest; pulse = pulse + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][pulse - 1];
      #(TEST_PERIOD * 0.3);
      test_clk = 1;
      #(TEST_PERIOD * 0.4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        offset = pulse - length[chain];
        if (offset >= 0 && offset < pattern_bits) begin
          expected = pattern[chain][offset] ^ (inversion[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
              unknown[chain] = unknown[chain] + 1;
            else
              mismatches[chain] = mismatches[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = pulse;
          end
        end
      end
      #(TEST_PERIOD * 0.1);
      test_clk = 0;
      #(TEST_PERIOD * 0.2);
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (compared[chain] != pattern_bits || mismatches[chain] != 0 || unknown[chain] != 0) begin
        failures = failures + 1;
        $display("SCAN chain %0d length %0d compared %0d mismatched %0d unknown %0d first error at pulse %0d FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_error[chain]);
      end else
        $display("SCAN chain %0d length %0d compared %0d mismatched 0 unknown 0 PASS",
                 chain, length[chain], compared[chain]);
    end
    if (failures != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d pattern bits through each of %0d chains", pattern_bits, CHAINS);
    $finish;
  end

endmodule
