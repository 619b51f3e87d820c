// Carrier NCO of the correlator, giving the replica octant of each lane.
module correlator_carrier_nco (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        load_phase,
    input  wire [31:0] phase_value,
    input  wire        load_rate,
    input  wire [31:0] rate_value,
    input  wire        make_triple,     // rate times three, one cycle after load_rate
    input  wire        step,            // one group of four samples
    output reg  [31:0] phase,           // phase of the next group's lane 0
    output reg  [11:0] lane_octants     // lane l in bits 3l + 2 to 3l
);

    reg  [31:0] rate;
    reg  [31:0] rate_triple;

    wire [31:0] rate_double = {rate[30:0], 1'b0};
    wire [31:0] rate_quad   = {rate[29:0], 2'b00};

    // RATE MULTIPLES
`ifdef FINAL_REVISION
    wire rate_load        = load_rate;
    wire rate_triple_load = make_triple;
    wire rate_clk;
    wire rate_triple_clk;

    clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_load),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    clock_gate u_rate_triple_gate (
        .clk         (clk),
        .enable      (rate_triple_load),
        .test_enable (scan_en),
        .gated_clk   (rate_triple_clk)
    );

    always @(posedge rate_clk) begin
        rate <= rate_value;
    end

    always @(posedge rate_triple_clk) begin
        rate_triple <= rate + rate_double;
    end
`else
    always @(posedge clk) begin
        if (load_rate) begin
            rate <= rate_value;
        end
        if (make_triple) begin
            rate_triple <= rate + rate_double;
        end
    end
`endif

    // LANE PHASES
    wire [31:0] lane1_phase = phase + rate;
    wire [31:0] lane2_phase = phase + rate_double;
    wire [31:0] lane3_phase = phase + rate_triple;

    always @(posedge clk) begin
        if (load_phase) begin
            phase <= phase_value;
        end else if (step) begin
            phase <= phase + rate_quad;
        end
        lane_octants <= {lane3_phase[31:29], lane2_phase[31:29], lane1_phase[31:29], phase[31:29]};
    end

endmodule
