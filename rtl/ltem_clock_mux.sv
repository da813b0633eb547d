// Clock mux: test_clk in scan mode, else the functional clock
module ltem_clock_mux (
    input  logic func_clk,
    input  logic test_clk,
    input  logic scan_mode,
    output logic clk_out
);

    sky130_fd_sc_hd__mux2_4 u_mux (
        .A0(func_clk),
        .A1(test_clk),
        .S(scan_mode),
        .X(clk_out)
    );

endmodule
