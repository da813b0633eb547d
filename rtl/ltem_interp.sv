// Polyphase fractional-delay interpolator of one leg.
//
// Each cycle of the eight-cycle schedule LANES taps of I and Q are multiplied, with the
// sample taken from the window and the coefficient from the macro output registers, so one
// period covers all TAPS taps and the newest sample falls in the last slot. Products are
// registered and summed in carry-save form, exactly, from the rounding constant on. The
// last stage adds the two rows and saturates to 16 bits, or gives zero when a window
// sample was missing.
module ltem_interp #(
    parameter int TAPS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [2:0]            slot,
    input  logic [32*TAPS-1:0]    window_data,
    input  logic [32*TAPS/4-1:0]  coef_data,
    input  logic                  window_ok,
    output logic [15:0]           out_i,
    output logic [15:0]           out_q
);

    localparam int LANES = (TAPS + 7) / 8;
    localparam int PAD = 8 * LANES - TAPS;
    localparam int PAD_MACROS = PAD / 4;
    localparam int FULL_LANES = (LANES >= 2) ? 2 : 0;
    localparam int HALF_BASE = (LANES >= 2) ? 4 : 0;
    localparam int ACC_WIDTH = 37;

    // Operands of multiply step k load in slot k + 5, the product is registered in slot
    // k + 6 and accumulated in slot k + 7. Slot 7 both starts the next sum and takes the result.
    // Step and slot 7 are decoded a cycle ahead, which holds because slot counts up every cycle
    // while the stream runs.
    logic [2:0] step;
    logic first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
            first <= 1'b0;
        end else begin
            step <= slot - 3'd4;
            first <= slot == 3'd6;
        end
    end

    logic [LANES-1:0][15:0] coef_operand;
    logic [LANES-1:0][31:0] sample_operand;
    // Each 16x16 product is formed as two 16x8 products on the high and low sample byte,
    // so that a multiplier fits the cycle at the slow corner. The accumulator adds them exactly.
    logic [LANES-1:0][23:0] high_i;
    logic [LANES-1:0][23:0] low_i;
    logic [LANES-1:0][23:0] high_q;
    logic [LANES-1:0][23:0] low_q;

    for (genvar l = 0; l < LANES; l++) begin : g_lane

        // Lanes 0 and 1 take one word per step, low and high half. An odd last lane takes
        // one tap per step and holds the high half of its word for the following step.
        localparam bit HALF = l >= FULL_LANES;

        logic [7:0][31:0] sample_choice;
        logic [7:0][15:0] coef_choice;
        logic [7:0][15:0] spare_choice;

        for (genvar k = 0; k < 8; k++) begin : g_step
            localparam int PADDED_TAP = HALF ? 4 * HALF_BASE + k : 2 * k + l;
            localparam int TAP = PADDED_TAP - PAD;
            localparam int MACRO = (HALF ? HALF_BASE + k / 4 : k / 2) - PAD_MACROS;
            localparam int UPPER = HALF ? 0 : 16 * l;

            if (TAP >= 0) begin : g_used
                assign sample_choice[k] = window_data[32*TAP +: 32];
                assign coef_choice[k] = coef_data[32*MACRO + UPPER +: 16];
                assign spare_choice[k] = coef_data[32*MACRO + 16 +: 16];
            end else begin : g_empty
                assign sample_choice[k] = '0;
                assign coef_choice[k] = '0;
                assign spare_choice[k] = '0;
            end
        end

        logic [15:0] spare;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                spare <= '0;
                coef_operand[l] <= '0;
                sample_operand[l] <= '0;
                high_i[l] <= '0;
                low_i[l] <= '0;
                high_q[l] <= '0;
                low_q[l] <= '0;
            end else begin
                if (HALF && step[0]) begin
                    coef_operand[l] <= spare;
                end else begin
                    coef_operand[l] <= coef_choice[step];
                end
                if (HALF && !step[0]) begin
                    spare <= spare_choice[step];
                end
                sample_operand[l] <= sample_choice[step];
                high_i[l] <= 24'($signed(coef_operand[l]) * $signed(sample_operand[l][31:24]));
                low_i[l] <= 24'($signed(coef_operand[l]) * $signed({1'b0, sample_operand[l][23:16]}));
                high_q[l] <= 24'($signed(coef_operand[l]) * $signed(sample_operand[l][15:8]));
                low_q[l] <= 24'($signed(coef_operand[l]) * $signed({1'b0, sample_operand[l][7:0]}));
            end
        end
    end

    // Carry-save accumulation. The rounding constant enters with the first step, and the
    // sum and carry rows are added only in the result stage.
    localparam int ROWS = 2 * LANES + 2;
    localparam int LEVELS = 4;
    localparam logic [ACC_WIDTH-1:0] ROUND = ACC_WIDTH'(1 << 14);

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int v = 0; v < level; v++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    logic [ACC_WIDTH-1:0] sum_i;
    logic [ACC_WIDTH-1:0] carry_i;
    logic [ACC_WIDTH-1:0] sum_q;
    logic [ACC_WIDTH-1:0] carry_q;
    logic [LEVELS:0][ROWS-1:0][ACC_WIDTH-1:0] tree_i;
    logic [LEVELS:0][ROWS-1:0][ACC_WIDTH-1:0] tree_q;

    assign tree_i[0][0] = first ? ROUND : sum_i;
    assign tree_i[0][1] = first ? '0 : carry_i;
    assign tree_q[0][0] = first ? ROUND : sum_q;
    assign tree_q[0][1] = first ? '0 : carry_q;

    for (genvar l = 0; l < LANES; l++) begin : g_product_rows
        assign tree_i[0][2 + 2*l] = ACC_WIDTH'($signed(high_i[l])) << 8;
        assign tree_i[0][3 + 2*l] = ACC_WIDTH'($signed(low_i[l]));
        assign tree_q[0][2 + 2*l] = ACC_WIDTH'($signed(high_q[l])) << 8;
        assign tree_q[0][3 + 2*l] = ACC_WIDTH'($signed(low_q[l]));
    end

    for (genvar v = 0; v < LEVELS; v++) begin : g_level
        localparam int COUNT = rows_at(v);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [ACC_WIDTH-1:0] a_i;
            logic [ACC_WIDTH-1:0] b_i;
            logic [ACC_WIDTH-1:0] c_i;
            logic [ACC_WIDTH-1:0] a_q;
            logic [ACC_WIDTH-1:0] b_q;
            logic [ACC_WIDTH-1:0] c_q;

            assign a_i = tree_i[v][3*g];
            assign b_i = tree_i[v][3*g + 1];
            assign c_i = tree_i[v][3*g + 2];
            assign a_q = tree_q[v][3*g];
            assign b_q = tree_q[v][3*g + 1];
            assign c_q = tree_q[v][3*g + 2];
            assign tree_i[v+1][2*g] = a_i ^ b_i ^ c_i;
            assign tree_i[v+1][2*g + 1] = ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1;
            assign tree_q[v+1][2*g] = a_q ^ b_q ^ c_q;
            assign tree_q[v+1][2*g + 1] = ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1;
        end

        for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
            if (r < COUNT - GROUPS) begin : g_row
                assign tree_i[v+1][r] = tree_i[v][r + GROUPS];
                assign tree_q[v+1][r] = tree_q[v][r + GROUPS];
            end else begin : g_unused
                assign tree_i[v+1][r] = '0;
                assign tree_q[v+1][r] = '0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            carry_i <= '0;
            sum_q <= '0;
            carry_q <= '0;
        end else begin
            sum_i <= tree_i[LEVELS][0];
            carry_i <= tree_i[LEVELS][1];
            sum_q <= tree_q[LEVELS][0];
            carry_q <= tree_q[LEVELS][1];
        end
    end

    // Saturation to 16 bits
    function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-1:0] value);
        logic [ACC_WIDTH-31:0] upper;
        upper = value[ACC_WIDTH-1:30];
        if (upper == '0 || upper == '1) begin
            saturate = value[30:15];
        end else if (value[ACC_WIDTH-1]) begin
            saturate = 16'h8000;
        end else begin
            saturate = 16'h7fff;
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
            out_q <= '0;
        end else if (first) begin
            out_i <= window_ok ? saturate(sum_i + carry_i) : 16'd0;
            out_q <= window_ok ? saturate(sum_q + carry_q) : 16'd0;
        end
    end

endmodule
