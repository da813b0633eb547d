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
    localparam logic [19:0] ATAN [16] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753,
        20'd10417,  20'd5213,  20'd2607,  20'd1304,
        20'd652,    20'd326,   20'd163,   20'd81,
        20'd41,     20'd20,    20'd10,    20'd5
    };

    logic [2:0]  round;
    logic [19:0] x_reg;
    logic [19:0] y_reg;
    logic [19:0] z_reg;
    logic        gain_first;
    logic        gain_second;

    logic [GW-16:0] gain_i_sum;
    logic [GW-16:0] gain_i_carry;
    logic           gain_i_low;
    logic [GW-16:0] gain_q_sum;
    logic [GW-16:0] gain_q_carry;
    logic           gain_q_low;

    // One iteration, d = +1 when z >= 0
    function automatic logic [59:0] iterate(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z, input logic [3:0] shift, input logic [19:0] step);
        logic [19:0] x_shifted;
        logic [19:0] y_shifted;
        x_shifted = $signed(x) >>> shift;
        y_shifted = $signed(y) >>> shift;
        if (!z[19]) begin
            return {x - y_shifted, y + x_shifted, z - step};
        end else begin
            return {x + y_shifted, y - x_shifted, z + step};
        end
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

    // Quarter turn and first two iterations
    logic [15:0] angle_shifted;
    logic [1:0]  quadrant;
    logic        z_positive;
    logic        negate_xi;
    logic        negate_xq;
    logic        negate_yi;
    logic        negate_yq;
    logic [19:0] wide_i;
    logic [19:0] wide_q;
    logic [19:0] first_x;
    logic [19:0] first_y;
    logic [19:0] first_z;
    logic [59:0] second;

    always_comb begin
        angle_shifted = angle + 16'h2000;
        quadrant = angle_shifted[15:14];
        z_positive = angle_shifted[13];
        case ({quadrant, z_positive})
            3'b000: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b0010;
            3'b001: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b0100;
            3'b010: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b0100;
            3'b011: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b1101;
            3'b100: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b1101;
            3'b101: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b1011;
            3'b110: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b1011;
            default: {negate_xi, negate_xq, negate_yi, negate_yq} = 4'b0010;
        endcase
        wide_i = {{4{in_i[15]}}, in_i};
        wide_q = {{4{in_q[15]}}, in_q};
        first_x = (wide_i ^ {20{negate_xi}}) + (wide_q ^ {20{negate_xq}}) + {18'd0, negate_xi & negate_xq, negate_xi ^ negate_xq};
        first_y = (wide_i ^ {20{negate_yi}}) + (wide_q ^ {20{negate_yq}}) + {18'd0, negate_yi & negate_yq, negate_yi ^ negate_yq};
        // After the 1/8-turn step the residual angle is the low fraction of the turn, sign extended
        first_z = {{2{angle_shifted[13]}}, angle_shifted[13:0], 4'd0};
        second = iterate(first_x, first_y, first_z, 4'd1, ATAN[1]);
    end

    // Two iterations per cycle
    logic [3:0]  shift_even;
    logic [59:0] even;
    logic [59:0] odd;

    always_comb begin
        shift_even = {round, 1'b0};
        even = iterate(x_reg, y_reg, z_reg, shift_even, ATAN[shift_even]);
        odd = iterate(even[59:40], even[39:20], even[19:0], shift_even + 4'd1, ATAN[shift_even + 4'd1]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round <= '0;
            x_reg <= '0;
            y_reg <= '0;
            z_reg <= '0;
        end else if (start) begin
            round <= 3'd1;
            {x_reg, y_reg, z_reg} <= second;
        end else if (round != 3'd0) begin
            round <= round + 3'd1;
            {x_reg, y_reg, z_reg} <= odd;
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
