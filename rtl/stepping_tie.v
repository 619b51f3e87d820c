// One bit of the ID register's stepping field: a kit tie cell with a high and
// a low output, and the bit taken from one of them. A metal-only change moves
// the connection to the other output, so a later stepping changes its ID in
// the metal and via layers alone. Synthesis and layout keep the cell and its
// connection (set_dont_touch), so no constant is folded into the read logic.
module stepping_tie #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    wire high;
    wire low;

    sky130_fd_sc_hd__conb_1 u_cell (
        .HI (high),
        .LO (low)
    );

    assign value = VALUE ? high : low;

endmodule
