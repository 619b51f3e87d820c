// Carrier wipe-off of four lanes of four elements.
module correlator_wipeoff (
    input  wire         clk,
`ifdef FINAL_REVISION
    input  wire         scan_en,
    input  wire         wiped_load,     // a group is in the products
`endif
    input  wire [127:0] sample_data,    // element e in bits 32e + 31 to 32e, lane l in byte l
    input  wire [11:0]  lane_octants,
    output reg  [191:0] wiped,          // 6 bits each, real then imaginary, index 4l + e
    output reg  [3:0]   negate_lanes    // lane l's values are to be negated
);

    // CARRIER TABLE
    // The replica is C - jS with C and S from {2, 1, -1, -2} and |C| + |S| = 3,
    // so (I + jQ)(C - jS) = sign(C) ((|C| I + t |S| Q) + j(|C| Q - t |S| I)),
    // where t is 1 when C and S have the same sign. The sign of C is passed
    // on and applied with the code.
    reg        cosine_double;
    reg        cosine_negative;
    reg        same_sign;
    reg  [2:0] octant;
    reg  [4:0] in_phase_single;
    reg  [4:0] in_phase_double;
    reg  [4:0] quadrature_single;
    reg  [4:0] quadrature_double;
    reg  [5:0] real_first;
    reg  [5:0] real_second;
    reg  [5:0] imaginary_first;
    reg  [5:0] imaginary_second;
    reg  [191:0] products;
    reg  [3:0]   signs;

    integer lane;
    integer element;
    always @(*) begin
        products = 192'd0;
        signs    = 4'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            octant          = lane_octants[3 * lane +: 3];
            cosine_double   = (octant == 3'd0) || (octant == 3'd3) || (octant == 3'd4) || (octant == 3'd7);
            cosine_negative = (octant == 3'd2) || (octant == 3'd3) || (octant == 3'd4) || (octant == 3'd5);
            same_sign       = (octant == 3'd0) || (octant == 3'd1) || (octant == 3'd4) || (octant == 3'd5);
            signs[lane]     = cosine_negative;
            for (element = 0; element < 4; element = element + 1) begin
                in_phase_single   = {sample_data[32 * element + 8 * lane + 7], sample_data[32 * element + 8 * lane + 4 +: 4]};
                in_phase_double   = {sample_data[32 * element + 8 * lane + 4 +: 4], 1'b0};
                quadrature_single = {sample_data[32 * element + 8 * lane + 3], sample_data[32 * element + 8 * lane +: 4]};
                quadrature_double = {sample_data[32 * element + 8 * lane +: 4], 1'b0};
                if (cosine_double) begin
                    real_first       = {in_phase_double[4], in_phase_double};
                    real_second      = {quadrature_single[4], quadrature_single};
                    imaginary_first  = {quadrature_double[4], quadrature_double};
                    imaginary_second = {in_phase_single[4], in_phase_single};
                end else begin
                    real_first       = {in_phase_single[4], in_phase_single};
                    real_second      = {quadrature_double[4], quadrature_double};
                    imaginary_first  = {quadrature_single[4], quadrature_single};
                    imaginary_second = {in_phase_double[4], in_phase_double};
                end
                if (same_sign) begin
                    products[12 * (4 * lane + element) +: 6]     = real_first + real_second;
                    products[12 * (4 * lane + element) + 6 +: 6] = imaginary_first - imaginary_second;
                end else begin
                    products[12 * (4 * lane + element) +: 6]     = real_first - real_second;
                    products[12 * (4 * lane + element) + 6 +: 6] = imaginary_first + imaginary_second;
                end
            end
        end
    end

`ifdef FINAL_REVISION
    wire wiped_clk;

    clock_gate u_wiped_gate (
        .clk         (clk),
        .enable      (wiped_load),
        .test_enable (scan_en),
        .gated_clk   (wiped_clk)
    );

    always @(posedge wiped_clk) begin
`else
    always @(posedge clk) begin
`endif
        wiped        <= products;
        negate_lanes <= signs;
    end

endmodule
