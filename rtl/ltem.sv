// Light-time link emulator core
// Each leg stores converter samples in an external ring buffer over AXI4 and replays them at the delay of a cubic
// range model, through a polyphase interpolator and a carrier rotator. The two legs share the coefficient macros,
// the AXI4 master and the AHB-Lite register file.
module ltem #(
    parameter int TAPS = 8
) (
    input  logic        clk_dsp,
    input  logic        clk_mem,
    input  logic        hclk,
    input  logic        test_clk,
    input  logic        rst_dsp_n,
    input  logic        rst_mem_n,
    input  logic        hresetn,

    // Converter streams
    input  logic [31:0] cnv_up_in_iq,
    input  logic        cnv_up_in_valid,
    output logic [31:0] cnv_up_out_iq,
    output logic        cnv_up_out_valid,
    input  logic [31:0] cnv_dn_in_iq,
    input  logic        cnv_dn_in_valid,
    output logic [31:0] cnv_dn_out_iq,
    output logic        cnv_dn_out_valid,

    // AXI4 master
    output logic        m_axi_awid,
    output logic [39:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic [7:0]  m_axi_wstrb,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic        m_axi_bid,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,
    output logic        m_axi_arid,
    output logic [39:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic        m_axi_rid,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

    // AHB-Lite slave
    input  logic        s_ahb_hsel,
    input  logic [15:0] s_ahb_haddr,
    input  logic [1:0]  s_ahb_htrans,
    input  logic        s_ahb_hwrite,
    input  logic [2:0]  s_ahb_hsize,
    input  logic [2:0]  s_ahb_hburst,
    input  logic [3:0]  s_ahb_hprot,
    input  logic [31:0] s_ahb_hwdata,
    input  logic        s_ahb_hready,
    output logic        s_ahb_hreadyout,
    output logic        s_ahb_hresp,
    output logic [31:0] s_ahb_hrdata,
    output logic        irq,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        scan_trigger,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Tree clocks
    logic dsp_clk;
    logic mem_clk;
    logic ahb_clk;

    // Domain resets
    logic dsp_rst_n;
    logic mem_rst_n;

    // Register file outputs
    logic        run;
    logic [5:0]  ring_log2;
    logic [39:6] up_ring_base;
    logic [39:6] dn_ring_base;
    logic [3:0]  noise_shape;
    logic [15:0] up_noise_gain;
    logic [15:0] dn_noise_gain;
    logic [31:0] up_noise_seed;
    logic [31:0] dn_noise_seed;
    logic        seg_req;
    logic [39:0] seg_start;
    logic [35:0] up_seg_base;
    logic [63:0] up_seg_d0;
    logic [63:0] up_seg_d1;
    logic [63:0] up_seg_d2;
    logic [63:0] up_seg_d3;
    logic [31:0] up_seg_scale;
    logic [35:0] dn_seg_base;
    logic [63:0] dn_seg_d0;
    logic [63:0] dn_seg_d1;
    logic [63:0] dn_seg_d2;
    logic [63:0] dn_seg_d3;
    logic [31:0] dn_seg_scale;
    logic        coef_req;
    logic        coef_write;
    logic [2:0]  coef_macro;
    logic [8:0]  coef_addr;
    logic [31:0] coef_wdata;

    // clk_dsp control
    logic        run_dsp;
    logic        dsp_up;
    logic        running;
    logic [2:0]  cycle;
    logic [39:0] n_now;
    logic        seg_ack;
    logic [39:0] seg_load_n;
    logic        seg_armed;
    logic        up_loaded;
    logic        dn_loaded;
    logic        seg_late_toggle;
    logic        seg_loaded_toggle;
    logic        coef_ack;
    logic [31:0] coef_rdata;
    logic [32*TAPS/4-1:0] coef_data;
    logic [7:0]  up_coef_phase;
    logic [7:0]  dn_coef_phase;

    // clk_mem control
    logic mem_ready;
    logic stream_active;
    logic stream_clear;
    logic master_idle;

    // Events
    logic up_overflow_toggle;
    logic dn_overflow_toggle;
    logic up_underrun_toggle;
    logic dn_underrun_toggle;
    logic axi_write_error_toggle;
    logic axi_read_error_toggle;

    // Write staging
    logic        up_wram_write_enable;
    logic [7:0]  up_wram_write_addr;
    logic [31:0] up_wram_write_data;
    logic        up_wram_read_enable;
    logic [7:0]  up_wram_read_addr;
    logic [31:0] up_wram_read_data;
    logic        dn_wram_write_enable;
    logic [7:0]  dn_wram_write_addr;
    logic [31:0] dn_wram_write_data;
    logic        dn_wram_read_enable;
    logic [7:0]  dn_wram_read_addr;
    logic [31:0] dn_wram_read_data;
    logic        up_write_ready;
    logic        up_write_start;
    logic        up_write_word_valid;
    logic [31:0] up_write_word_data;
    logic        dn_write_ready;
    logic        dn_write_start;
    logic        dn_write_word_valid;
    logic [31:0] dn_write_word_data;

    // Read staging
    logic        up_rram_write_enable;
    logic [7:0]  up_rram_write_addr;
    logic [31:0] up_rram_write_data;
    logic        up_rram_read_enable;
    logic [7:0]  up_rram_read_addr;
    logic [31:0] up_rram_read_data;
    logic        dn_rram_write_enable;
    logic [7:0]  dn_rram_write_addr;
    logic [31:0] dn_rram_write_data;
    logic        dn_rram_read_enable;
    logic [7:0]  dn_rram_read_addr;
    logic [31:0] dn_rram_read_data;
    logic        up_read_word_valid;
    logic        dn_read_word_valid;
    logic [39:0] read_word_pos;
    logic [31:0] read_word_data;
    logic [35:0] up_acked_burst;
    logic [35:0] dn_acked_burst;
    logic        up_fetch_valid;
    logic [35:0] up_fetch_burst;
    logic        up_fetch_take;
    logic        dn_fetch_valid;
    logic [35:0] dn_fetch_burst;
    logic        dn_fetch_take;

    // Leg to read staging
    logic        up_rd_req;
    logic [39:0] up_rd_pos;
    logic [31:0] up_rd_data;
    logic        up_rd_ok;
    logic [39:0] up_keep_pos;
    logic        dn_rd_req;
    logic [39:0] dn_rd_pos;
    logic [31:0] dn_rd_data;
    logic        dn_rd_ok;
    logic [39:0] dn_keep_pos;

    // Clock controllers and the hclk test mux
    ltem_clock_controller u_occ_dsp (
        .fast_clk(clk_dsp),
        .test_clk(test_clk),
        .rst_n(rst_dsp_n),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_trigger(scan_trigger),
        .clk_out(dsp_clk)
    );

    ltem_clock_controller u_occ_mem (
        .fast_clk(clk_mem),
        .test_clk(test_clk),
        .rst_n(rst_mem_n),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_trigger(scan_trigger),
        .clk_out(mem_clk)
    );

    ltem_clock_mux u_hclk_mux (
        .func_clk(hclk),
        .test_clk(test_clk),
        .scan_mode(scan_mode),
        .clk_out(ahb_clk)
    );

    // Reset synchronizers
    ltem_reset_sync u_rst_dsp_sync (
        .clk(dsp_clk),
        .rst_n_in(rst_dsp_n),
        .scan_mode(scan_mode),
        .rst_n_out(dsp_rst_n)
    );

    ltem_reset_sync u_rst_mem_sync (
        .clk(mem_clk),
        .rst_n_in(rst_mem_n),
        .scan_mode(scan_mode),
        .rst_n_out(mem_rst_n)
    );

    // Register file
    ltem_regs #(
        .TAPS(TAPS)
    ) u_regs (
        .hclk(ahb_clk),
        .hresetn(hresetn),
        .hsel(s_ahb_hsel),
        .haddr(s_ahb_haddr),
        .htrans(s_ahb_htrans),
        .hwrite(s_ahb_hwrite),
        .hsize(s_ahb_hsize),
        .hwdata(s_ahb_hwdata),
        .hready(s_ahb_hready),
        .hreadyout(s_ahb_hreadyout),
        .hresp(s_ahb_hresp),
        .hrdata(s_ahb_hrdata),
        .irq(irq),
        .run(run),
        .ring_log2(ring_log2),
        .up_ring_base(up_ring_base),
        .dn_ring_base(dn_ring_base),
        .noise_shape(noise_shape),
        .up_noise_gain(up_noise_gain),
        .dn_noise_gain(dn_noise_gain),
        .up_noise_seed(up_noise_seed),
        .dn_noise_seed(dn_noise_seed),
        .seg_req(seg_req),
        .seg_ack(seg_ack),
        .seg_start(seg_start),
        .up_seg_base(up_seg_base),
        .up_seg_d0(up_seg_d0),
        .up_seg_d1(up_seg_d1),
        .up_seg_d2(up_seg_d2),
        .up_seg_d3(up_seg_d3),
        .up_seg_scale(up_seg_scale),
        .dn_seg_base(dn_seg_base),
        .dn_seg_d0(dn_seg_d0),
        .dn_seg_d1(dn_seg_d1),
        .dn_seg_d2(dn_seg_d2),
        .dn_seg_d3(dn_seg_d3),
        .dn_seg_scale(dn_seg_scale),
        .coef_req(coef_req),
        .coef_ack(coef_ack),
        .coef_write(coef_write),
        .coef_macro(coef_macro),
        .coef_addr(coef_addr),
        .coef_wdata(coef_wdata),
        .coef_rdata(coef_rdata),
        .running(running),
        .dsp_rst_n(dsp_rst_n),
        .mem_rst_n(mem_rst_n),
        .up_overflow_toggle(up_overflow_toggle),
        .dn_overflow_toggle(dn_overflow_toggle),
        .up_underrun_toggle(up_underrun_toggle),
        .dn_underrun_toggle(dn_underrun_toggle),
        .axi_write_error_toggle(axi_write_error_toggle),
        .axi_read_error_toggle(axi_read_error_toggle),
        .seg_loaded_toggle(seg_loaded_toggle),
        .seg_late_toggle(seg_late_toggle)
    );

    // clk_dsp stream control
    ltem_sync u_run_sync (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .d(run),
        .q(run_dsp)
    );

    ltem_sequencer u_sequencer (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .run(run_dsp),
        .mem_ready(mem_ready),
        .dsp_up(dsp_up),
        .running(running),
        .cycle(cycle),
        .n_now(n_now),
        .seg_req(seg_req),
        .seg_ack(seg_ack),
        .seg_start(seg_start),
        .seg_load_n(seg_load_n),
        .seg_armed(seg_armed),
        .up_loaded(up_loaded),
        .dn_loaded(dn_loaded),
        .seg_late_toggle(seg_late_toggle),
        .seg_loaded_toggle(seg_loaded_toggle)
    );

    // clk_mem stream control
    ltem_mem_control u_mem_control (
        .clk(mem_clk),
        .rst_n(mem_rst_n),
        .dsp_up(dsp_up),
        .run(run),
        .master_idle(master_idle),
        .mem_ready(mem_ready),
        .stream_active(stream_active),
        .stream_clear(stream_clear)
    );

    // Write staging, uplink
    ltem_write_stage u_up_write_stage (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .in_iq(cnv_up_in_iq),
        .in_valid(cnv_up_in_valid),
        .overflow_toggle(up_overflow_toggle),
        .ram_write_enable(up_wram_write_enable),
        .ram_write_addr(up_wram_write_addr),
        .ram_write_data(up_wram_write_data),
        .mem_clk(mem_clk),
        .mem_rst_n(mem_rst_n),
        .mem_clear(stream_clear),
        .ram_read_enable(up_wram_read_enable),
        .ram_read_addr(up_wram_read_addr),
        .ram_read_data(up_wram_read_data),
        .burst_ready(up_write_ready),
        .burst_start(up_write_start),
        .word_valid(up_write_word_valid),
        .word_data(up_write_word_data)
    );

    ltem_sram_256x32 u_up_write_ram (
        .write_clk(dsp_clk),
        .write_enable(up_wram_write_enable),
        .write_addr(up_wram_write_addr),
        .write_data(up_wram_write_data),
        .read_clk(mem_clk),
        .read_enable(up_wram_read_enable),
        .read_addr(up_wram_read_addr),
        .read_data(up_wram_read_data)
    );

    // Write staging, downlink
    ltem_write_stage u_dn_write_stage (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .in_iq(cnv_dn_in_iq),
        .in_valid(cnv_dn_in_valid),
        .overflow_toggle(dn_overflow_toggle),
        .ram_write_enable(dn_wram_write_enable),
        .ram_write_addr(dn_wram_write_addr),
        .ram_write_data(dn_wram_write_data),
        .mem_clk(mem_clk),
        .mem_rst_n(mem_rst_n),
        .mem_clear(stream_clear),
        .ram_read_enable(dn_wram_read_enable),
        .ram_read_addr(dn_wram_read_addr),
        .ram_read_data(dn_wram_read_data),
        .burst_ready(dn_write_ready),
        .burst_start(dn_write_start),
        .word_valid(dn_write_word_valid),
        .word_data(dn_write_word_data)
    );

    ltem_sram_256x32 u_dn_write_ram (
        .write_clk(dsp_clk),
        .write_enable(dn_wram_write_enable),
        .write_addr(dn_wram_write_addr),
        .write_data(dn_wram_write_data),
        .read_clk(mem_clk),
        .read_enable(dn_wram_read_enable),
        .read_addr(dn_wram_read_addr),
        .read_data(dn_wram_read_data)
    );

    // AXI4 master
    ltem_axi_master u_axi_master (
        .clk(mem_clk),
        .rst_n(mem_rst_n),
        .stream_active(stream_active),
        .stream_clear(stream_clear),
        .master_idle(master_idle),
        .ring_log2(ring_log2),
        .up_ring_base({up_ring_base, 6'd0}),
        .dn_ring_base({dn_ring_base, 6'd0}),
        .up_write_ready(up_write_ready),
        .up_write_start(up_write_start),
        .up_write_word_valid(up_write_word_valid),
        .up_write_word_data(up_write_word_data),
        .dn_write_ready(dn_write_ready),
        .dn_write_start(dn_write_start),
        .dn_write_word_valid(dn_write_word_valid),
        .dn_write_word_data(dn_write_word_data),
        .up_read_word_valid(up_read_word_valid),
        .dn_read_word_valid(dn_read_word_valid),
        .read_word_pos(read_word_pos),
        .read_word_data(read_word_data),
        .up_acked_burst(up_acked_burst),
        .dn_acked_burst(dn_acked_burst),
        .up_fetch_valid(up_fetch_valid),
        .up_fetch_burst(up_fetch_burst),
        .up_fetch_take(up_fetch_take),
        .dn_fetch_valid(dn_fetch_valid),
        .dn_fetch_burst(dn_fetch_burst),
        .dn_fetch_take(dn_fetch_take),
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
        .write_error_toggle(axi_write_error_toggle),
        .read_error_toggle(axi_read_error_toggle)
    );

    // Read staging, uplink
    ltem_read_stage u_up_read_stage (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .rd_req(up_rd_req),
        .rd_pos(up_rd_pos),
        .keep_pos(up_keep_pos),
        .rd_data(up_rd_data),
        .rd_ok(up_rd_ok),
        .ram_read_enable(up_rram_read_enable),
        .ram_read_addr(up_rram_read_addr),
        .ram_read_data(up_rram_read_data),
        .mem_clk(mem_clk),
        .mem_rst_n(mem_rst_n),
        .mem_clear(stream_clear),
        .word_valid(up_read_word_valid),
        .word_pos(read_word_pos),
        .word_data(read_word_data),
        .acked_burst(up_acked_burst),
        .fetch_valid(up_fetch_valid),
        .fetch_burst(up_fetch_burst),
        .fetch_take(up_fetch_take),
        .ram_write_enable(up_rram_write_enable),
        .ram_write_addr(up_rram_write_addr),
        .ram_write_data(up_rram_write_data)
    );

    ltem_sram_256x32 u_up_read_ram (
        .write_clk(mem_clk),
        .write_enable(up_rram_write_enable),
        .write_addr(up_rram_write_addr),
        .write_data(up_rram_write_data),
        .read_clk(dsp_clk),
        .read_enable(up_rram_read_enable),
        .read_addr(up_rram_read_addr),
        .read_data(up_rram_read_data)
    );

    // Read staging, downlink
    ltem_read_stage u_dn_read_stage (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .rd_req(dn_rd_req),
        .rd_pos(dn_rd_pos),
        .keep_pos(dn_keep_pos),
        .rd_data(dn_rd_data),
        .rd_ok(dn_rd_ok),
        .ram_read_enable(dn_rram_read_enable),
        .ram_read_addr(dn_rram_read_addr),
        .ram_read_data(dn_rram_read_data),
        .mem_clk(mem_clk),
        .mem_rst_n(mem_rst_n),
        .mem_clear(stream_clear),
        .word_valid(dn_read_word_valid),
        .word_pos(read_word_pos),
        .word_data(read_word_data),
        .acked_burst(dn_acked_burst),
        .fetch_valid(dn_fetch_valid),
        .fetch_burst(dn_fetch_burst),
        .fetch_take(dn_fetch_take),
        .ram_write_enable(dn_rram_write_enable),
        .ram_write_addr(dn_rram_write_addr),
        .ram_write_data(dn_rram_write_data)
    );

    ltem_sram_256x32 u_dn_read_ram (
        .write_clk(mem_clk),
        .write_enable(dn_rram_write_enable),
        .write_addr(dn_rram_write_addr),
        .write_data(dn_rram_write_data),
        .read_clk(dsp_clk),
        .read_enable(dn_rram_read_enable),
        .read_addr(dn_rram_read_addr),
        .read_data(dn_rram_read_data)
    );

    // Coefficient memory shared by both legs
    ltem_coef_mem #(
        .TAPS(TAPS)
    ) u_coef_mem (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .cycle(cycle),
        .up_phase(up_coef_phase),
        .dn_phase(dn_coef_phase),
        .coef_data(coef_data),
        .coef_req(coef_req),
        .coef_write(coef_write),
        .coef_macro(coef_macro),
        .coef_addr(coef_addr),
        .coef_wdata(coef_wdata),
        .coef_ack(coef_ack),
        .coef_rdata(coef_rdata)
    );

    // Uplink
    ltem_leg #(
        .TAPS(TAPS),
        .OFFSET(0)
    ) u_up (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .cycle(cycle),
        .seg_armed(seg_armed),
        .seg_load_n(seg_load_n),
        .seg_base(up_seg_base),
        .seg_d0(up_seg_d0),
        .seg_d1(up_seg_d1),
        .seg_d2(up_seg_d2),
        .seg_d3(up_seg_d3),
        .seg_scale(up_seg_scale),
        .noise_seed(up_noise_seed),
        .noise_gain(up_noise_gain),
        .noise_shape(noise_shape),
        .rd_req(up_rd_req),
        .rd_pos(up_rd_pos),
        .rd_data(up_rd_data),
        .rd_ok(up_rd_ok),
        .keep_pos(up_keep_pos),
        .coef_phase(up_coef_phase),
        .coef_data(coef_data),
        .out_iq(cnv_up_out_iq),
        .out_valid(cnv_up_out_valid),
        .loaded(up_loaded),
        .underrun_toggle(up_underrun_toggle)
    );

    // Downlink, four cycles behind
    ltem_leg #(
        .TAPS(TAPS),
        .OFFSET(4)
    ) u_dn (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .running(running),
        .cycle(cycle),
        .seg_armed(seg_armed),
        .seg_load_n(seg_load_n),
        .seg_base(dn_seg_base),
        .seg_d0(dn_seg_d0),
        .seg_d1(dn_seg_d1),
        .seg_d2(dn_seg_d2),
        .seg_d3(dn_seg_d3),
        .seg_scale(dn_seg_scale),
        .noise_seed(dn_noise_seed),
        .noise_gain(dn_noise_gain),
        .noise_shape(noise_shape),
        .rd_req(dn_rd_req),
        .rd_pos(dn_rd_pos),
        .rd_data(dn_rd_data),
        .rd_ok(dn_rd_ok),
        .keep_pos(dn_keep_pos),
        .coef_phase(dn_coef_phase),
        .coef_data(coef_data),
        .out_iq(cnv_dn_out_iq),
        .out_valid(cnv_dn_out_valid),
        .loaded(dn_loaded),
        .underrun_toggle(dn_underrun_toggle)
    );

    // Scan chains are stitched in the flow; until then the outputs are held low
    assign scan_out = 8'd0;

endmodule
