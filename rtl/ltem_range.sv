// Range model of one leg
//
// We prepare the delay and carrier phase of each period during the period before it, so a segment
// set is taken from the shadow registers at the start of the period before its first sample. The
// per-sample accumulator X advances by D1 every period and the forward differences step when a range
// step of 2^16 samples ends, both in 16- or 20-bit slices with registered carries. The carrier phase
// Q*S mod 2^44 is built in carry-save form over four slots and resolved in two.
module ltem_range (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        period_start,
    input  logic        seg_armed,
    input  logic [39:0] seg_load_n,
    input  logic [35:0] base,
    input  logic [63:0] d0,
    input  logic [63:0] d1,
    input  logic [63:0] d2,
    input  logic [63:0] d3,
    input  logic [31:0] scale,
    output logic        active,
    output logic [39:0] period,
    output logic [35:0] int_delay,
    output logic [7:0]  phase,
    output logic [15:0] carrier,
    output logic        loaded
);

    localparam int PW = 44;

    logic [2:0]  slot;

    logic [35:0] base_reg;
    logic [63:0] diff0;
    logic [63:0] diff1;
    logic [63:0] diff2;
    logic [63:0] diff3;
    logic [31:0] scale_reg;
    logic        ready;
    logic        load_done;

    logic [79:0] accum;
    logic        accum_carry;
    logic [15:0] step_count;
    logic        step_end;
    logic [2:0]  diff_carry;

    logic [23:0] delay_low;
    logic [19:0] delay_mid;
    logic        delay_mid_carry;
    logic        delay_sign;
    logic [15:0] delay_high;
    logic [59:0] delay;

    logic [PW-1:0] phase_sum;
    logic [PW-1:0] phase_carry;
    logic          phase_low_carry;

    logic [19:0] period_low;
    logic [19:0] period_high;
    logic        period_low_full;
    logic        load_match;

    // 3:2 compressor on carry-save rows
    function automatic logic [2*PW-1:0] compress(input logic [PW-1:0] a, input logic [PW-1:0] b, input logic [PW-1:0] c);
        logic [PW-1:0] sum;
        logic [PW-1:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {sum, carry};
    endfunction

    // Ten rows to two in five compressor levels
    function automatic logic [2*PW-1:0] reduce10(input logic [10*PW-1:0] rows);
        logic [PW-1:0] r [10];
        logic [PW-1:0] a [7];
        logic [PW-1:0] b [5];
        logic [PW-1:0] c [4];
        logic [PW-1:0] e [3];
        for (int k = 0; k < 10; k++) begin
            r[k] = rows[k*PW +: PW];
        end
        {a[0], a[1]} = compress(r[0], r[1], r[2]);
        {a[2], a[3]} = compress(r[3], r[4], r[5]);
        {a[4], a[5]} = compress(r[6], r[7], r[8]);
        a[6] = r[9];
        {b[0], b[1]} = compress(a[0], a[1], a[2]);
        {b[2], b[3]} = compress(a[3], a[4], a[5]);
        b[4] = a[6];
        {c[0], c[1]} = compress(b[0], b[1], b[2]);
        c[2] = b[3];
        c[3] = b[4];
        {e[0], e[1]} = compress(c[0], c[1], c[2]);
        e[2] = c[3];
        return compress(e[0], e[1], e[2]);
    endfunction

    // Slot within the period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else if (clear) begin
            slot <= '0;
        end else if (period_start) begin
            slot <= 3'd1;
        end else begin
            slot <= slot + 3'd1;
        end
    end

    // Period counter, both halves stepping on the same edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_low <= '1;
            period_high <= '1;
            period_low_full <= 1'b1;
        end else if (clear) begin
            period_low <= '1;
            period_high <= '1;
            period_low_full <= 1'b1;
        end else begin
            period_low_full <= (period_low == '1);
            if (period_start) begin
                period_low <= period_low + 20'd1;
                period_high <= period_high + {19'd0, period_low_full};
            end
        end
    end

    assign period = {period_high, period_low};

    // Load match, registered one cycle ahead of the period start
    logic [20:0] period_low_plus2;
    logic [19:0] period_high_next;

    always_comb begin
        period_low_plus2 = {1'b0, period_low} + 21'd2;
        period_high_next = period_high + {19'd0, period_low_plus2[20]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_match <= 1'b0;
        end else begin
            load_match <= seg_armed && !clear && (seg_load_n[19:0] == period_low_plus2[19:0]) && (seg_load_n[39:20] == period_high_next);
        end
    end

    // Segment registers and forward differences. The slices are written through case statements, since
    // the variable part-select that Yosys writes out for an indexed store is misread in simulation.
    logic [16:0] diff0_sum;
    logic [16:0] diff1_sum;
    logic [16:0] diff2_sum;
    logic [1:0]  diff_slice;
    logic        diff_step;
    logic [2:0]  diff_carry_in;

    always_comb begin
        diff_slice = slot[1:0];
        diff_step = ready && step_end && (slot >= 3'd4);
        diff_carry_in = diff_carry & {3{slot != 3'd4}};
        diff0_sum = {1'b0, diff0[diff_slice*16 +: 16]} + {1'b0, diff1[diff_slice*16 +: 16]} + {16'd0, diff_carry_in[0]};
        diff1_sum = {1'b0, diff1[diff_slice*16 +: 16]} + {1'b0, diff2[diff_slice*16 +: 16]} + {16'd0, diff_carry_in[1]};
        diff2_sum = {1'b0, diff2[diff_slice*16 +: 16]} + {1'b0, diff3[diff_slice*16 +: 16]} + {16'd0, diff_carry_in[2]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_reg <= '0;
            diff0 <= '0;
            diff1 <= '0;
            diff2 <= '0;
            diff3 <= '0;
            scale_reg <= '0;
            diff_carry <= '0;
        end else if (period_start && load_match) begin
            base_reg <= base;
            diff0 <= d0;
            diff1 <= d1;
            diff2 <= d2;
            diff3 <= d3;
            scale_reg <= scale;
            diff_carry <= '0;
        end else if (diff_step) begin
            case (diff_slice)
                2'd0: begin
                    diff0[15:0] <= diff0_sum[15:0];
                    diff1[15:0] <= diff1_sum[15:0];
                    diff2[15:0] <= diff2_sum[15:0];
                end
                2'd1: begin
                    diff0[31:16] <= diff0_sum[15:0];
                    diff1[31:16] <= diff1_sum[15:0];
                    diff2[31:16] <= diff2_sum[15:0];
                end
                2'd2: begin
                    diff0[47:32] <= diff0_sum[15:0];
                    diff1[47:32] <= diff1_sum[15:0];
                    diff2[47:32] <= diff2_sum[15:0];
                end
                default: begin
                    diff0[63:48] <= diff0_sum[15:0];
                    diff1[63:48] <= diff1_sum[15:0];
                    diff2[63:48] <= diff2_sum[15:0];
                end
            endcase
            diff_carry <= {diff2_sum[16], diff1_sum[16], diff0_sum[16]};
        end
    end

    // Segment state of the prepared period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            load_done <= 1'b0;
        end else if (clear) begin
            ready <= 1'b0;
            load_done <= 1'b0;
        end else if (period_start) begin
            ready <= ready || load_match;
            load_done <= load_match;
        end
    end

    // Per-sample accumulator, 20 bits per slot in slots 1 to 4
    logic [1:0]  accum_slice;
    logic [19:0] accum_addend;
    logic [20:0] accum_sum;

    always_comb begin
        accum_slice = 2'(slot - 3'd1);
        if (accum_slice == 2'd3) begin
            accum_addend = {{16{diff1[63]}}, diff1[63:60]};
        end else begin
            accum_addend = diff1[accum_slice*20 +: 20];
        end
        accum_sum = {1'b0, accum[accum_slice*20 +: 20]} + {1'b0, accum_addend} + {20'd0, accum_carry && (slot != 3'd1)};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accum <= '0;
            accum_carry <= 1'b0;
        end else if (period_start && load_match) begin
            accum <= {d0, 16'd0};
            accum_carry <= 1'b0;
        end else if (ready && (slot >= 3'd1) && (slot <= 3'd4)) begin
            case (accum_slice)
                2'd0: accum[19:0] <= accum_sum[19:0];
                2'd1: accum[39:20] <= accum_sum[19:0];
                2'd2: accum[59:40] <= accum_sum[19:0];
                default: accum[79:60] <= accum_sum[19:0];
            endcase
            accum_carry <= accum_sum[20];
        end
    end

    // Position within the range step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= '0;
            step_end <= 1'b0;
        end else if (period_start && load_match) begin
            step_count <= '0;
            step_end <= 1'b0;
        end else if (ready && (slot == 3'd1)) begin
            step_count <= step_count + 16'd1;
            step_end <= (step_count == 16'hffff);
        end
    end

    // Delay Q = B * 2^24 + (X >>> 38), upper part in two slices
    logic [20:0] delay_mid_sum;
    logic [15:0] delay_high_sum;

    always_comb begin
        delay_mid_sum = {1'b0, base_reg[19:0]} + {1'b0, {2{accum[79]}}, accum[79:62]};
        delay_high_sum = base_reg[35:20] + {16{delay_sign}} + {15'd0, delay_mid_carry};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_low <= '0;
            delay_mid <= '0;
            delay_mid_carry <= 1'b0;
            delay_sign <= 1'b0;
            delay_high <= '0;
        end else if (ready && (slot == 3'd1)) begin
            delay_low <= accum[61:38];
            delay_mid <= delay_mid_sum[19:0];
            delay_mid_carry <= delay_mid_sum[20];
            delay_sign <= accum[79];
        end else if (ready && (slot == 3'd2)) begin
            delay_high <= delay_high_sum;
        end
    end

    assign delay = {delay_high, delay_mid, delay_low};

    // Carrier phase Q[43:0] * S mod 2^44, one byte of S per slot from the top
    logic [7:0]       scale_byte;
    logic [10*PW-1:0] phase_rows;
    logic [2*PW-1:0]  phase_reduced;
    logic [PW-1:0]    phase_factor;
    logic [22:0]      phase_low_sum;
    logic [22:0]      phase_high_sum;

    always_comb begin
        phase_factor = delay[PW-1:0];
        case (slot)
            3'd2: scale_byte = scale_reg[31:24];
            3'd3: scale_byte = scale_reg[23:16];
            3'd4: scale_byte = scale_reg[15:8];
            default: scale_byte = scale_reg[7:0];
        endcase
        for (int i = 0; i < 8; i++) begin
            phase_rows[i*PW +: PW] = scale_byte[i] ? (phase_factor << i) : '0;
        end
        phase_rows[8*PW +: PW] = phase_sum << 8;
        phase_rows[9*PW +: PW] = phase_carry << 8;
        phase_reduced = reduce10(phase_rows);
        phase_low_sum = {1'b0, phase_sum[21:0]} + {1'b0, phase_carry[21:0]};
        phase_high_sum = {1'b0, phase_sum[43:22]} + {1'b0, phase_carry[43:22]} + {22'd0, phase_low_carry};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_sum <= '0;
            phase_carry <= '0;
            phase_low_carry <= 1'b0;
        end else if (ready && (slot == 3'd1)) begin
            phase_sum <= '0;
            phase_carry <= '0;
        end else if (ready && (slot >= 3'd2) && (slot <= 3'd5)) begin
            {phase_sum, phase_carry} <= phase_reduced;
        end else if (ready && (slot == 3'd6)) begin
            phase_low_carry <= phase_low_sum[22];
        end
    end

    // Outputs of the period that starts now
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            int_delay <= '0;
            phase <= '0;
            carrier <= '0;
            loaded <= 1'b0;
        end else if (clear) begin
            active <= 1'b0;
            int_delay <= '0;
            phase <= '0;
            carrier <= '0;
            loaded <= 1'b0;
        end else begin
            loaded <= period_start && load_done;
            if (period_start) begin
                active <= ready;
                int_delay <= ready ? delay[59:24] : '0;
                phase <= ready ? delay[23:16] : '0;
                carrier <= ready ? phase_high_sum[21:6] : '0;
            end
        end
    end

endmodule
