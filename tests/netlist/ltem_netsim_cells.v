// Cell models that the Liberty import leaves out: clock gates and black-box SRAM macros

// Enable latched while CLK is low, as in the kit's own model
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

// SRAM macros as black boxes. Their outputs reach only functional D pins of the capture flops, which neither
// simulation checks, so they are left unknown.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
    output [31:0] dout0,
    input clk1, input csb1, input [7:0] addr1,
    output [31:0] dout1
);
  assign dout0 = 32'bx;
  assign dout1 = 32'bx;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
    output [31:0] dout0,
    input clk1, input csb1, input [8:0] addr1,
    output [31:0] dout1
);
  assign dout0 = 32'bx;
  assign dout1 = 32'bx;
endmodule
