// Pulse widths and counts of one clock controller output, by test window
`timescale 1ns / 1ps

module ltem_pulse_monitor #(
    parameter real PERIOD = 12.5,
    parameter real TEST_PERIOD = 50.0
) (
    input clock,
    input armed,
    input [31:0] window
);

  localparam MAX_WINDOWS = 4096;

  // A full pulse keeps each phase within 45% to 55% of its source period
  localparam real FAST_LOW = 0.45 * PERIOD;
  localparam real FAST_HIGH = 0.55 * PERIOD;
  localparam real TEST_LOW = 0.45 * TEST_PERIOD;
  localparam real TEST_HIGH = 0.55 * TEST_PERIOD;

  integer fast_count [0:MAX_WINDOWS-1];
  integer test_count [0:MAX_WINDOWS-1];
  integer runts = 0;
  integer short_lows = 0;
  integer bad_spacing = 0;
  integer unknown = 0;
  integer overflow = 0;
  real min_fast_high = 1.0e9;
  real max_fast_high = 0.0;
  real min_low = 1.0e9;
  real min_spacing = 1.0e9;
  real max_spacing = 0.0;

  reg previous = 1'bx;
  real rise_time = -1.0;
  real fall_time = -1.0;
  real last_fast_rise = -1.0;
  real high_time;
  real low_time;
  real spacing;
  integer rise_window = 0;
  integer last_fast_window = -1;
  integer index;

  initial
    for (index = 0; index < MAX_WINDOWS; index = index + 1) begin
      fast_count[index] = 0;
      test_count[index] = 0;
    end

  always @(clock) begin
    if (armed) begin
      if (clock !== 1'b0 && clock !== 1'b1) begin
        if (unknown == 0)
          $display("PULSE %m: unknown clock at %0.3f ns", $realtime);
        unknown = unknown + 1;
      end else if (clock === 1'b1 && previous === 1'b0) begin
        if (fall_time >= 0.0) begin
          low_time = $realtime - fall_time;
          if (low_time < min_low)
            min_low = low_time;
          if (low_time < FAST_LOW) begin
            $display("PULSE %m: low phase of %0.3f ns ending at %0.3f ns", low_time, $realtime);
            short_lows = short_lows + 1;
          end
        end
        rise_time = $realtime;
        rise_window = window;
      end else if (clock === 1'b0 && previous === 1'b1 && rise_time >= 0.0) begin
        high_time = $realtime - rise_time;
        if (rise_window >= MAX_WINDOWS)
          overflow = overflow + 1;
        else if (high_time >= FAST_LOW && high_time <= FAST_HIGH) begin
          fast_count[rise_window] = fast_count[rise_window] + 1;
          if (high_time < min_fast_high)
            min_fast_high = high_time;
          if (high_time > max_fast_high)
            max_fast_high = high_time;
          if (last_fast_window == rise_window) begin
            spacing = rise_time - last_fast_rise;
            if (spacing < min_spacing)
              min_spacing = spacing;
            if (spacing > max_spacing)
              max_spacing = spacing;
            if (spacing < 0.95 * PERIOD || spacing > 1.05 * PERIOD) begin
              $display("PULSE %m: pulses %0.3f ns apart at %0.3f ns", spacing, rise_time);
              bad_spacing = bad_spacing + 1;
            end
          end
          last_fast_rise = rise_time;
          last_fast_window = rise_window;
        end else if (high_time >= TEST_LOW && high_time <= TEST_HIGH)
          test_count[rise_window] = test_count[rise_window] + 1;
        else begin
          $display("PULSE %m: runt of %0.3f ns at %0.3f ns", high_time, rise_time);
          runts = runts + 1;
        end
        fall_time = $realtime;
      end
    end
    previous = clock;
  end

endmodule
