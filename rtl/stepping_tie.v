// One bit of the ID register's stepping field, taken from a kit tie cell.
module stepping_tie #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    // A metal-only change moves the connection to the other output. Synthesis
    // and layout keep the cell and its nets (set_dont_touch), so no constant
    // is folded into the read logic.
    wire high;
    wire low;

    sky130_fd_sc_hd__conb_1 u_cell (
        .HI (high),
        .LO (low)
    );

    assign value = VALUE ? high : low;

endmodule
