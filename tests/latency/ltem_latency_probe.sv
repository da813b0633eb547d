// Cycles from the last-tap staging read of each output period to the output pulse of that period
module ltem_latency_probe #(
    parameter int TAPS = 8,
    parameter string LEG = "uplink"
) (
    input logic        clk,
    input logic        running,
    input logic        active,
    input logic [39:0] period,
    input logic [35:0] int_delay,
    input logic        read_enable,
    input logic [7:0]  read_addr,
    input logic [39:0] read_pos,
    input logic        out_valid
);

    localparam longint CENTER = TAPS / 2 - 1;

    longint cycle = 0;
    longint pulses = 0;
    bit period_seen = 0;
    bit newest_seen = 0;
    logic [39:0] last_period;
    longint last_newest;

    // Newest position of each period that must read one, and the cycle of that read
    longint newest_position[longint];
    longint read_cycle[longint];
    longint waiting[$];

    int latency_count[longint];
    int measured = 0;
    int unread = 0;
    int held = 0;

    always @(posedge clk) begin
        longint newest;
        longint owner;
        cycle++;

        if (running !== 1'b1) begin
            period_seen = 0;
            newest_seen = 0;
            pulses = 0;
            newest_position.delete();
            read_cycle.delete();
            waiting.delete();
        end else begin

            // New period: C = n + TAPS/2 - 1 - I, read only when it moved and is not negative
            if (!period_seen || period != last_period) begin
                period_seen = 1;
                last_period = period;
                if (active === 1'b1) begin
                    newest = longint'(period) + CENTER - longint'(int_delay);
                    if (newest_seen && newest == last_newest) begin
                        held++;
                    end else if (newest >= 0) begin
                        newest_position[longint'(period)] = newest;
                        waiting.push_back(longint'(period));
                    end
                    newest_seen = 1;
                    last_newest = newest;
                end else begin
                    newest_seen = 0;
                end
            end

            // Staging read on port 1, taken by the oldest period waiting for that position
            if (read_enable === 1'b1) begin
                foreach (waiting[i]) begin
                    owner = waiting[i];
                    if (newest_position[owner] == longint'(read_pos) && read_addr == read_pos[7:0]) begin
                        read_cycle[owner] = cycle;
                        waiting.delete(i);
                        break;
                    end
                end
            end

            // Output pulse k carries period k
            if (out_valid === 1'b1) begin
                if (newest_position.exists(pulses)) begin
                    if (read_cycle.exists(pulses)) begin
                        latency_count[cycle - read_cycle[pulses]]++;
                        measured++;
                        read_cycle.delete(pulses);
                    end else begin
                        unread++;
                        foreach (waiting[i]) begin
                            if (waiting[i] == pulses) begin
                                waiting.delete(i);
                                break;
                            end
                        end
                    end
                    newest_position.delete(pulses);
                end
                pulses++;
            end
        end
    end

    final begin
        $display("LATENCY %s measured %0d unread %0d held %0d", LEG, measured, unread, held);
        foreach (latency_count[cycles]) begin
            $display("LATENCY %s cycles %0d periods %0d", LEG, cycles, latency_count[cycles]);
        end
    end

endmodule

bind ltem ltem_latency_probe #(
    .TAPS(TAPS),
    .LEG("uplink")
) u_up_latency (
    .clk(dsp_clk),
    .running(running),
    .active(u_up.active),
    .period(u_up.period),
    .int_delay(u_up.int_delay),
    .read_enable(up_rram_read_enable),
    .read_addr(up_rram_read_addr),
    .read_pos(up_rd_pos),
    .out_valid(cnv_up_out_valid)
);

bind ltem ltem_latency_probe #(
    .TAPS(TAPS),
    .LEG("downlink")
) u_dn_latency (
    .clk(dsp_clk),
    .running(running),
    .active(u_dn.active),
    .period(u_dn.period),
    .int_delay(u_dn.int_delay),
    .read_enable(dn_rram_read_enable),
    .read_addr(dn_rram_read_addr),
    .read_pos(dn_rd_pos),
    .out_valid(cnv_dn_out_valid)
);
