// Jump of the code generator from chip 0 to the chip before a start's chip.
module correlator_code_jump (
    input  wire       clk,
`ifdef FINAL_REVISION
    input  wire       scan_en,
`endif
    input  wire       rst_n,
    input  wire       load,
    input  wire [9:0] start_chip,
    output reg  [2:0] step_select     // in the code generator's encoding
);

    reg  [9:0] remaining;

    // CHIPS TO GO
    // Chip 1023 is taken as chip 0, so both need 1022 steps.
    wire       wraps_back = (start_chip == 10'd0) || (start_chip == 10'd1023);
    wire [9:0] first_count = wraps_back ? 10'd1022 : start_chip - 10'd1;

    // LARGEST JUMP THAT FITS
    always @(*) begin
        if (remaining >= 10'd256) begin
            step_select = 3'd7;
        end else if (remaining >= 10'd64) begin
            step_select = 3'd6;
        end else if (remaining >= 10'd16) begin
            step_select = 3'd5;
        end else if (remaining >= 10'd4) begin
            step_select = 3'd4;
        end else begin
            step_select = remaining[2:0];
        end
    end

`ifdef FINAL_REVISION
    wire remaining_load = load || (remaining != 10'd0);
    wire remaining_clk;

    clock_gate u_remaining_gate (
        .clk         (clk),
        .enable      (remaining_load),
        .test_enable (scan_en),
        .gated_clk   (remaining_clk)
    );

    always @(posedge remaining_clk or negedge rst_n) begin
`else
    always @(posedge clk or negedge rst_n) begin
`endif
        if (!rst_n) begin
            remaining <= 10'd0;
        end else if (load) begin
            remaining <= first_count;
        end else if (remaining >= 10'd256) begin
            remaining <= remaining - 10'd256;
        end else if (remaining >= 10'd64) begin
            remaining <= remaining - 10'd64;
        end else if (remaining >= 10'd16) begin
            remaining <= remaining - 10'd16;
        end else if (remaining >= 10'd4) begin
            remaining <= remaining - 10'd4;
        end else begin
            remaining <= 10'd0;
        end
    end

endmodule
