// Behavioral model of the kit's latch-based clock gate for the unit testbench.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // Transparent while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
