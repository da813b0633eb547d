// On-chip clock controller of one fast domain, whose tree clock is the OR of two gated clocks: fast_clk, open in
// functional mode and for the capture window, and test_clk, open while scan_en is high in scan mode.
// Each integrated gate latches its enable while its clock is low, so a select change never shortens a pulse.
// In capture a rising edge of scan_trigger, synchronized into the raw fast_clk, opens the fast gate for exactly
// two cycles (launch and capture).
module ltem_clock_controller (
    input  logic fast_clk,
    input  logic test_clk,
    input  logic rst_n,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic scan_trigger,
    output logic clk_out
);

    logic reset_n;
    logic trigger_sync;
    logic trigger_last;
    logic trigger_rise;
    logic pulse_window;
    logic pulse_last;
    logic fast_enable;
    logic shift_select;
    logic fast_gated;
    logic test_gated;

    // Trigger logic on the raw pin clock
    // These flops stay out of the scan chains, so their reset release is synchronized in every mode.
    ltem_reset_sync u_reset_sync (
        .clk(fast_clk),
        .rst_n_in(rst_n),
        .scan_mode(1'b0),
        .rst_n_out(reset_n)
    );

    ltem_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_trigger_sync (
        .clk(fast_clk),
        .rst_n(reset_n),
        .d(scan_trigger),
        .q(trigger_sync)
    );

    assign trigger_rise = trigger_sync & ~trigger_last;

    // Two-cycle pulse window
    always_ff @(posedge fast_clk or negedge reset_n) begin
        if (!reset_n) begin
            trigger_last <= 1'b0;
            pulse_window <= 1'b0;
            pulse_last <= 1'b0;
        end else begin
            trigger_last <= trigger_sync;
            pulse_window <= trigger_rise | (pulse_window & ~pulse_last);
            pulse_last <= pulse_window & ~pulse_last;
        end
    end

    // Clock select
    assign fast_enable = ~scan_mode | pulse_window;
    assign shift_select = scan_mode & scan_en;

    // Both test enables are tied low, unlike those of every other gate. In shift a high scan_en must keep the
    // fast gate closed, or the two clocks would meet at the OR.
    ltem_clock_gate u_fast_gate (
        .clk(fast_clk),
        .enable(fast_enable),
        .test_enable(1'b0),
        .gclk(fast_gated)
    );

    ltem_clock_gate u_test_gate (
        .clk(test_clk),
        .enable(shift_select),
        .test_enable(1'b0),
        .gclk(test_gated)
    );

    ltem_clock_or u_clock_or (
        .clk_a(fast_gated),
        .clk_b(test_gated),
        .clk_out(clk_out)
    );

endmodule
