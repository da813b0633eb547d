// Scintillation noise source of one leg
//
// Each period a xorshift32 generator takes four steps, the top twelve bits of the four states are
// summed into a near-Gaussian value, a first-order filter shapes it, and the gain scales it to a
// phase in 2^-16 turn. We compute the value of each period during the period before it, one stage
// per slot. While the stream is stopped every stage runs each cycle from the seed, so the first
// value is ready eight cycles after the settings are.
module ltem_noise (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        period_start,
    input  logic [31:0] seed,
    input  logic [15:0] gain,
    input  logic [3:0]  shape,
    output logic [15:0] noise
);

    localparam int PW = 38;

    logic [2:0]  slot;
    logic [31:0] state;
    logic [23:0] level;

    logic [31:0] state_next;
    logic [11:0] uniform0;
    logic [11:0] uniform1;
    logic [11:0] uniform2;
    logic [14:0] gauss;
    logic [24:0] level_diff;
    logic [23:0] level_next;
    logic [PW-1:0] high_sum;
    logic [PW-1:0] high_carry;
    logic [PW-1:0] product_sum;
    logic [PW-1:0] product_carry;
    logic          product_low_carry;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] v;
        v = value ^ (value << 13);
        v = v ^ (v >> 17);
        v = v ^ (v << 5);
        return v;
    endfunction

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

    logic [7:0] stage;

    always_comb begin
        for (int k = 1; k < 8; k++) begin
            stage[k] = clear || (slot == 3'(k));
        end
        stage[0] = clear || period_start;
    end

    // Generator and filter state of the current period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 32'd1;
            level <= '0;
        end else if (clear) begin
            state <= (seed == '0) ? 32'd1 : seed;
            level <= '0;
        end else if (period_start) begin
            state <= state_next;
            level <= level_next;
        end
    end

    // Four generator steps
    logic [31:0] step1;
    logic [31:0] step2;
    logic [31:0] step3;
    logic [31:0] step4;

    always_comb begin
        step1 = xorshift(state);
        step2 = xorshift(step1);
        step3 = xorshift(step2);
        step4 = xorshift(step3);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_next <= '0;
            uniform0 <= '0;
            uniform1 <= '0;
            uniform2 <= '0;
        end else if (stage[1]) begin
            state_next <= step4;
            uniform0 <= step1[31:20];
            uniform1 <= step2[31:20];
            uniform2 <= step3[31:20];
        end
    end

    // Sum of four uniforms less their mean
    logic [14:0] gauss_sum;

    always_comb begin
        gauss_sum = {3'd0, uniform0} + {3'd0, uniform1} + {3'd0, uniform2} + {3'd0, state_next[31:20]} - 15'd8190;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gauss <= '0;
        end else if (stage[2]) begin
            gauss <= gauss_sum;
        end
    end

    // First-order shaping
    logic [24:0] shaped_step;
    logic [23:0] level_sum;

    always_comb begin
        shaped_step = $signed(level_diff) >>> shape;
        level_sum = level + shaped_step[23:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_diff <= '0;
            level_next <= '0;
        end else begin
            if (stage[3]) begin
                level_diff <= {{2{gauss[14]}}, gauss, 8'd0} - {level[23], level};
            end
            if (stage[4]) begin
                level_next <= level_sum;
            end
        end
    end

    // Gain product, upper byte of the gain first
    logic [PW-1:0]    level_wide;
    logic [10*PW-1:0] high_rows;
    logic [10*PW-1:0] low_rows;
    logic [22:0]      product_low_sum;
    logic [16:0]      product_high_sum;

    always_comb begin
        level_wide = {{(PW-24){level_next[23]}}, level_next};
        for (int i = 0; i < 8; i++) begin
            high_rows[i*PW +: PW] = gain[8+i] ? (level_wide << i) : '0;
            low_rows[i*PW +: PW] = gain[i] ? (level_wide << i) : '0;
        end
        high_rows[8*PW +: PW] = '0;
        high_rows[9*PW +: PW] = '0;
        low_rows[8*PW +: PW] = high_sum << 8;
        low_rows[9*PW +: PW] = high_carry << 8;
        product_low_sum = {1'b0, product_sum[21:0]} + {1'b0, product_carry[21:0]};
        product_high_sum = {1'b0, product_sum[37:22]} + {1'b0, product_carry[37:22]} + {16'd0, product_low_carry};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_sum <= '0;
            high_carry <= '0;
            product_sum <= '0;
            product_carry <= '0;
            product_low_carry <= 1'b0;
        end else begin
            if (stage[5]) begin
                {high_sum, high_carry} <= reduce10(high_rows);
            end
            if (stage[6]) begin
                {product_sum, product_carry} <= reduce10(low_rows);
            end
            if (stage[7]) begin
                product_low_carry <= product_low_sum[22];
            end
        end
    end

    // Output of the period that starts now
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise <= '0;
        end else if (stage[0]) begin
            noise <= product_high_sum[15:0];
        end
    end

endmodule
