// Datapath of one leg: range model, noise source, window, interpolator and rotator.
//
// Each period the range model gives the integer delay, the interpolator phase and the carrier
// phase. From the delay we form the newest window position C = n - I + TAPS/2 - 1, shift the
// window by the step of C and read the one or two new samples from the read staging buffer,
// the newest one three cycles before its multiply slot. A step other than 0, 1 or 2 empties
// the window and starts a refill. The interpolated sample is rotated and registered at out_iq.
module ltem_leg #(
    parameter int TAPS = 8,
    parameter int OFFSET = 0
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  running,
    input  logic [2:0]            cycle,
    input  logic                  seg_armed,
    input  logic [39:0]           seg_load_n,
    input  logic [35:0]           seg_base,
    input  logic [63:0]           seg_d0,
    input  logic [63:0]           seg_d1,
    input  logic [63:0]           seg_d2,
    input  logic [63:0]           seg_d3,
    input  logic [31:0]           seg_scale,
    input  logic [31:0]           noise_seed,
    input  logic [15:0]           noise_gain,
    input  logic [3:0]            noise_shape,
    // rd_data and rd_ok belong to the request of two cycles before
    output logic                  rd_req,
    output logic [39:0]           rd_pos,
    input  logic [31:0]           rd_data,
    input  logic                  rd_ok,
    output logic [39:0]           keep_pos,
    output logic [7:0]            coef_phase,
    input  logic [32*TAPS/4-1:0]  coef_data,
    output logic [31:0]           out_iq,
    output logic                  out_valid,
    output logic                  loaded,
    output logic                  underrun_toggle
);

    localparam int CENTER = TAPS / 2 - 1;

    logic clear;
    logic [2:0] slot;
    logic period_start;

    assign clear = !running;
    assign slot = cycle - 3'(OFFSET);
    assign period_start = running && slot == 3'd0;

    // Range model and noise source
    logic active;
    logic [39:0] period;
    logic [35:0] int_delay;
    logic [7:0] phase;
    logic [15:0] carrier;
    logic [15:0] noise;

    ltem_range u_range (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .period_start(period_start),
        .seg_armed(seg_armed),
        .seg_load_n(seg_load_n),
        .base(seg_base),
        .d0(seg_d0),
        .d1(seg_d1),
        .d2(seg_d2),
        .d3(seg_d3),
        .scale(seg_scale),
        .active(active),
        .period(period),
        .int_delay(int_delay),
        .phase(phase),
        .carrier(carrier),
        .loaded(loaded)
    );

    ltem_noise u_noise (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .period_start(period_start),
        .seed(noise_seed),
        .gain(noise_gain),
        .shape(noise_shape),
        .noise(noise)
    );

    // Periods begun since the stream started
    logic [1:0] begun;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            begun <= '0;
        end else if (clear) begin
            begun <= '0;
        end else if (period_start) begin
            begun <= {begun[0], 1'b1};
        end
    end

    // Period values, slot 1
    logic signed [40:0] target;
    logic active_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= '0;
            coef_phase <= '0;
            active_now <= 1'b0;
        end else if (slot == 3'd1) begin
            target <= {1'b0, period} + 41'(CENTER) - {5'd0, int_delay};
            coef_phase <= phase;
            active_now <= active;
        end
    end

    // Rotation angle, taken while the range and noise outputs still hold the period before
    logic [15:0] angle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= '0;
        end else if (slot == 3'd0) begin
            angle <= noise - carrier;
        end
    end

    // Window plan: step of the newest position in two halves in slot 2, decision in slot 3
    logic signed [40:0] position;
    logic position_valid;
    logic [19:0] difference_low;
    logic difference_borrow;
    logic [20:0] difference_high;
    logic step_valid;
    logic in_step;
    logic plan_flush;
    logic [1:0] plan_count;
    logic plan_newest;
    logic plan_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            position_valid <= 1'b0;
            difference_low <= '0;
            difference_borrow <= 1'b0;
            difference_high <= '0;
            step_valid <= 1'b0;
        end else if (clear) begin
            position_valid <= 1'b0;
            step_valid <= 1'b0;
        end else if (slot == 3'd2) begin
            position <= target;
            position_valid <= active_now;
            {difference_borrow, difference_low} <= {1'b0, target[19:0]} - {1'b0, position[19:0]};
            difference_high <= target[40:20] - position[40:20];
            step_valid <= position_valid;
        end
    end

    // The step is 0, 1 or 2 when the upper part, less the borrow of the lower part, is zero
    assign in_step = step_valid && difference_low[19:2] == '0 && difference_low[1:0] != 2'd3 && difference_high == 21'(difference_borrow);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_flush <= 1'b1;
            plan_count <= '0;
            plan_newest <= 1'b0;
            plan_second <= 1'b0;
        end else if (clear) begin
            plan_flush <= 1'b1;
            plan_count <= '0;
            plan_newest <= 1'b0;
            plan_second <= 1'b0;
        end else if (slot == 3'd3) begin
            plan_flush <= !active_now || !in_step;
            plan_count <= in_step ? difference_low[1:0] : 2'd0;
            plan_newest <= active_now && (!in_step || difference_low[1:0] != 2'd0);
            plan_second <= active_now && (!in_step || difference_low[1:0] == 2'd2);
        end
    end

    // Read positions, slot 3
    logic signed [40:0] second_pos;
    logic signed [40:0] keep_candidate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pos <= '0;
            keep_candidate <= '0;
        end else if (slot == 3'd3) begin
            second_pos <= position - 41'sd1;
            keep_candidate <= position + 41'sd1;
        end
    end

    // Staging reads in slots 1 and 2 of the next period. A negative position is not read
    // and enters the window as a missing sample.
    logic request_valid;
    logic request_top;
    logic request_negative;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            rd_pos <= '0;
            request_valid <= 1'b0;
            request_top <= 1'b0;
            request_negative <= 1'b0;
        end else if (clear) begin
            rd_req <= 1'b0;
            request_valid <= 1'b0;
        end else if (slot == 3'd0) begin
            rd_req <= plan_second && !second_pos[40];
            rd_pos <= second_pos[39:0];
            request_valid <= plan_second;
            request_top <= 1'b0;
            request_negative <= second_pos[40];
        end else if (slot == 3'd1) begin
            rd_req <= plan_newest && !position[40];
            rd_pos <= position[39:0];
            request_valid <= plan_newest;
            request_top <= 1'b1;
            request_negative <= position[40];
        end else begin
            rd_req <= 1'b0;
            request_valid <= 1'b0;
        end
    end

    // Read data arrives two cycles after the request
    logic [1:0] arrive_valid;
    logic [1:0] arrive_top;
    logic [1:0] arrive_negative;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= '0;
            arrive_top <= '0;
            arrive_negative <= '0;
        end else if (clear) begin
            arrive_valid <= '0;
        end else begin
            arrive_valid <= {arrive_valid[0], request_valid};
            arrive_top <= {arrive_top[0], request_top};
            arrive_negative <= {arrive_negative[0], request_negative};
        end
    end

    // Oldest position still needed, never moving back
    logic keep_advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_pos <= '0;
            keep_advance <= 1'b0;
        end else if (clear) begin
            keep_pos <= '0;
            keep_advance <= 1'b0;
        end else begin
            if (slot == 3'd4) begin
                keep_advance <= plan_newest && keep_candidate > $signed({1'b0, keep_pos});
            end
            if (slot == 3'd2 && keep_advance) begin
                keep_pos <= keep_candidate[39:0];
            end
        end
    end

    // Window, shifted in slot 4 while the newest sample of the period before arrives
    logic [32*TAPS-1:0] window_data;
    logic window_all_ok;

    ltem_window #(
        .TAPS(TAPS)
    ) u_window (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear),
        .shift(begun[0] && slot == 3'd4),
        .shift_count(plan_count),
        .flush(plan_flush),
        .write(arrive_valid[1]),
        .write_top(arrive_top[1]),
        .write_data(rd_data),
        .write_ok(rd_ok && !arrive_negative[1]),
        .sample_data(window_data),
        .all_ok(window_all_ok)
    );

    // Window check of the period before, slot 4
    logic period_ok;
    logic full_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_ok <= 1'b0;
            full_seen <= 1'b0;
            underrun_toggle <= 1'b0;
        end else if (clear) begin
            period_ok <= 1'b0;
            full_seen <= 1'b0;
        end else if (begun[1] && slot == 3'd4) begin
            period_ok <= window_all_ok;
            if (window_all_ok) begin
                full_seen <= 1'b1;
            end else if (full_seen) begin
                underrun_toggle <= !underrun_toggle;
            end
        end
    end

    // Interpolator and rotator
    logic [15:0] filtered_i;
    logic [15:0] filtered_q;
    logic [15:0] rotated_i;
    logic [15:0] rotated_q;
    logic rotated;

    ltem_interp #(
        .TAPS(TAPS)
    ) u_interp (
        .clk(clk),
        .rst_n(rst_n),
        .slot(slot),
        .window_data(window_data),
        .coef_data(coef_data),
        .window_ok(period_ok),
        .out_i(filtered_i),
        .out_q(filtered_q)
    );

    ltem_cordic u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .start(running && begun[1] && slot == 3'd0),
        .in_i(filtered_i),
        .in_q(filtered_q),
        .angle(angle),
        .out_i(rotated_i),
        .out_q(rotated_q),
        .done(rotated)
    );

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_iq <= '0;
            out_valid <= 1'b0;
        end else if (clear) begin
            out_iq <= '0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= rotated;
            if (rotated) begin
                out_iq <= {rotated_i, rotated_q};
            end
        end
    end

endmodule
