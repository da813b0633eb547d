// AHB-Lite register file of the emulator, with the segment shadow set and the handshakes to clk_dsp.
// Register accesses complete without wait states. A coefficient access and a segment commit are carried to
// clk_dsp by four-phase level handshakes, and the slave holds the bus in wait states only while a coefficient
// handshake runs or an earlier acknowledge is still high. An access that needs clk_dsp while that domain is in
// reset, or that waits 64 cycles, ends with a two-cycle ERROR response so the bus never stalls.
module ltem_regs #(
    parameter int TAPS = 8
) (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    // Stream control and static configuration
    output logic        run,
    output logic [5:0]  ring_log2,
    output logic [39:6] up_ring_base,
    output logic [39:6] dn_ring_base,
    output logic [3:0]  noise_shape,
    output logic [15:0] up_noise_gain,
    output logic [15:0] dn_noise_gain,
    output logic [31:0] up_noise_seed,
    output logic [31:0] dn_noise_seed,

    // Segment set, held while seg_req is high
    output logic        seg_req,
    input  logic        seg_ack,
    output logic [39:0] seg_start,
    output logic [35:0] up_seg_base,
    output logic [63:0] up_seg_d0,
    output logic [63:0] up_seg_d1,
    output logic [63:0] up_seg_d2,
    output logic [63:0] up_seg_d3,
    output logic [31:0] up_seg_scale,
    output logic [35:0] dn_seg_base,
    output logic [63:0] dn_seg_d0,
    output logic [63:0] dn_seg_d1,
    output logic [63:0] dn_seg_d2,
    output logic [63:0] dn_seg_d3,
    output logic [31:0] dn_seg_scale,

    // Coefficient access, held while coef_req is high
    output logic        coef_req,
    input  logic        coef_ack,
    output logic        coef_write,
    output logic [2:0]  coef_macro,
    output logic [8:0]  coef_addr,
    output logic [31:0] coef_wdata,
    input  logic [31:0] coef_rdata,

    // Status levels and event toggles from clk_dsp and clk_mem
    input  logic        running,
    input  logic        dsp_rst_n,
    input  logic        mem_rst_n,
    input  logic        up_overflow_toggle,
    input  logic        dn_overflow_toggle,
    input  logic        up_underrun_toggle,
    input  logic        dn_underrun_toggle,
    input  logic        axi_write_error_toggle,
    input  logic        axi_read_error_toggle,
    input  logic        seg_loaded_toggle,
    input  logic        seg_late_toggle
);

    localparam logic [31:0] ID_VALUE = 32'h4C54454D;
    localparam logic [3:0] MACROS = 4'(TAPS / 4);

    // Word index of each register (byte address / 4)
    localparam logic [5:0] WORD_ID = 6'd0;
    localparam logic [5:0] WORD_CONTROL = 6'd1;
    localparam logic [5:0] WORD_STATUS = 6'd2;
    localparam logic [5:0] WORD_EVENTS = 6'd3;
    localparam logic [5:0] WORD_IRQ_ENABLE = 6'd4;
    localparam logic [5:0] WORD_RING_LOG2 = 6'd5;
    localparam logic [5:0] WORD_UP_RING_BASE_LO = 6'd6;
    localparam logic [5:0] WORD_UP_RING_BASE_HI = 6'd7;
    localparam logic [5:0] WORD_DN_RING_BASE_LO = 6'd8;
    localparam logic [5:0] WORD_DN_RING_BASE_HI = 6'd9;
    localparam logic [5:0] WORD_SEG_START_LO = 6'd16;
    localparam logic [5:0] WORD_SEG_START_HI = 6'd17;
    localparam logic [5:0] WORD_SEG_COMMIT = 6'd18;
    localparam logic [5:0] WORD_NOISE_SHAPE = 6'd20;
    localparam logic [5:0] WORD_UP_NOISE_GAIN = 6'd21;
    localparam logic [5:0] WORD_DN_NOISE_GAIN = 6'd22;
    localparam logic [5:0] WORD_UP_NOISE_SEED = 6'd23;
    localparam logic [5:0] WORD_DN_NOISE_SEED = 6'd24;

    // Offsets in a leg's segment block (word 32 uplink, word 48 downlink)
    localparam logic [3:0] LEG_BASE_LO = 4'd0;
    localparam logic [3:0] LEG_BASE_HI = 4'd1;
    localparam logic [3:0] LEG_D0_LO = 4'd2;
    localparam logic [3:0] LEG_D0_HI = 4'd3;
    localparam logic [3:0] LEG_D1_LO = 4'd4;
    localparam logic [3:0] LEG_D1_HI = 4'd5;
    localparam logic [3:0] LEG_D2_LO = 4'd6;
    localparam logic [3:0] LEG_D2_HI = 4'd7;
    localparam logic [3:0] LEG_D3_LO = 4'd8;
    localparam logic [3:0] LEG_D3_HI = 4'd9;
    localparam logic [3:0] LEG_SCALE = 4'd10;

    logic        seg_ack_seen;
    logic        coef_ack_seen;
    logic        running_seen;
    logic        dsp_rst_n_seen;
    logic        mem_rst_n_seen;
    logic        dsp_in_reset;

    logic        address_valid;
    logic        accept;
    logic [5:0]  address_word;
    logic        leg_word;
    logic        word_mapped;
    logic        register_hit;
    logic        coef_hit;
    logic        segment_hit;
    logic        commit_hit;
    logic        address_error;

    logic        data_read;
    logic        data_regwrite;
    logic        data_coef;
    logic        data_write;
    logic [13:2] data_addr;

    logic        wait_state;
    logic        error_first;
    logic [5:0]  wait_timer;
    logic        timer_expired;
    logic        coef_wait;
    logic        commit_wait;
    logic        coef_raise;
    logic        coef_done;
    logic        commit_now;
    logic        commit_late;
    logic        wait_done;
    logic        wait_abort;
    logic        next_readyout;
    logic        next_resp;
    logic [31:0] coef_data;

    logic [7:0]  irq_enable;
    logic [7:0]  events;
    logic [7:0]  event_toggle;
    logic [7:0]  event_sync;
    logic [7:0]  event_seen;
    logic [7:0]  event_last;
    logic [7:0]  event_mask;
    logic [7:0]  event_new;
    logic [7:0]  event_clear;
    logic [3:0]  event_settle;

    logic [35:0] seg_base [2];
    logic [63:0] seg_diff [2][4];
    logic [31:0] seg_scale [2];
    logic        read_leg;
    logic [31:0] leg_data;
    logic [31:0] register_data;

    // Synchronizers from clk_dsp and clk_mem
    // The acknowledges reset to 1, so after hresetn no request starts before the other side is seen idle.
    ltem_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_seg_ack_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(seg_ack),
        .q(seg_ack_seen)
    );

    ltem_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_coef_ack_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(coef_ack),
        .q(coef_ack_seen)
    );

    ltem_sync #(
        .WIDTH(3),
        .RESET_VALUE(3'b110)
    ) u_status_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d({mem_rst_n, dsp_rst_n, running}),
        .q({mem_rst_n_seen, dsp_rst_n_seen, running_seen})
    );

    assign event_toggle = {seg_late_toggle, seg_loaded_toggle, axi_read_error_toggle, axi_write_error_toggle,
                           dn_underrun_toggle, up_underrun_toggle, dn_overflow_toggle, up_overflow_toggle};

    ltem_sync #(
        .WIDTH(8),
        .RESET_VALUE(8'h00)
    ) u_event_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(event_toggle),
        .q(event_sync)
    );

    assign dsp_in_reset = ~dsp_rst_n_seen;

    // Address phase decode
    assign address_valid = hsel & hready & htrans[1];
    assign accept = address_valid & hreadyout;
    assign address_word = haddr[7:2];
    assign leg_word = address_word[5] & (address_word[3:0] <= LEG_SCALE);

    always_comb begin
        case (address_word)
            WORD_ID,
            WORD_CONTROL,
            WORD_STATUS,
            WORD_EVENTS,
            WORD_IRQ_ENABLE,
            WORD_RING_LOG2,
            WORD_UP_RING_BASE_LO,
            WORD_UP_RING_BASE_HI,
            WORD_DN_RING_BASE_LO,
            WORD_DN_RING_BASE_HI,
            WORD_SEG_START_LO,
            WORD_SEG_START_HI,
            WORD_SEG_COMMIT,
            WORD_NOISE_SHAPE,
            WORD_UP_NOISE_GAIN,
            WORD_DN_NOISE_GAIN,
            WORD_UP_NOISE_SEED,
            WORD_DN_NOISE_SEED: word_mapped = 1'b1;
            default: word_mapped = leg_word;
        endcase
    end

    assign register_hit = (haddr[15:8] == 8'h00) & word_mapped;
    assign coef_hit = (haddr[15:14] == 2'b01) & ({1'b0, haddr[13:11]} < MACROS);
    assign segment_hit = register_hit
                       & (leg_word | (address_word == WORD_SEG_START_LO) | (address_word == WORD_SEG_START_HI));
    assign commit_hit = register_hit & hwrite & (address_word == WORD_SEG_COMMIT);

    // The segment set may not change while a commit is pending, and a commit that clk_dsp cannot see
    // would stay pending after its reset, so both are refused. A coefficient access in clk_dsp reset
    // ends in ERROR from its first wait state.
    assign address_error = (hsize != 3'b010)
                         | (haddr[1:0] != 2'b00)
                         | ~(register_hit | coef_hit)
                         | (hwrite & segment_hit & seg_req)
                         | (commit_hit & (seg_req | dsp_in_reset));

    // Data phase registers
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_read <= 1'b0;
            data_regwrite <= 1'b0;
            data_coef <= 1'b0;
        end else if (hreadyout) begin
            data_read <= accept & ~address_error & ~hwrite;
            data_regwrite <= accept & ~address_error & hwrite & ~coef_hit;
            data_coef <= coef_hit;
        end
    end

    // The address and write flag also carry the coefficient request. They have no reset because clk_dsp
    // may still be taking a request that hresetn cut off.
    always_ff @(posedge hclk) begin
        if (accept) begin
            data_write <= hwrite;
            data_addr <= haddr[13:2];
        end
    end

    // Handshake control
    assign wait_state = ~hreadyout & ~hresp;
    assign error_first = ~hreadyout & hresp;
    assign timer_expired = (wait_timer == 6'd63);
    assign coef_wait = wait_state & data_coef;
    assign commit_wait = wait_state & ~data_coef;

    assign coef_raise = coef_wait & ~coef_req & ~coef_ack_seen & ~dsp_in_reset & ~timer_expired;
    assign coef_done = coef_wait & coef_req & coef_ack_seen;
    assign commit_now = accept & commit_hit & ~address_error & ~seg_ack_seen;
    assign commit_late = commit_wait & ~seg_ack_seen & ~dsp_in_reset;
    assign wait_done = coef_done | commit_late;
    assign wait_abort = wait_state & ~wait_done & (dsp_in_reset | timer_expired);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            wait_timer <= 6'd0;
        end else if (wait_state) begin
            wait_timer <= wait_timer + 6'd1;
        end else begin
            wait_timer <= 6'd0;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            coef_req <= 1'b0;
        end else if (coef_raise) begin
            coef_req <= 1'b1;
        end else if (coef_done | wait_abort) begin
            coef_req <= 1'b0;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            seg_req <= 1'b0;
        end else if (commit_now | commit_late) begin
            seg_req <= 1'b1;
        end else if (seg_ack_seen | dsp_in_reset) begin
            seg_req <= 1'b0;
        end
    end

    // One register carries the write data out and the read data back
    always_ff @(posedge hclk) begin
        if (coef_raise) begin
            coef_data <= hwdata;
        end else if (coef_done) begin
            coef_data <= coef_rdata;
        end
    end

    // The request's address and direction are held apart from the data phase registers. A request that
    // timed out against a stopped clk_dsp can still be taken there later, and must then carry its own
    // address, never that of a later register access.
    always_ff @(posedge hclk) begin
        if (coef_raise) begin
            coef_write <= data_write;
            coef_macro <= data_addr[13:11];
            coef_addr <= data_addr[10:2];
        end
    end

    assign coef_wdata = coef_data;

    // Response
    always_comb begin
        next_readyout = 1'b1;
        next_resp = 1'b0;
        if (wait_state) begin
            if (wait_abort) begin
                next_readyout = 1'b0;
                next_resp = 1'b1;
            end else if (!wait_done) begin
                next_readyout = 1'b0;
            end
        end else if (error_first) begin
            next_resp = 1'b1;
        end else if (accept & address_error) begin
            next_readyout = 1'b0;
            next_resp = 1'b1;
        end else if (accept & (coef_hit | (commit_hit & seg_ack_seen))) begin
            next_readyout = 1'b0;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            hreadyout <= next_readyout;
            hresp <= next_resp;
        end
    end

    // Register writes
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            run <= 1'b0;
            irq_enable <= 8'h00;
            ring_log2 <= 6'd8;
            up_ring_base <= '0;
            dn_ring_base <= '0;
            seg_start <= '0;
            noise_shape <= 4'd0;
            up_noise_gain <= 16'd0;
            dn_noise_gain <= 16'd0;
            up_noise_seed <= 32'd0;
            dn_noise_seed <= 32'd0;
        end else if (data_regwrite) begin
            case (data_addr[7:2])
                WORD_CONTROL: run <= hwdata[0];
                WORD_IRQ_ENABLE: irq_enable <= hwdata[7:0];
                WORD_RING_LOG2: ring_log2 <= hwdata[5:0];
                WORD_UP_RING_BASE_LO: up_ring_base[31:6] <= hwdata[31:6];
                WORD_UP_RING_BASE_HI: up_ring_base[39:32] <= hwdata[7:0];
                WORD_DN_RING_BASE_LO: dn_ring_base[31:6] <= hwdata[31:6];
                WORD_DN_RING_BASE_HI: dn_ring_base[39:32] <= hwdata[7:0];
                WORD_SEG_START_LO: seg_start[31:0] <= hwdata;
                WORD_SEG_START_HI: seg_start[39:32] <= hwdata[7:0];
                WORD_NOISE_SHAPE: noise_shape <= hwdata[3:0];
                WORD_UP_NOISE_GAIN: up_noise_gain <= hwdata[15:0];
                WORD_DN_NOISE_GAIN: dn_noise_gain <= hwdata[15:0];
                WORD_UP_NOISE_SEED: up_noise_seed <= hwdata;
                WORD_DN_NOISE_SEED: dn_noise_seed <= hwdata;
                default: ;
            endcase
        end
    end

    // Segment shadow of both legs
    for (genvar leg = 0; leg < 2; leg++) begin : g_leg
        always_ff @(posedge hclk or negedge hresetn) begin
            if (!hresetn) begin
                seg_base[leg] <= '0;
                seg_diff[leg][0] <= '0;
                seg_diff[leg][1] <= '0;
                seg_diff[leg][2] <= '0;
                seg_diff[leg][3] <= '0;
                seg_scale[leg] <= '0;
            end else if (data_regwrite & data_addr[7] & (data_addr[6] == leg)) begin
                case (data_addr[5:2])
                    LEG_BASE_LO: seg_base[leg][31:0] <= hwdata;
                    LEG_BASE_HI: seg_base[leg][35:32] <= hwdata[3:0];
                    LEG_D0_LO: seg_diff[leg][0][31:0] <= hwdata;
                    LEG_D0_HI: seg_diff[leg][0][63:32] <= hwdata;
                    LEG_D1_LO: seg_diff[leg][1][31:0] <= hwdata;
                    LEG_D1_HI: seg_diff[leg][1][63:32] <= hwdata;
                    LEG_D2_LO: seg_diff[leg][2][31:0] <= hwdata;
                    LEG_D2_HI: seg_diff[leg][2][63:32] <= hwdata;
                    LEG_D3_LO: seg_diff[leg][3][31:0] <= hwdata;
                    LEG_D3_HI: seg_diff[leg][3][63:32] <= hwdata;
                    LEG_SCALE: seg_scale[leg] <= hwdata;
                    default: ;
                endcase
            end
        end
    end

    assign up_seg_base = seg_base[0];
    assign up_seg_d0 = seg_diff[0][0];
    assign up_seg_d1 = seg_diff[0][1];
    assign up_seg_d2 = seg_diff[0][2];
    assign up_seg_d3 = seg_diff[0][3];
    assign up_seg_scale = seg_scale[0];
    assign dn_seg_base = seg_base[1];
    assign dn_seg_d0 = seg_diff[1][0];
    assign dn_seg_d1 = seg_diff[1][1];
    assign dn_seg_d2 = seg_diff[1][2];
    assign dn_seg_d3 = seg_diff[1][3];
    assign dn_seg_scale = seg_scale[1];

    // Events
    // A toggle flop that its own domain resets can flip back, so we take edges one cycle late and mask
    // them while that domain is seen in reset, and for four cycles after hresetn while the synchronizers fill.
    assign event_mask = {{2{dsp_in_reset}}, {2{~mem_rst_n_seen}}, {4{dsp_in_reset}}} | {8{~event_settle[3]}};
    assign event_new = (event_seen ^ event_last) & ~event_mask;
    assign event_clear = (data_regwrite && data_addr[7:2] == WORD_EVENTS) ? hwdata[7:0] : 8'h00;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            event_settle <= 4'd0;
            event_seen <= 8'h00;
            event_last <= 8'h00;
            events <= 8'h00;
        end else begin
            event_settle <= {event_settle[2:0], 1'b1};
            event_seen <= event_sync;
            event_last <= event_seen;
            events <= (events & ~event_clear) | event_new;
        end
    end

    assign irq = |(events & irq_enable);

    // Read data
    assign read_leg = data_addr[6];

    always_comb begin
        case (data_addr[5:2])
            LEG_BASE_LO: leg_data = seg_base[read_leg][31:0];
            LEG_BASE_HI: leg_data = {28'd0, seg_base[read_leg][35:32]};
            LEG_D0_LO: leg_data = seg_diff[read_leg][0][31:0];
            LEG_D0_HI: leg_data = seg_diff[read_leg][0][63:32];
            LEG_D1_LO: leg_data = seg_diff[read_leg][1][31:0];
            LEG_D1_HI: leg_data = seg_diff[read_leg][1][63:32];
            LEG_D2_LO: leg_data = seg_diff[read_leg][2][31:0];
            LEG_D2_HI: leg_data = seg_diff[read_leg][2][63:32];
            LEG_D3_LO: leg_data = seg_diff[read_leg][3][31:0];
            LEG_D3_HI: leg_data = seg_diff[read_leg][3][63:32];
            LEG_SCALE: leg_data = seg_scale[read_leg];
            default: leg_data = 32'd0;
        endcase
    end

    always_comb begin
        case (data_addr[7:2])
            WORD_ID: register_data = ID_VALUE;
            WORD_CONTROL: register_data = {31'd0, run};
            WORD_STATUS: register_data = {28'd0, ~mem_rst_n_seen, dsp_in_reset, seg_req, running_seen};
            WORD_EVENTS: register_data = {24'd0, events};
            WORD_IRQ_ENABLE: register_data = {24'd0, irq_enable};
            WORD_RING_LOG2: register_data = {26'd0, ring_log2};
            WORD_UP_RING_BASE_LO: register_data = {up_ring_base[31:6], 6'd0};
            WORD_UP_RING_BASE_HI: register_data = {24'd0, up_ring_base[39:32]};
            WORD_DN_RING_BASE_LO: register_data = {dn_ring_base[31:6], 6'd0};
            WORD_DN_RING_BASE_HI: register_data = {24'd0, dn_ring_base[39:32]};
            WORD_SEG_START_LO: register_data = seg_start[31:0];
            WORD_SEG_START_HI: register_data = {24'd0, seg_start[39:32]};
            WORD_NOISE_SHAPE: register_data = {28'd0, noise_shape};
            WORD_UP_NOISE_GAIN: register_data = {16'd0, up_noise_gain};
            WORD_DN_NOISE_GAIN: register_data = {16'd0, dn_noise_gain};
            WORD_UP_NOISE_SEED: register_data = up_noise_seed;
            WORD_DN_NOISE_SEED: register_data = dn_noise_seed;
            default: register_data = data_addr[7] ? leg_data : 32'd0;
        endcase
    end

    // Outside read data phases the bus sees zero
    assign hrdata = (data_read & ~hresp) ? (data_coef ? coef_data : register_data) : 32'd0;

endmodule
