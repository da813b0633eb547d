// AXI4 master shared by both legs: it writes each leg's staged samples into its ring buffer and fetches them back.
// A write burst of sixteen positions is read from the write stage into a local buffer first, so AW and all eight
// W beats go out without a gap. A read burst is requested only when the read stage offers a fetch position whose
// write response has returned, and its data is returned to the read stage word by word with its position.
// The legs take turns on each of the write and read paths, and each leg keeps at most four bursts in flight per
// direction. After a stream stop, accepted bursts are completed, with WSTRB cleared, and read data is dropped.
module ltem_axi_master (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stream_active,
    input  logic        stream_clear,
    output logic        master_idle,
    input  logic [5:0]  ring_log2,
    input  logic [39:0] up_ring_base,
    input  logic [39:0] dn_ring_base,

    // write stages
    input  logic        up_write_ready,
    output logic        up_write_start,
    input  logic        up_write_word_valid,
    input  logic [31:0] up_write_word_data,
    input  logic        dn_write_ready,
    output logic        dn_write_start,
    input  logic        dn_write_word_valid,
    input  logic [31:0] dn_write_word_data,

    // read stages
    output logic        up_read_word_valid,
    output logic        dn_read_word_valid,
    output logic [39:0] read_word_pos,
    output logic [31:0] read_word_data,
    output logic [35:0] up_acked_burst,
    output logic [35:0] dn_acked_burst,
    input  logic        up_fetch_valid,
    input  logic [35:0] up_fetch_burst,
    output logic        up_fetch_take,
    input  logic        dn_fetch_valid,
    input  logic [35:0] dn_fetch_burst,
    output logic        dn_fetch_take,

    // AXI4
    output logic [0:0]  m_axi_awid,
    output logic [39:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic [7:0]  m_axi_wstrb,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [0:0]  m_axi_bid,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,
    output logic [0:0]  m_axi_arid,
    output logic [39:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [0:0]  m_axi_rid,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

    output logic        write_error_toggle,
    output logic        read_error_toggle
);

    localparam int MAX_BURSTS = 4;

    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_FILL,
        WRITE_SEND
    } write_state_t;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_ADDR,
        READ_WAIT
    } read_state_t;

    // Byte address of a burst: base plus the burst index modulo the ring length, in 64-byte units
    function automatic logic [39:0] ring_address(input logic [33:0] base, input logic [31:0] burst,
                                                 input logic [31:0] mask);
        return {base + {2'b00, burst & mask}, 6'b000000};
    endfunction

    logic [1:0][33:0]   ring_start;
    logic [31:0]        ring_mask;
    logic [1:0]         write_ready;
    logic [1:0]         write_word_valid;
    logic [1:0][31:0]   write_word_data;
    logic [1:0]         fetch_valid;
    logic [1:0][35:0]   fetch_burst;
    logic [1:0]         fetch_take;

    write_state_t       write_state;
    logic               write_leg;
    logic               write_last_leg;
    logic [1:0]         write_start;
    logic [1:0]         write_eligible;
    logic               write_pick;
    logic [4:0]         fill_count;
    logic [15:0][31:0]  write_buffer;
    logic [2:0]         write_beat;
    logic [1:0][35:0]   write_burst;
    logic [1:0][2:0]    write_outstanding;
    logic [1:0][35:0]   acked_burst;
    logic               aw_handshake;
    logic               w_handshake;

    read_state_t        read_state;
    logic               read_leg;
    logic               read_last_leg;
    logic [1:0]         read_eligible;
    logic               read_pick;
    logic [1:0][MAX_BURSTS-1:0][35:0] read_queue;
    logic [1:0][2:0]    read_count;
    logic [1:0][2:0]    read_beat;
    logic [1:0]         read_push;
    logic [1:0]         read_pop;

    logic               hold_valid;
    logic               hold_half;
    logic               hold_id;
    logic [63:0]        hold_data;
    logic               hold_error;
    logic               hold_last;
    logic               word_valid_q;
    logic               word_leg_q;

    logic               b_valid_q;
    logic               b_id_q;
    logic               b_error_q;

    logic [1:0]         error_raise;
    logic [1:0]         error_pending;
    logic [1:0][2:0]    error_holdoff;
    logic [1:0]         error_toggle;

    // Leg arrays, 0 uplink and 1 downlink
    assign write_ready = {dn_write_ready, up_write_ready};
    assign write_word_valid = {dn_write_word_valid, up_write_word_valid};
    assign write_word_data = {dn_write_word_data, up_write_word_data};
    assign fetch_valid = {dn_fetch_valid, up_fetch_valid};
    assign fetch_burst = {dn_fetch_burst, up_fetch_burst};
    assign up_write_start = write_start[0];
    assign dn_write_start = write_start[1];
    assign up_fetch_take = fetch_take[0];
    assign dn_fetch_take = fetch_take[1];
    assign up_acked_burst = acked_burst[0];
    assign dn_acked_burst = acked_burst[1];

    assign m_axi_awlen = 8'd7;
    assign m_axi_arlen = 8'd7;

    // Ring settings, held while a stream runs
    // An hresetn during a stream clears the ring registers some cycles before this side sees the stop, so
    // the settings are taken only while no stream is active and bursts keep the ring that they started in.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_mask <= '0;
            ring_start <= '0;
        end else if (!stream_active) begin
            for (int i = 0; i < 32; i++) begin
                ring_mask[i] <= (6'(i) + 6'd4) < ring_log2;
            end
            ring_start[0] <= up_ring_base[39:6];
            ring_start[1] <= dn_ring_base[39:6];
        end
    end

    // Write path

    for (genvar leg = 0; leg < 2; leg++) begin : g_write_eligible
        assign write_eligible[leg] = stream_active && write_ready[leg] && (write_outstanding[leg] < 3'(MAX_BURSTS));
    end

    assign write_pick = (write_eligible == 2'b11) ? !write_last_leg : write_eligible[1];
    assign aw_handshake = m_axi_awvalid && m_axi_awready;
    assign w_handshake = m_axi_wvalid && m_axi_wready;
    assign m_axi_wdata = {write_buffer[1], write_buffer[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state <= WRITE_IDLE;
            write_leg <= 1'b0;
            write_last_leg <= 1'b1;
            write_start <= '0;
            fill_count <= '0;
            write_buffer <= '0;
            write_beat <= '0;
            write_burst <= '0;
            m_axi_awid <= '0;
            m_axi_awaddr <= '0;
            m_axi_awvalid <= 1'b0;
            m_axi_wstrb <= '0;
            m_axi_wlast <= 1'b0;
            m_axi_wvalid <= 1'b0;
        end else begin
            write_start <= '0;
            case (write_state)
                WRITE_IDLE: begin
                    if (write_eligible != 2'b00) begin
                        write_leg <= write_pick;
                        write_last_leg <= write_pick;
                        write_start[write_pick] <= 1'b1;
                        fill_count <= '0;
                        write_state <= WRITE_FILL;
                    end
                end
                WRITE_FILL: begin
                    m_axi_awid <= write_leg;
                    m_axi_awaddr <= ring_address(ring_start[write_leg], 32'(write_burst[write_leg]), ring_mask);
                    if (!stream_active) begin
                        write_state <= WRITE_IDLE;
                    end else if (write_word_valid[write_leg]) begin
                        write_buffer <= {write_word_data[write_leg], write_buffer[15:1]};
                        fill_count <= fill_count + 1'b1;
                        if (fill_count == 5'd15) begin
                            m_axi_awvalid <= 1'b1;
                            m_axi_wvalid <= 1'b1;
                            m_axi_wstrb <= 8'hff;
                            m_axi_wlast <= 1'b0;
                            write_beat <= '0;
                            write_state <= WRITE_SEND;
                        end
                    end
                end
                default: begin
                    if (aw_handshake) begin
                        m_axi_awvalid <= 1'b0;
                    end

                    // Beats after a stream stop still go out, with no byte enabled
                    if (w_handshake) begin
                        write_buffer <= {64'd0, write_buffer[15:2]};
                        write_beat <= write_beat + 1'b1;
                        m_axi_wlast <= (write_beat == 3'd6);
                        m_axi_wstrb <= stream_active ? 8'hff : 8'h00;
                        if (m_axi_wlast) begin
                            m_axi_wvalid <= 1'b0;
                        end
                    end

                    if ((!m_axi_awvalid || aw_handshake) && (!m_axi_wvalid || (w_handshake && m_axi_wlast))) begin
                        write_burst[write_leg] <= write_burst[write_leg] + 1'b1;
                        write_state <= WRITE_IDLE;
                    end
                end
            endcase

            if (stream_clear) begin
                write_burst <= '0;
            end
        end
    end

    // Write responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
            b_valid_q <= 1'b0;
            b_id_q <= 1'b0;
            b_error_q <= 1'b0;
            write_outstanding <= '0;
            acked_burst <= '0;
        end else begin
            m_axi_bready <= 1'b1;
            b_valid_q <= m_axi_bvalid && m_axi_bready;
            if (m_axi_bvalid && m_axi_bready) begin
                b_id_q <= m_axi_bid[0];
                b_error_q <= (m_axi_bresp != 2'b00);
            end

            for (int leg = 0; leg < 2; leg++) begin
                if (aw_handshake && (m_axi_awid[0] == 1'(leg)) && !(b_valid_q && (b_id_q == 1'(leg)))) begin
                    write_outstanding[leg] <= write_outstanding[leg] + 1'b1;
                end else if (!(aw_handshake && (m_axi_awid[0] == 1'(leg))) && b_valid_q && (b_id_q == 1'(leg))) begin
                    write_outstanding[leg] <= write_outstanding[leg] - 1'b1;
                end
                if (stream_clear) begin
                    acked_burst[leg] <= '0;
                end else if (b_valid_q && (b_id_q == 1'(leg))) begin
                    acked_burst[leg] <= acked_burst[leg] + 1'b1;
                end
            end
        end
    end

    // Read requests

    for (genvar leg = 0; leg < 2; leg++) begin : g_read_eligible
        assign read_eligible[leg] = stream_active && fetch_valid[leg] && (read_count[leg] < 3'(MAX_BURSTS));
        assign fetch_take[leg] = (read_state == READ_ADDR) && (read_leg == 1'(leg)) && stream_active && fetch_valid[leg];
    end

    assign read_pick = (read_eligible == 2'b11) ? !read_last_leg : read_eligible[1];
    assign read_push = fetch_take;

    // The fetch position is taken only in a cycle where the read stage still marks it valid, so the
    // burst requested is exactly the one that the read stage steps past
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state <= READ_IDLE;
            read_leg <= 1'b0;
            read_last_leg <= 1'b1;
            m_axi_arid <= '0;
            m_axi_araddr <= '0;
            m_axi_arvalid <= 1'b0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (read_eligible != 2'b00) begin
                        read_leg <= read_pick;
                        read_last_leg <= read_pick;
                        read_state <= READ_ADDR;
                    end
                end
                READ_ADDR: begin
                    if (fetch_take[read_leg]) begin
                        m_axi_arid <= read_leg;
                        m_axi_araddr <= ring_address(ring_start[read_leg], 32'(fetch_burst[read_leg]), ring_mask);
                        m_axi_arvalid <= 1'b1;
                        read_state <= READ_WAIT;
                    end else begin
                        read_state <= READ_IDLE;
                    end
                end
                default: begin
                    if (m_axi_arready) begin
                        m_axi_arvalid <= 1'b0;
                        read_state <= READ_IDLE;
                    end
                end
            endcase
        end
    end

    // Outstanding read bursts per leg, oldest first
    //
    // The next queue of a leg is built in a local copy and stored whole, because Icarus Verilog
    // takes a variable index only in the last dimension of a packed array.
    logic [1:0][MAX_BURSTS-1:0][35:0] queue_next;

    always_comb begin
        logic [MAX_BURSTS-1:0][35:0] queue;
        queue = '0;
        for (int leg = 0; leg < 2; leg++) begin
            queue = read_queue[leg];
            if (read_pop[leg]) begin
                for (int entry = 0; entry < MAX_BURSTS - 1; entry++) begin
                    queue[entry] = queue[entry + 1];
                end
            end
            if (read_push[leg]) begin
                for (int entry = 0; entry < MAX_BURSTS; entry++) begin
                    if (read_count[leg] - 3'(read_pop[leg]) == 3'(entry)) begin
                        queue[entry] = fetch_burst[leg];
                    end
                end
            end
            queue_next[leg] = queue;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_queue <= '0;
            read_count <= '0;
        end else begin
            read_queue <= queue_next;
            for (int leg = 0; leg < 2; leg++) begin
                if (read_push[leg] && !read_pop[leg]) begin
                    read_count[leg] <= read_count[leg] + 1'b1;
                end else if (!read_push[leg] && read_pop[leg]) begin
                    read_count[leg] <= read_count[leg] - 1'b1;
                end
            end
        end
    end

    // Read data: one beat is taken every other cycle at most, and split into two words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
            hold_valid <= 1'b0;
            hold_half <= 1'b0;
            hold_id <= 1'b0;
            hold_data <= '0;
            hold_error <= 1'b0;
            hold_last <= 1'b0;
        end else begin
            if (m_axi_rvalid && m_axi_rready) begin
                hold_valid <= 1'b1;
                hold_half <= 1'b0;
                hold_id <= m_axi_rid[0];
                hold_data <= m_axi_rdata;
                hold_error <= (m_axi_rresp != 2'b00);
                hold_last <= m_axi_rlast;
                m_axi_rready <= 1'b0;
            end else begin
                m_axi_rready <= 1'b1;
                if (hold_valid && !hold_half) begin
                    hold_half <= 1'b1;
                end else begin
                    hold_valid <= 1'b0;
                end
            end
        end
    end

    for (genvar leg = 0; leg < 2; leg++) begin : g_read_pop
        assign read_pop[leg] = hold_valid && hold_half && hold_last && (hold_id == 1'(leg)) && (read_count[leg] != '0);
    end

    // Words to the read stages, with their ring positions; data of an error beat is stored as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_leg_q <= 1'b0;
            read_word_pos <= '0;
            read_word_data <= '0;
            read_beat <= '0;
        end else begin
            word_valid_q <= hold_valid && (read_count[hold_id] != '0);
            if (hold_valid) begin
                word_leg_q <= hold_id;
                read_word_pos <= {hold_id ? read_queue[1][0] : read_queue[0][0], read_beat[hold_id], hold_half};
                read_word_data <= hold_error ? 32'd0 : (hold_half ? hold_data[63:32] : hold_data[31:0]);
            end
            if (hold_valid && hold_half) begin
                read_beat[hold_id] <= hold_last ? 3'd0 : read_beat[hold_id] + 1'b1;
            end
            if (stream_clear) begin
                read_beat <= '0;
            end
        end
    end

    assign up_read_word_valid = word_valid_q && stream_active && !word_leg_q;
    assign dn_read_word_valid = word_valid_q && stream_active && word_leg_q;

    // Error events, spaced so that every toggle is seen on hclk
    assign error_raise[0] = b_valid_q && b_error_q;
    assign error_raise[1] = hold_valid && hold_half && hold_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_pending <= '0;
            error_holdoff <= '0;
            error_toggle <= '0;
        end else begin
            for (int event_index = 0; event_index < 2; event_index++) begin
                if (error_pending[event_index] && (error_holdoff[event_index] == '0)) begin
                    error_toggle[event_index] <= ~error_toggle[event_index];
                    error_holdoff[event_index] <= 3'd7;
                    error_pending[event_index] <= error_raise[event_index];
                end else begin
                    if (error_holdoff[event_index] != '0) begin
                        error_holdoff[event_index] <= error_holdoff[event_index] - 1'b1;
                    end
                    if (error_raise[event_index]) begin
                        error_pending[event_index] <= 1'b1;
                    end
                end
            end
        end
    end

    assign write_error_toggle = error_toggle[0];
    assign read_error_toggle = error_toggle[1];

    assign master_idle = (write_state == WRITE_IDLE) && (read_state == READ_IDLE) && (write_outstanding == '0)
                         && (read_count == '0) && !hold_valid && !b_valid_q;

endmodule
