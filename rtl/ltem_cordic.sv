// Carrier rotator of one leg
//
// The input vector is turned counterclockwise by the angle in 2^-16 turn: a quarter-turn
// pre-rotation brings the rest within 1/8 turn, then sixteen CORDIC iterations run two per cycle on
// 20-bit x and y, and the result is scaled by 19898 / 2^15 with rounding and saturation. We fold the
// pre-rotation into the first iteration, so a rotation takes ten cycles from start to done and a new
// one can start every eight cycles.
module ltem_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    input  logic [15:0] angle,
    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic        done
);

    localparam int GW = 35;

    // Elementary angles round(atan(2^-i) / (2 pi) * 2^20)
    function automatic logic [19:0] atan(input int index);
        case (index)
            0: return 20'd131072;
            1: return 20'd77376;
            2: return 20'd40884;
            3: return 20'd20753;
            4: return 20'd10417;
            5: return 20'd5213;
            6: return 20'd2607;
            7: return 20'd1304;
            8: return 20'd652;
            9: return 20'd326;
            10: return 20'd163;
            11: return 20'd81;
            12: return 20'd41;
            13: return 20'd20;
            14: return 20'd10;
            15: return 20'd5;
            default: return 20'd0;
        endcase
    endfunction

    logic [2:0]  round;
    logic [19:0] x_reg;
    logic [19:0] y_reg;
    logic [19:0] z_reg;
    logic        dir_even;
    logic        dir_odd;
    logic        gain_first;
    logic        gain_second;

    logic [GW-16:0] gain_i_sum;
    logic [GW-16:0] gain_i_carry;
    logic           gain_i_low;
    logic [GW-16:0] gain_q_sum;
    logic [GW-16:0] gain_q_carry;
    logic           gain_q_low;

    // 3:2 compressor on 20-bit rows
    function automatic logic [39:0] compress20(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
        logic [19:0] sum;
        logic [19:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {sum, carry};
    endfunction

    // Four rows, two unit corrections and a late carry, resolved by carry select
    function automatic logic [19:0] sum_rows(input logic [19:0] r0, input logic [19:0] r1, input logic [19:0] r2, input logic [19:0] r3, input logic one0, input logic one1, input logic late_carry);
        logic [19:0] s1;
        logic [19:0] c1;
        logic [19:0] s2;
        logic [19:0] c2;
        logic [20:0] plain;
        logic [20:0] plus_one;
        {s1, c1} = compress20(r0, r1, r2);
        c1[0] = one0;
        {s2, c2} = compress20(s1, c1, r3);
        c2[0] = one1;
        plain = {s2, 1'b0} + {c2, 1'b0};
        plus_one = {s2, 1'b1} + {c2, 1'b1};
        return late_carry ? plus_one[20:1] : plain[20:1];
    endfunction

    // Iterations i and i+1 with known directions (1 for d = +1)
    //
    // The second iteration needs y' >>> (i+1) before y' is resolved. We split it as
    // floor((y + s) / 2^k) = (y >>> k) + (s >>> k) + carry into bit k of y + s, so each output is
    // one carry-save sum with that carry selected at the end, and no adder feeds another.
    function automatic logic [39:0] iterate_twice(input logic [19:0] x, input logic [19:0] y, input logic [3:0] shift, input logic dir1, input logic dir2);
        logic [19:0] mask1;
        logic [19:0] mask2;
        logic [4:0]  shift_next;
        logic [4:0]  shift_far;
        logic [19:0] x_shift1;
        logic [19:0] y_shift1;
        logic [19:0] x_shift2;
        logic [19:0] y_shift2;
        logic [19:0] x_shift3;
        logic [19:0] y_shift3;
        logic [15:0] x_step;
        logic [15:0] y_step;
        logic [16:0] x_low;
        logic [16:0] y_low;
        logic [15:0] x_carries;
        logic [15:0] y_carries;
        logic [19:0] x_next;
        logic [19:0] y_next;
        mask1 = {20{dir1}};
        mask2 = {20{dir2}};
        shift_next = {1'b0, shift} + 5'd1;
        shift_far = {shift, 1'b0} + 5'd1;
        x_shift1 = $signed(x) >>> shift;
        y_shift1 = $signed(y) >>> shift;
        x_shift2 = $signed(x) >>> shift_next;
        y_shift2 = $signed(y) >>> shift_next;
        x_shift3 = $signed(x) >>> shift_far;
        y_shift3 = $signed(y) >>> shift_far;
        // carries into bit i+1 of x' and y'
        x_step = y_shift1[15:0] ^ mask1[15:0];
        y_step = x_shift1[15:0] ^ ~mask1[15:0];
        x_low = {1'b0, x[15:0]} + {1'b0, x_step} + {16'd0, dir1};
        y_low = {1'b0, y[15:0]} + {1'b0, y_step} + {16'd0, !dir1};
        x_carries = x_low[15:0] ^ x[15:0] ^ x_step;
        y_carries = y_low[15:0] ^ y[15:0] ^ y_step;
        x_next = sum_rows(x, y_shift1 ^ mask1, y_shift2 ^ mask2, x_shift3 ^ ~mask1 ^ mask2, dir1, dir2, y_carries[shift_next[3:0]] ^ dir2);
        y_next = sum_rows(y, x_shift1 ^ ~mask1, x_shift2 ^ ~mask2, y_shift3 ^ mask1 ^ ~mask2, !dir1, !dir2, x_carries[shift_next[3:0]] ^ !dir2);
        return {x_next, y_next};
    endfunction

    // 3:2 compressor on carry-save rows
    function automatic logic [2*GW-1:0] compress(input logic [GW-1:0] a, input logic [GW-1:0] b, input logic [GW-1:0] c);
        logic [GW-1:0] sum;
        logic [GW-1:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {sum, carry};
    endfunction

    // Times 19898 = 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1, plus the rounding term
    function automatic logic [2*GW-1:0] scale_rows(input logic [19:0] value);
        logic [GW-1:0] v;
        logic [GW-1:0] r [7];
        logic [GW-1:0] a [5];
        logic [GW-1:0] b [4];
        logic [GW-1:0] c [3];
        v = {{(GW-20){value[19]}}, value};
        r[0] = v << 14;
        r[1] = v << 12;
        r[2] = ~(v << 9);
        r[3] = ~(v << 6);
        r[4] = ~(v << 3);
        r[5] = v << 1;
        // 2^14 rounding and the three ones of the negated rows
        r[6] = GW'(32'd16387);
        {a[0], a[1]} = compress(r[0], r[1], r[2]);
        {a[2], a[3]} = compress(r[3], r[4], r[5]);
        a[4] = r[6];
        {b[0], b[1]} = compress(a[0], a[1], a[2]);
        b[2] = a[3];
        b[3] = a[4];
        {c[0], c[1]} = compress(b[0], b[1], b[2]);
        c[2] = b[3];
        return compress(c[0], c[1], c[2]);
    endfunction

    // Quarter turn and iterations 0 and 1
    logic [15:0] angle_shifted;
    logic [1:0]  quadrant;
    logic        z_positive;
    logic [19:0] wide_i;
    logic [19:0] wide_q;
    logic [19:0] start_x;
    logic [19:0] start_y;
    logic [39:0] first;

    always_comb begin
        angle_shifted = angle + 16'h2000;
        quadrant = angle_shifted[15:14];
        z_positive = angle_shifted[13];
        wide_i = {{4{in_i[15]}}, in_i};
        wide_q = {{4{in_q[15]}}, in_q};
        case (quadrant)
            2'd0: begin
                start_x = wide_i;
                start_y = wide_q;
            end
            2'd1: begin
                start_x = -wide_q;
                start_y = wide_i;
            end
            2'd2: begin
                start_x = -wide_i;
                start_y = -wide_q;
            end
            default: begin
                start_x = wide_q;
                start_y = -wide_i;
            end
        endcase
        // d1 is always the opposite of d0 because A0 is exactly 1/8 turn
        first = iterate_twice(start_x, start_y, 4'd0, z_positive, !z_positive);
    end

    // Directions of iterations 2 and 3 and the angle left after them
    //
    // The angle after iteration 1 is z1 = 16 * t[13:0] read as signed. Every candidate for z2, z3
    // and z4 is z1 plus a constant, so all are formed side by side and picked as the signs appear.
    logic [19:0] first_z;
    logic [19:0] first_step;
    logic [19:0] z2;
    logic [19:0] z3_pos;
    logic [19:0] z3_neg;
    logic [19:0] z3;
    logic [19:0] z4_pp;
    logic [19:0] z4_pn;
    logic [19:0] z4_np;
    logic [19:0] z4_nn;
    logic [19:0] z4;
    logic        d2;
    logic        d3;

    always_comb begin
        first_z = {{2{angle_shifted[13]}}, angle_shifted[13:0], 4'd0};
        first_step = angle_shifted[13] ? atan(1) : -atan(1);
        z2 = first_z + first_step;
        z3_pos = first_z + (first_step - atan(2));
        z3_neg = first_z + (first_step + atan(2));
        z4_pp = first_z + (first_step - atan(2) - atan(3));
        z4_pn = first_z + (first_step - atan(2) + atan(3));
        z4_np = first_z + (first_step + atan(2) - atan(3));
        z4_nn = first_z + (first_step + atan(2) + atan(3));
        d2 = !z2[19];
        z3 = d2 ? z3_pos : z3_neg;
        d3 = !z3[19];
        case ({d2, d3})
            2'b11: z4 = z4_pp;
            2'b10: z4 = z4_pn;
            2'b01: z4 = z4_np;
            default: z4 = z4_nn;
        endcase
    end

    // Angle path one round ahead of x and y
    //
    // The step over two iterations is one of four constants, so the next angle is the better of two
    // adds picked by the sign after the first iteration, instead of two adds in a row.
    function automatic logic [19:0] step_pp(input logic [2:0] pair);
        step_pp = 20'd0;
        for (int p = 0; p < 8; p++) begin
            if (pair == 3'(p)) begin
                step_pp = -(atan(2 * p) + atan(2 * p + 1));
            end
        end
    endfunction

    function automatic logic [19:0] step_pn(input logic [2:0] pair);
        step_pn = 20'd0;
        for (int p = 0; p < 8; p++) begin
            if (pair == 3'(p)) begin
                step_pn = -(atan(2 * p) - atan(2 * p + 1));
            end
        end
    endfunction

    function automatic logic [19:0] step_np(input logic [2:0] pair);
        step_np = 20'd0;
        for (int p = 0; p < 8; p++) begin
            if (pair == 3'(p)) begin
                step_np = atan(2 * p) - atan(2 * p + 1);
            end
        end
    endfunction

    function automatic logic [19:0] step_nn(input logic [2:0] pair);
        step_nn = 20'd0;
        for (int p = 0; p < 8; p++) begin
            if (pair == 3'(p)) begin
                step_nn = atan(2 * p) + atan(2 * p + 1);
            end
        end
    endfunction

    logic [2:0]  next_pair;
    logic [19:0] z_mid;
    logic [19:0] z_next_pos;
    logic [19:0] z_next_neg;
    logic        d_next_even;
    logic        d_next_odd;
    logic [39:0] rotated;

    always_comb begin
        next_pair = round + 3'd1;
        d_next_even = !z_reg[19];
        z_mid = d_next_even ? z_reg - atan(int'({next_pair, 1'b0})) : z_reg + atan(int'({next_pair, 1'b0}));
        d_next_odd = !z_mid[19];
        z_next_pos = z_reg + (d_next_even ? step_pp(next_pair) : step_np(next_pair));
        z_next_neg = z_reg + (d_next_even ? step_pn(next_pair) : step_nn(next_pair));
        rotated = iterate_twice(x_reg, y_reg, {round, 1'b0}, dir_even, dir_odd);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round <= '0;
            x_reg <= '0;
            y_reg <= '0;
            z_reg <= '0;
            dir_even <= 1'b0;
            dir_odd <= 1'b0;
        end else if (start) begin
            round <= 3'd1;
            {x_reg, y_reg} <= first;
            z_reg <= z4;
            dir_even <= d2;
            dir_odd <= d3;
        end else if (round != 3'd0) begin
            round <= round + 3'd1;
            {x_reg, y_reg} <= rotated;
            z_reg <= d_next_odd ? z_next_pos : z_next_neg;
            dir_even <= d_next_even;
            dir_odd <= d_next_odd;
        end
    end

    // Gain, carry-save with the low carry resolved
    logic [2*GW-1:0] scaled_i;
    logic [2*GW-1:0] scaled_q;
    logic [15:0]     low_i;
    logic [15:0]     low_q;

    always_comb begin
        scaled_i = scale_rows(x_reg);
        scaled_q = scale_rows(y_reg);
        low_i = {1'b0, scaled_i[GW +: 15]} + {1'b0, scaled_i[0 +: 15]};
        low_q = {1'b0, scaled_q[GW +: 15]} + {1'b0, scaled_q[0 +: 15]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_first <= 1'b0;
            gain_second <= 1'b0;
            done <= 1'b0;
        end else begin
            gain_first <= (round == 3'd7);
            gain_second <= gain_first;
            done <= gain_second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_i_sum <= '0;
            gain_i_carry <= '0;
            gain_i_low <= 1'b0;
            gain_q_sum <= '0;
            gain_q_carry <= '0;
            gain_q_low <= 1'b0;
        end else if (gain_first) begin
            gain_i_sum <= scaled_i[2*GW-1:GW+15];
            gain_i_carry <= scaled_i[GW-1:15];
            gain_i_low <= low_i[15];
            gain_q_sum <= scaled_q[2*GW-1:GW+15];
            gain_q_carry <= scaled_q[GW-1:15];
            gain_q_low <= low_q[15];
        end
    end

    // Round and saturate
    function automatic logic [15:0] saturate(input logic [19:0] value);
        if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
            return value[15:0];
        end else if (value[19]) begin
            return 16'h8000;
        end else begin
            return 16'h7fff;
        end
    endfunction

    logic [19:0] result_i;
    logic [19:0] result_q;

    always_comb begin
        result_i = gain_i_sum + gain_i_carry + {19'd0, gain_i_low};
        result_q = gain_q_sum + gain_q_carry + {19'd0, gain_q_low};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
            out_q <= '0;
        end else if (gain_second) begin
            out_i <= saturate(result_i);
            out_q <= saturate(result_q);
        end
    end

endmodule
