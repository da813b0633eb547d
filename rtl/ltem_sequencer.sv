// Stream and segment control in clk_dsp
//
// The stream runs while run is set and the clk_mem side has answered our dsp_up with mem_ready, and
// stops as soon as either drops. While it runs we count the eight-cycle schedule and the uplink
// period. A segment commit becomes a load period at least two periods ahead, both legs are armed for
// it, and the request is acknowledged once both have loaded.
module ltem_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        mem_ready,
    output logic        dsp_up,
    output logic        running,
    output logic [2:0]  cycle,
    output logic [39:0] n_now,
    input  logic        seg_req,
    output logic        seg_ack,
    input  logic [39:0] seg_start,
    output logic [39:0] seg_load_n,
    output logic        seg_armed,
    input  logic        up_loaded,
    input  logic        dn_loaded,
    output logic        seg_late_toggle,
    output logic        seg_loaded_toggle
);

    localparam int HOLD_CYCLES = 8;
    localparam int RETRY_CYCLES = 127;

    logic mem_ready_sync;
    logic seg_req_sync;

    // Both synchronizers reset to 1, so a level counts as low only once it has been sampled low
    ltem_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mem_ready_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(mem_ready),
        .q(mem_ready_sync)
    );

    ltem_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_seg_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(seg_req),
        .q(seg_req_sync)
    );

    // Start handshake
    //
    // dsp_up stays low for HOLD_CYCLES after it falls, so the clk_mem side sees every stop. If
    // mem_ready does not follow within RETRY_CYCLES we drop dsp_up and raise it again: a clk_mem
    // reset that outlasts the hold would otherwise leave that side waiting for a low it never saw.
    logic [6:0] wait_count;
    logic       up_next;

    always_comb begin
        if (!dsp_up) begin
            up_next = (wait_count == 7'(HOLD_CYCLES)) && run && !mem_ready_sync;
        end else if (!run) begin
            up_next = 1'b0;
        end else if (!mem_ready_sync) begin
            up_next = !running && (wait_count != 7'(RETRY_CYCLES));
        end else begin
            up_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsp_up <= 1'b0;
            running <= 1'b0;
            wait_count <= '0;
        end else begin
            dsp_up <= up_next;
            running <= up_next && run && mem_ready_sync;
            if (dsp_up != up_next) begin
                wait_count <= '0;
            end else if (!dsp_up && (wait_count != 7'(HOLD_CYCLES))) begin
                wait_count <= wait_count + 7'd1;
            end else if (dsp_up && mem_ready_sync) begin
                wait_count <= '0;
            end else if (dsp_up) begin
                wait_count <= wait_count + 7'd1;
            end
        end
    end

    // Schedule counter and uplink period
    logic [19:0] n_now_low;
    logic [19:0] n_now_high;
    logic        n_now_low_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= '0;
            n_now_low <= '0;
            n_now_high <= '0;
            n_now_low_full <= 1'b0;
        end else if (!running) begin
            cycle <= '0;
            n_now_low <= '0;
            n_now_high <= '0;
            n_now_low_full <= 1'b0;
        end else begin
            cycle <= cycle + 3'd1;
            n_now_low_full <= (n_now_low == '1);
            if (cycle == 3'd7) begin
                n_now_low <= n_now_low + 20'd1;
                n_now_high <= n_now_high + {19'd0, n_now_low_full};
            end
        end
    end

    assign n_now = {n_now_high, n_now_low};

    // Segment arming
    //
    // The load period is worked out in cycles 1 to 5 of one uplink period, while n_now holds still,
    // and both legs are armed from cycle 6. N_load is then at least two periods ahead of the uplink
    // and one ahead of the downlink, which every leg needs to prepare its first period.
    typedef enum logic [2:0] {
        SEG_IDLE,
        SEG_ALIGN,
        SEG_CALC,
        SEG_ARMED,
        SEG_ACK
    } seg_state_t;

    seg_state_t  seg_state;
    logic        req_seen_low;
    logic [39:0] start_reg;
    logic [19:0] early_low;
    logic [19:0] early_high;
    logic        early_carry;
    logic        early_borrow;
    logic        in_time;
    logic        late;
    logic        up_done;
    logic        dn_done;
    logic [20:0] early_low_sum;

    assign early_low_sum = {1'b0, n_now_low} + 21'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen_low <= 1'b0;
        end else if (!seg_req_sync) begin
            req_seen_low <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_state <= SEG_IDLE;
            start_reg <= '0;
            early_low <= '0;
            early_high <= '0;
            early_carry <= 1'b0;
            early_borrow <= 1'b0;
            in_time <= 1'b0;
            late <= 1'b0;
            up_done <= 1'b0;
            dn_done <= 1'b0;
            seg_load_n <= '0;
            seg_armed <= 1'b0;
            seg_ack <= 1'b0;
            seg_late_toggle <= 1'b0;
            seg_loaded_toggle <= 1'b0;
        end else begin
            case (seg_state)
                SEG_IDLE: begin
                    if (seg_req_sync && req_seen_low && running) begin
                        start_reg <= seg_start;
                        seg_state <= SEG_ALIGN;
                    end
                end

                SEG_ALIGN: begin
                    if (!running) begin
                        seg_state <= SEG_IDLE;
                    end else if (cycle == 3'd0) begin
                        seg_state <= SEG_CALC;
                    end
                end

                SEG_CALC: begin
                    if (!running) begin
                        seg_state <= SEG_IDLE;
                    end else begin
                        case (cycle)
                            3'd1: begin
                                early_low <= early_low_sum[19:0];
                                early_carry <= early_low_sum[20];
                            end
                            3'd2: begin
                                early_high <= n_now_high + {19'd0, early_carry};
                            end
                            3'd3: begin
                                early_borrow <= (start_reg[19:0] < early_low);
                            end
                            3'd4: begin
                                in_time <= (start_reg[39:20] > early_high) || ((start_reg[39:20] == early_high) && !early_borrow);
                            end
                            3'd5: begin
                                seg_load_n <= in_time ? start_reg : {early_high, early_low};
                                late <= !in_time;
                                seg_armed <= 1'b1;
                                up_done <= 1'b0;
                                dn_done <= 1'b0;
                                seg_state <= SEG_ARMED;
                            end
                            default: begin
                            end
                        endcase
                    end
                end

                SEG_ARMED: begin
                    if (!running) begin
                        seg_armed <= 1'b0;
                        seg_state <= SEG_IDLE;
                    end else if ((up_done || up_loaded) && (dn_done || dn_loaded)) begin
                        seg_armed <= 1'b0;
                        seg_ack <= 1'b1;
                        seg_loaded_toggle <= !seg_loaded_toggle;
                        seg_late_toggle <= seg_late_toggle ^ late;
                        seg_state <= SEG_ACK;
                    end else begin
                        up_done <= up_done || up_loaded;
                        dn_done <= dn_done || dn_loaded;
                    end
                end

                SEG_ACK: begin
                    if (!seg_req_sync) begin
                        seg_ack <= 1'b0;
                        seg_state <= SEG_IDLE;
                    end
                end

                default: begin
                    seg_state <= SEG_IDLE;
                end
            endcase
        end
    end

endmodule
