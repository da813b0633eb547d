// 512x32 coefficient macro on port 0 alone, read data captured at the macro pins
module ltem_sram_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] dout0;
    logic [31:0] dout1_unused;

    // Port 1 is tied off: its pins face away from the datapath
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(clk),
        .csb0(~enable),
        .web0(~write),
        .wmask0(4'hf),
        .addr0(addr),
        .din0(write_data),
        .dout0(dout0),
        .clk1(1'b0),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(dout1_unused)
    );

    always_ff @(posedge clk) begin
        read_data <= dout0;
    end

endmodule
