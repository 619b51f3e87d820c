// Reset synchronizer, asserted asynchronously and released through two registers.
module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    wire released;

    sync_cell u_sync (
        .clk      (clk),
        .clear_n  (reset_n_in),
        .data_in  (1'b1),
        .data_out (released)
    );

    // In test mode the pin drives the registers directly, so that a shifted
    // pattern passing through the synchronizer cannot reset the chains.
    assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
