// Flop window of the TAPS newest read samples of one leg, tap 0 oldest
module ltem_window #(
    parameter int TAPS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                clear,
    input  logic                shift,
    input  logic [1:0]          shift_count,
    input  logic                flush,
    input  logic                write,
    input  logic                write_top,
    input  logic [31:0]         write_data,
    input  logic                write_ok,
    output logic [32*TAPS-1:0]  sample_data,
    output logic                all_ok
);

    logic [TAPS-1:0][31:0] data;
    logic [TAPS-1:0] ok;

    // Current view, with the sample written in this cycle passed through
    logic [TAPS-1:0][31:0] view_data;
    logic [TAPS-1:0] view_ok;
    logic [TAPS-1:0] written;

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            written[t] = write && (write_top ? t == TAPS - 1 : t == TAPS - 2);
            view_data[t] = written[t] ? write_data : data[t];
            view_ok[t] = written[t] ? write_ok : ok[t];
        end
    end

    assign sample_data = view_data;
    assign all_ok = &view_ok;

    // Shift toward tap 0 by the step of the newest position
    logic [TAPS+2:0][31:0] extended_data;
    logic [TAPS+2:0] extended_ok;
    logic [TAPS-1:0][31:0] next_data;
    logic [TAPS-1:0] next_ok;
    logic [TAPS-1:0] load;

    assign extended_data = {96'd0, view_data};
    assign extended_ok = {3'b000, view_ok};

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            next_data[t] = view_data[t];
            next_ok[t] = view_ok[t];
            load[t] = written[t];
            if (shift) begin
                next_data[t] = extended_data[t + int'(shift_count)];
                next_ok[t] = extended_ok[t + int'(shift_count)] && !flush;
                load[t] = shift_count != 2'd0 || written[t];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= '0;
            ok <= '0;
        end else begin
            for (int t = 0; t < TAPS; t++) begin
                if (load[t]) begin
                    data[t] <= next_data[t];
                end
                if (clear) begin
                    ok[t] <= 1'b0;
                end else begin
                    ok[t] <= next_ok[t];
                end
            end
        end
    end

endmodule
