// Twelve complex accumulators with their closing and dump registers.
module correlator_accumulators (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [191:0] sums,
    input  wire         accumulate,     // a group or the replay is in the accumulate stage
    input  wire         first_group,
    input  wire         wrap,           // the new epoch starts from zero
    input  wire         close,          // load the closing registers
    input  wire         dump,           // load the dump registers
    output reg  [383:0] close_sums,
    output reg  [383:0] dump_sums
);

    // CLOCK GATES
    wire accumulator_clk;
    wire close_clk;
    wire dump_clk;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (accumulate),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    clock_gate u_close_gate (
        .clk         (clk),
        .enable      (close),
        .test_enable (scan_en),
        .gated_clk   (close_clk)
    );

    clock_gate u_dump_gate (
        .clk         (clk),
        .enable      (dump),
        .test_enable (scan_en),
        .gated_clk   (dump_clk)
    );

    // ADD
    // Group 0 starts from zero, so no clear cycle is needed between channels.
    reg  [383:0] accumulators;
    reg  [383:0] closed;
    reg  [383:0] accumulated;

    integer sum;
    always @(*) begin
        for (sum = 0; sum < 24; sum = sum + 1) begin
            closed[16 * sum +: 16]      = (first_group ? 16'd0 : accumulators[16 * sum +: 16])
                                          + {{8{sums[8 * sum + 7]}}, sums[8 * sum +: 8]};
            accumulated[16 * sum +: 16] = wrap ? 16'd0 : closed[16 * sum +: 16];
        end
    end

    always @(posedge accumulator_clk) begin
        accumulators <= accumulated;
    end

    always @(posedge close_clk) begin
        close_sums <= closed;
    end

    always @(posedge dump_clk) begin
        dump_sums <= accumulated;
    end

endmodule
