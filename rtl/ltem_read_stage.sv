// Read staging control for one leg, around a 256x32 macro written on clk_mem and read on clk_dsp.
// clk_mem writes position A at slot A mod 256 in order, only while A is less than 256 ahead of U, the oldest
// position that clk_dsp still needs. When U passes A, A steps up to U without writing and late read data for the
// skipped positions is dropped. The fetch position F runs ahead of A in bursts of sixteen positions, limited by U and
// by the last burst whose write has been acknowledged. clk_dsp reads position q with ok set when U <= q < A.
module ltem_read_stage (
    // clk_dsp side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        running,
    input  logic        rd_req,
    input  logic [39:0] rd_pos,
    input  logic [39:0] keep_pos,
    output logic [31:0] rd_data,
    output logic        rd_ok,
    output logic        ram_read_enable,
    output logic [7:0]  ram_read_addr,
    input  logic [31:0] ram_read_data,

    // clk_mem side
    input  logic        mem_clk,
    input  logic        mem_rst_n,
    input  logic        mem_clear,
    input  logic        word_valid,
    input  logic [39:0] word_pos,
    input  logic [31:0] word_data,
    input  logic [35:0] acked_burst,
    output logic        fetch_valid,
    output logic [35:0] fetch_burst,
    input  logic        fetch_take,
    output logic        ram_write_enable,
    output logic [7:0]  ram_write_addr,
    output logic [31:0] ram_write_data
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

    logic [PW-1:0] fill_gray;
    logic [PW-1:0] fill_gray_sync;
    logic [PW-1:0] fill_seen;
    logic [39:0]   fill_dsp;
    logic [PW-1:0] fill_delta;
    logic [39:0]   keep_q;
    logic [39:0]   keep_dsp;
    logic [PW-1:0] keep_gray;
    logic [PW-1:0] keep_gray_sync;
    logic [PW-1:0] keep_seen;
    logic [PW-1:0] keep_lead;
    logic          keep_step;
    logic          keep_phase;
    logic          request_q;
    logic [39:0]   request_pos;
    logic          request_ok;
    logic [39:0]   fill_pos;
    logic [35:0]   fetch_next;
    logic [PW-1:0] fill_lead;
    logic [PW-1:0] fetch_lead;
    logic [PW-1:0] fill_ahead;
    logic          fill_behind;
    logic          fill_room;
    logic          word_match;
    logic          fill_step;
    logic          fetch_jump;
    logic          fetch_room;

    // clk_dsp side

    ltem_sync #(.WIDTH(PW)) u_fill_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(fill_gray),
        .q(fill_gray_sync)
    );

    // The macro read port follows the request directly
    assign ram_read_enable = rd_req;
    assign ram_read_addr = rd_pos[7:0];

    // Full fill position rebuilt from the synchronized low bits
    assign fill_delta = fill_seen - fill_dsp[PW-1:0];

    // U stays within 256 of the rebuilt A, so every pointer difference fits in ten bits
    assign keep_lead = keep_dsp[PW-1:0] - fill_dsp[PW-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_seen <= '0;
            fill_dsp <= '0;
            keep_q <= '0;
            keep_dsp <= '0;
            keep_gray <= '0;
            keep_phase <= 1'b0;
            keep_step <= 1'b0;
            request_q <= 1'b0;
            request_pos <= '0;
            request_ok <= 1'b0;
        end else begin
            fill_seen <= from_gray(fill_gray_sync);
            keep_gray <= to_gray(keep_dsp[PW-1:0]);
            keep_q <= keep_pos;
            request_q <= rd_req;
            if (rd_req) begin
                request_pos <= rd_pos;
            end

            // U steps on every other cycle at most, so its 40-bit compare has a whole cycle and is never stale
            if (!running) begin
                fill_dsp <= '0;
                keep_dsp <= '0;
                keep_phase <= 1'b0;
                keep_step <= 1'b0;
                request_ok <= 1'b0;
            end else begin
                fill_dsp <= fill_dsp + {30'd0, fill_delta};
                keep_phase <= !keep_phase;
                keep_step <= !keep_phase && (keep_dsp < keep_q) && ($signed(keep_lead) < $signed(PW'(256)));
                if (keep_step) begin
                    keep_dsp <= keep_dsp + 1'b1;
                end
                request_ok <= request_q && (request_pos >= keep_dsp) && (request_pos < fill_dsp);
            end
        end
    end

    assign rd_ok = request_ok;
    assign rd_data = request_ok ? ram_read_data : '0;

    // clk_mem side

    ltem_sync #(.WIDTH(PW)) u_keep_sync (
        .clk(mem_clk),
        .rst_n(mem_rst_n),
        .d(keep_gray),
        .q(keep_gray_sync)
    );

    // Position checks against U in ten bits
    assign fill_lead = fill_pos[PW-1:0] - keep_seen;
    assign fill_behind = fill_lead[PW-1];
    assign fill_room = $signed(fill_lead) < $signed(PW'(256));
    assign fetch_lead = {fetch_burst[5:0], 4'b0000} - keep_seen;
    assign fetch_room = $signed(fetch_lead) <= $signed(PW'(240));
    assign fill_ahead = fill_pos[13:4] - fetch_burst[9:0];
    assign fetch_jump = !fill_ahead[PW-1] && (fill_ahead != '0);

    // Words arrive in position order, so a word is either at A or already skipped
    assign word_match = word_valid && (word_pos == fill_pos);
    assign fill_step = word_match ? (fill_behind || fill_room) : fill_behind;

    assign fetch_next = fetch_burst + 1'b1;

    always_ff @(posedge mem_clk or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            keep_seen <= '0;
            fill_pos <= '0;
            fill_gray <= '0;
            fetch_burst <= '0;
            fetch_valid <= 1'b0;
            ram_write_enable <= 1'b0;
            ram_write_addr <= '0;
            ram_write_data <= '0;
        end else begin
            keep_seen <= from_gray(keep_gray_sync);
            fill_gray <= to_gray(fill_pos[PW-1:0]);
            if (word_match) begin
                ram_write_addr <= fill_pos[7:0];
                ram_write_data <= word_data;
            end

            if (mem_clear) begin
                fill_pos <= '0;
                fetch_burst <= '0;
                fetch_valid <= 1'b0;
                ram_write_enable <= 1'b0;
            end else begin
                ram_write_enable <= word_match && !fill_behind && fill_room;
                if (fill_step) begin
                    fill_pos <= fill_pos + 1'b1;
                end

                // Fetch position, valid only in the cycle after it settled
                if (fetch_take) begin
                    fetch_burst <= fetch_next;
                end else if (fetch_jump) begin
                    fetch_burst <= fill_pos[39:4];
                end
                fetch_valid <= !fetch_take && !fetch_jump && fetch_room && (fetch_burst < acked_burst);
            end
        end
    end

endmodule
