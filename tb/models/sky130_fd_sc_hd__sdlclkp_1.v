// Simulation stand-in for the kit's clock gate cell, a latch open while the clock is low.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg latched;

    always @(*) begin
        if (!CLK)
            latched = GATE | SCE;
    end

    assign GCLK = CLK & latched;

endmodule
