// Test clock multiplexer, a wrapper of the kit's two-input multiplexer.
module clock_mux (
    input  wire functional_clk,
    input  wire test_clk,
    input  wire select_test,
    output wire clk_out
);

    sky130_fd_sc_hd__mux2_2 u_cell (
        .A0 (functional_clk),
        .A1 (test_clk),
        .S  (select_test),
        .X  (clk_out)
    );

endmodule
