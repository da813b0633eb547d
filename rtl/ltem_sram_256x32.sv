// 256x32 staging macro, port 0 writes and port 1 reads, read data captured at the macro pins
module ltem_sram_256x32 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    logic [31:0] dout0_unused;
    logic [31:0] dout1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0(write_clk),
        .csb0(~write_enable),
        .web0(1'b0),
        .wmask0(4'hf),
        .addr0(write_addr),
        .din0(write_data),
        .dout0(dout0_unused),
        .clk1(read_clk),
        .csb1(~read_enable),
        .addr1(read_addr),
        .dout1(dout1)
    );

    // The macro drives dout1 after the falling edge, so we capture it on the next rising edge
    always_ff @(posedge read_clk) begin
        read_data <= dout1;
    end

endmodule
