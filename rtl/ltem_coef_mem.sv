// Interpolator coefficient memory, shared by both legs and the AHB side.
//
// Each of the TAPS/4 macros is read twice per output period by each leg, on fixed slots of
// the eight-cycle schedule, and the downlink reads four cycles after the uplink, so the legs
// never meet on a macro. A leg read requested in its local slot X appears on coef_data in
// slot X + 3. An AHB word access arrives through a four-phase handshake and takes the next
// slot in which its macro is idle, whether or not the stream is running.
module ltem_coef_mem #(
    parameter int TAPS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  running,
    input  logic [2:0]            cycle,
    input  logic [7:0]            up_phase,
    input  logic [7:0]            dn_phase,
    output logic [32*TAPS/4-1:0]  coef_data,
    input  logic                  coef_req,
    input  logic                  coef_write,
    input  logic [2:0]            coef_macro,
    input  logic [8:0]            coef_addr,
    input  logic [31:0]           coef_wdata,
    output logic                  coef_ack,
    output logic [31:0]           coef_rdata
);

    localparam int MACROS = TAPS / 4;
    localparam int LANES = (TAPS + 7) / 8;
    localparam int PAD_MACROS = (8 * LANES - TAPS) / 4;
    localparam int HALF_BASE = (LANES >= 2) ? 4 : 0;

    // Leg read of a macro in a local slot, as {read, word}. The same table sets the
    // coefficient mux in ltem_interp: macros are numbered with PAD_MACROS empty ones in
    // front, so the newest tap always lands in the last multiply slot.
    function automatic logic [1:0] leg_read(input int macro, input logic [2:0] slot);
        logic [2:0] step;
        int padded;
        step = slot - 3'd2;
        padded = macro + PAD_MACROS;
        leg_read = 2'b00;
        if (LANES >= 2 && padded == int'(step[2:1])) begin
            leg_read = {1'b1, step[0]};
        end
        if (LANES % 2 == 1 && !step[0] && padded == HALF_BASE + int'(step[2])) begin
            leg_read = {1'b1, step[1]};
        end
    endfunction

    logic [2:0] dn_slot;
    assign dn_slot = cycle - 3'd4;

    // Request synchronizer resets to 1 so that a request is taken only after it was seen low
    logic request;
    logic armed;
    logic [2:0] flight;
    logic pending;
    logic issue;
    logic target_valid;
    logic target_busy;

    ltem_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(coef_req),
        .q(request)
    );

    // Slot arbitration
    logic [MACROS-1:0] up_read;
    logic [MACROS-1:0] dn_read;
    logic [MACROS-1:0] up_word;
    logic [MACROS-1:0] dn_word;
    logic [MACROS-1:0] ahb_pick;
    logic [1:0] up_access;
    logic [1:0] dn_access;

    always_comb begin
        up_access = 2'b00;
        dn_access = 2'b00;
        for (int m = 0; m < MACROS; m++) begin
            up_access = leg_read(m, cycle);
            dn_access = leg_read(m, dn_slot);
            up_read[m] = running && up_access[1];
            up_word[m] = up_access[0];
            dn_read[m] = running && dn_access[1];
            dn_word[m] = dn_access[0];
        end
    end

    assign target_valid = int'(coef_macro) < MACROS;
    assign pending = armed && request && !coef_ack && flight == 3'b000;

    always_comb begin
        target_busy = 1'b0;
        for (int m = 0; m < MACROS; m++) begin
            if (int'(coef_macro) == m) begin
                target_busy = up_read[m] || dn_read[m];
            end
        end
    end

    assign issue = pending && !target_busy;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            ahb_pick[m] = issue && int'(coef_macro) == m;
        end
    end

    // Handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            flight <= 3'b000;
            coef_ack <= 1'b0;
        end else begin
            if (!request) begin
                armed <= 1'b1;
            end
            flight <= {flight[1:0], issue};
            if (flight[2]) begin
                coef_ack <= 1'b1;
            end else if (!request) begin
                coef_ack <= 1'b0;
            end
        end
    end

    // Read-back capture
    logic [31:0] selected_word;

    always_comb begin
        selected_word = '0;
        for (int m = 0; m < MACROS; m++) begin
            if (int'(coef_macro) == m) begin
                selected_word = coef_data[32*m +: 32];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_rdata <= '0;
        end else if (flight[2] && !coef_write) begin
            coef_rdata <= target_valid ? selected_word : 32'd0;
        end
    end

    // Write data, shared by the macros
    logic [31:0] ram_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_wdata <= '0;
        end else if (issue && coef_write) begin
            ram_wdata <= coef_wdata;
        end
    end

    // Macro input registers
    logic [MACROS-1:0] ram_enable;
    logic [MACROS-1:0] ram_write;
    logic [MACROS-1:0][8:0] ram_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= '0;
            ram_write <= '0;
            ram_addr <= '0;
        end else begin
            for (int m = 0; m < MACROS; m++) begin
                ram_enable[m] <= up_read[m] || dn_read[m] || ahb_pick[m];
                ram_write[m] <= ahb_pick[m] && coef_write;
                if (up_read[m]) begin
                    ram_addr[m] <= {up_phase, up_word[m]};
                end else if (dn_read[m]) begin
                    ram_addr[m] <= {dn_phase, dn_word[m]};
                end else if (ahb_pick[m]) begin
                    ram_addr[m] <= coef_addr;
                end
            end
        end
    end

    ltem_sram_512x32 u_coef_ram [MACROS-1:0] (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .addr(ram_addr),
        .write_data(ram_wdata),
        .read_data(coef_data)
    );

endmodule
