// Four-state check of the ltem outputs after reset, with every input at its idle value
`timescale 1ns/1ps
module ltem_four_state_tb;

  localparam real DSP_PERIOD = 12.5;
  localparam real MEM_PERIOD = 13.333;
  localparam real AHB_PERIOD = 25.0;
  localparam real TEST_PERIOD = 50.0;
  localparam real RESET_NS = 500.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real OBSERVE_NS = 3000.0;

  // Clocks and resets
  logic clk_dsp = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic hresetn = 1'b0;

  always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;
  always #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  always #(AHB_PERIOD / 2.0) hclk = ~hclk;
  always #(TEST_PERIOD / 2.0) test_clk = ~test_clk;

  // Idle inputs
  logic [31:0] cnv_up_in_iq = '0;
  logic        cnv_up_in_valid = 1'b0;
  logic [31:0] cnv_dn_in_iq = '0;
  logic        cnv_dn_in_valid = 1'b0;
  logic        m_axi_awready = 1'b0;
  logic        m_axi_wready = 1'b0;
  logic        m_axi_bid = 1'b0;
  logic [1:0]  m_axi_bresp = 2'b00;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_arready = 1'b0;
  logic        m_axi_rid = 1'b0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = 2'b00;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic        s_ahb_hsel = 1'b0;
  logic [15:0] s_ahb_haddr = '0;
  logic [1:0]  s_ahb_htrans = 2'b00;
  logic        s_ahb_hwrite = 1'b0;
  logic [2:0]  s_ahb_hsize = 3'b010;
  logic [2:0]  s_ahb_hburst = 3'b000;
  logic [3:0]  s_ahb_hprot = 4'b0011;
  logic [31:0] s_ahb_hwdata = '0;
  logic        s_ahb_hready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_trigger = 1'b0;
  logic [7:0]  scan_in = '0;

  // Outputs
  logic [31:0] cnv_up_out_iq;
  logic        cnv_up_out_valid;
  logic [31:0] cnv_dn_out_iq;
  logic        cnv_dn_out_valid;
  logic        m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic        m_axi_awvalid;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_bready;
  logic        m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_rready;
  logic        s_ahb_hreadyout;
  logic        s_ahb_hresp;
  logic [31:0] s_ahb_hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  ltem u_dut (
    .clk_dsp(clk_dsp),
    .clk_mem(clk_mem),
    .hclk(hclk),
    .test_clk(test_clk),
    .rst_dsp_n(rst_dsp_n),
    .rst_mem_n(rst_mem_n),
    .hresetn(hresetn),
    .cnv_up_in_iq(cnv_up_in_iq),
    .cnv_up_in_valid(cnv_up_in_valid),
    .cnv_up_out_iq(cnv_up_out_iq),
    .cnv_up_out_valid(cnv_up_out_valid),
    .cnv_dn_in_iq(cnv_dn_in_iq),
    .cnv_dn_in_valid(cnv_dn_in_valid),
    .cnv_dn_out_iq(cnv_dn_out_iq),
    .cnv_dn_out_valid(cnv_dn_out_valid),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .s_ahb_hsel(s_ahb_hsel),
    .s_ahb_haddr(s_ahb_haddr),
    .s_ahb_htrans(s_ahb_htrans),
    .s_ahb_hwrite(s_ahb_hwrite),
    .s_ahb_hsize(s_ahb_hsize),
    .s_ahb_hburst(s_ahb_hburst),
    .s_ahb_hprot(s_ahb_hprot),
    .s_ahb_hwdata(s_ahb_hwdata),
    .s_ahb_hready(s_ahb_hready),
    .s_ahb_hreadyout(s_ahb_hreadyout),
    .s_ahb_hresp(s_ahb_hresp),
    .s_ahb_hrdata(s_ahb_hrdata),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_trigger(scan_trigger),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Unknown bits seen in the observation window, one flag per output port
  localparam int PORTS = 23;
  logic [PORTS-1:0] unknown_seen = '0;
  logic observe = 1'b0;

  // Sampled on both edges of the fastest clock, which is asynchronous to the other three
  always @(clk_dsp) begin
    if (observe) begin
      unknown_seen[0] <= unknown_seen[0] | $isunknown(cnv_up_out_valid);
      unknown_seen[1] <= unknown_seen[1] | $isunknown(cnv_dn_out_valid);
      unknown_seen[2] <= unknown_seen[2] | $isunknown(m_axi_awvalid);
      unknown_seen[3] <= unknown_seen[3] | $isunknown(m_axi_wvalid);
      unknown_seen[4] <= unknown_seen[4] | $isunknown(m_axi_wlast);
      unknown_seen[5] <= unknown_seen[5] | $isunknown(m_axi_bready);
      unknown_seen[6] <= unknown_seen[6] | $isunknown(m_axi_arvalid);
      unknown_seen[7] <= unknown_seen[7] | $isunknown(m_axi_rready);
      unknown_seen[8] <= unknown_seen[8] | $isunknown(s_ahb_hreadyout);
      unknown_seen[9] <= unknown_seen[9] | $isunknown(s_ahb_hresp);
      unknown_seen[10] <= unknown_seen[10] | $isunknown(irq);
      unknown_seen[11] <= unknown_seen[11] | $isunknown(scan_out);
      unknown_seen[12] <= unknown_seen[12] | $isunknown(m_axi_awid);
      unknown_seen[13] <= unknown_seen[13] | $isunknown(m_axi_awaddr);
      unknown_seen[14] <= unknown_seen[14] | $isunknown(m_axi_awlen);
      unknown_seen[15] <= unknown_seen[15] | $isunknown(m_axi_wstrb);
      unknown_seen[16] <= unknown_seen[16] | $isunknown(m_axi_arid);
      unknown_seen[17] <= unknown_seen[17] | $isunknown(m_axi_araddr);
      unknown_seen[18] <= unknown_seen[18] | $isunknown(m_axi_arlen);
      unknown_seen[19] <= unknown_seen[19] | $isunknown(cnv_up_out_iq);
      unknown_seen[20] <= unknown_seen[20] | $isunknown(cnv_dn_out_iq);
      unknown_seen[21] <= unknown_seen[21] | $isunknown(m_axi_wdata);
      unknown_seen[22] <= unknown_seen[22] | $isunknown(s_ahb_hrdata);
    end
  end

  int failures = 0;

  task automatic report(input string name, input logic [63:0] value, input bit seen);
    if (seen) begin
      $display("four_state: FAIL %-17s %h (unknown after reset)", name, value);
      failures++;
    end else begin
      $display("four_state: PASS %-17s %h", name, value);
    end
  endtask

  initial begin
    #(RESET_NS);
    rst_dsp_n = 1'b1;
    rst_mem_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #(SETTLE_NS);
    observe = 1'b1;
    #(OBSERVE_NS);
    observe = 1'b0;
    #1;

    report("cnv_up_out_valid", 64'(cnv_up_out_valid), unknown_seen[0]);
    report("cnv_dn_out_valid", 64'(cnv_dn_out_valid), unknown_seen[1]);
    report("m_axi_awvalid", 64'(m_axi_awvalid), unknown_seen[2]);
    report("m_axi_wvalid", 64'(m_axi_wvalid), unknown_seen[3]);
    report("m_axi_wlast", 64'(m_axi_wlast), unknown_seen[4]);
    report("m_axi_bready", 64'(m_axi_bready), unknown_seen[5]);
    report("m_axi_arvalid", 64'(m_axi_arvalid), unknown_seen[6]);
    report("m_axi_rready", 64'(m_axi_rready), unknown_seen[7]);
    report("s_ahb_hreadyout", 64'(s_ahb_hreadyout), unknown_seen[8]);
    report("s_ahb_hresp", 64'(s_ahb_hresp), unknown_seen[9]);
    report("irq", 64'(irq), unknown_seen[10]);
    report("scan_out", 64'(scan_out), unknown_seen[11]);
    report("m_axi_awid", 64'(m_axi_awid), unknown_seen[12]);
    report("m_axi_awaddr", 64'(m_axi_awaddr), unknown_seen[13]);
    report("m_axi_awlen", 64'(m_axi_awlen), unknown_seen[14]);
    report("m_axi_wstrb", 64'(m_axi_wstrb), unknown_seen[15]);
    report("m_axi_arid", 64'(m_axi_arid), unknown_seen[16]);
    report("m_axi_araddr", 64'(m_axi_araddr), unknown_seen[17]);
    report("m_axi_arlen", 64'(m_axi_arlen), unknown_seen[18]);
    report("cnv_up_out_iq", 64'(cnv_up_out_iq), unknown_seen[19]);
    report("cnv_dn_out_iq", 64'(cnv_dn_out_iq), unknown_seen[20]);
    report("m_axi_wdata", 64'(m_axi_wdata), unknown_seen[21]);
    report("s_ahb_hrdata", 64'(s_ahb_hrdata), unknown_seen[22]);

    if (failures == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL (%0d outputs unknown)", failures);
    end
    $finish;
  end

endmodule
