// Write staging control for one leg, around a 256x32 macro written on clk_dsp and read on clk_mem.
// Converter sample k goes to slot k mod 256 when k is less than 256 ahead of the clk_mem read position R, else it
// is dropped and counted. The exposed position W follows k by at most one step per cycle and stays within 511 of R,
// so after an overflow clk_mem sends the stale slot words for the lost positions and later samples keep their place.
// The clk_mem side reads exposed words in position order, sixteen at a time, for the AXI master.
module ltem_write_stage (
    // clk_dsp side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        running,
    input  logic [31:0] in_iq,
    input  logic        in_valid,
    output logic        overflow_toggle,
    output logic        ram_write_enable,
    output logic [7:0]  ram_write_addr,
    output logic [31:0] ram_write_data,

    // clk_mem side
    input  logic        mem_clk,
    input  logic        mem_rst_n,
    input  logic        mem_clear,
    output logic        ram_read_enable,
    output logic [7:0]  ram_read_addr,
    input  logic [31:0] ram_read_data,
    output logic        burst_ready,
    input  logic        burst_start,
    output logic        word_valid,
    output logic [31:0] word_data
);

    localparam int PW = 10;

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
        logic [PW-1:0] result;
        for (int i = 0; i < PW; i++) begin
            result[i] = ^(value >> i);
        end
        return result;
    endfunction

    logic          sample_valid;
    logic [31:0]   sample_iq;
    logic [9:0]    backlog_low;
    logic [29:0]   backlog_high;
    logic          carry_up;
    logic          carry_down;
    logic          backlog_nonzero;
    logic          backlog_small;
    logic [PW-1:0] input_low;
    logic [PW-1:0] exposed;
    logic [PW-1:0] exposed_gray;
    logic [PW-1:0] read_gray_sync;
    logic [PW-1:0] read_seen;
    logic [PW-1:0] input_lead;
    logic [PW-1:0] exposed_lead;
    logic          accept;
    logic          expose_step;
    logic [PW-1:0] read_pos;
    logic [PW-1:0] read_gray;
    logic [PW-1:0] exposed_gray_sync;
    logic [PW-1:0] exposed_seen;
    logic [PW-1:0] available;
    logic [3:0]    burst_count;
    logic          burst_busy;
    logic [1:0]    read_pipe;

    // clk_dsp side

    ltem_sync #(.WIDTH(PW)) u_read_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(read_gray),
        .q(read_gray_sync)
    );

    // Input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_iq <= '0;
        end else begin
            sample_valid <= running & in_valid;
            if (in_valid) begin
                sample_iq <= in_iq;
            end
        end
    end

    // The backlog k - W is a 40-bit count kept as ten low bits and a high part that takes the carry one
    // cycle later, so no 40-bit carry chain sits behind the step decision
    assign backlog_nonzero = (backlog_low != '0) || (backlog_high != '0) || carry_up;
    assign backlog_small = (backlog_high == '0) && !carry_up && (backlog_low < 10'd256);

    // The sample's distance k - R is exact in ten bits only while the backlog is under 256
    assign input_lead = input_low - read_seen;
    assign exposed_lead = exposed - read_seen;
    assign accept = backlog_small && (input_lead < PW'(256));
    assign expose_step = backlog_nonzero && (exposed_lead < PW'(511));

    // Slot write, backlog and exposed position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen <= '0;
            backlog_low <= '0;
            backlog_high <= '0;
            carry_up <= 1'b0;
            carry_down <= 1'b0;
            input_low <= '0;
            exposed <= '0;
            exposed_gray <= '0;
            ram_write_enable <= 1'b0;
            ram_write_addr <= '0;
            ram_write_data <= '0;
            overflow_toggle <= 1'b0;
        end else begin
            read_seen <= from_gray(read_gray_sync);
            exposed_gray <= to_gray(exposed);
            ram_write_enable <= running & sample_valid & accept;
            if (sample_valid) begin
                ram_write_addr <= input_low[7:0];
                ram_write_data <= sample_iq;
            end

            if (!running) begin
                backlog_low <= '0;
                backlog_high <= '0;
                carry_up <= 1'b0;
                carry_down <= 1'b0;
                input_low <= '0;
                exposed <= '0;
            end else begin
                if (sample_valid) begin
                    input_low <= input_low + 1'b1;
                end
                carry_up <= sample_valid && !expose_step && (backlog_low == 10'd1023);
                carry_down <= !sample_valid && expose_step && (backlog_low == 10'd0);
                if (sample_valid && !expose_step) begin
                    backlog_low <= backlog_low + 1'b1;
                end else if (!sample_valid && expose_step) begin
                    backlog_low <= backlog_low - 1'b1;
                end
                if (carry_up) begin
                    backlog_high <= backlog_high + 1'b1;
                end else if (carry_down) begin
                    backlog_high <= backlog_high - 1'b1;
                end
                if (expose_step) begin
                    exposed <= exposed + 1'b1;
                end
            end

            if (running && sample_valid && !accept) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // clk_mem side

    ltem_sync #(.WIDTH(PW)) u_exposed_sync (
        .clk(mem_clk),
        .rst_n(mem_rst_n),
        .d(exposed_gray),
        .q(exposed_gray_sync)
    );

    assign available = exposed_seen - read_pos;

    // Burst read sequencer
    always_ff @(posedge mem_clk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            exposed_seen <= '0;
            read_pos <= '0;
            read_gray <= '0;
            burst_count <= '0;
            burst_busy <= 1'b0;
            burst_ready <= 1'b0;
            ram_read_enable <= 1'b0;
            ram_read_addr <= '0;
            read_pipe <= '0;
        end else begin
            exposed_seen <= from_gray(exposed_gray_sync);
            read_gray <= to_gray(read_pos);
            read_pipe <= {read_pipe[0], ram_read_enable};

            if (mem_clear) begin
                read_pos <= '0;
                burst_count <= '0;
                burst_busy <= 1'b0;
                burst_ready <= 1'b0;
                ram_read_enable <= 1'b0;
            end else begin
                burst_ready <= !burst_busy && !burst_start && (available >= PW'(16));
                ram_read_enable <= burst_busy;
                if (burst_busy) begin
                    ram_read_addr <= read_pos[7:0];
                    read_pos <= read_pos + 1'b1;
                    burst_count <= burst_count + 1'b1;
                    if (burst_count == 4'd15) begin
                        burst_busy <= 1'b0;
                    end
                end else if (burst_start) begin
                    burst_busy <= 1'b1;
                end
            end
        end
    end

    // Word data is valid two cycles after the registered read
    assign word_valid = read_pipe[1];
    assign word_data = ram_read_data;

endmodule
