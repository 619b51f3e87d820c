// Behavioral model of the kit's clock gate cell for the unit bench.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // Latch open while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
