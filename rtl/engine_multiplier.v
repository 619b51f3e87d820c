// Signed 32 by 18-bit multiplier, first stage: Booth partial products compressed to carry-save form.
module engine_multiplier (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [17:0] b,
    output reg  [49:0] sum,      // sum + carry = a * b, modulo 2^50
    output reg  [49:0] carry
);

    // Each Booth row is a 33-bit signed value. Its sign bit is inverted and
    // the 2^(32 + 2k) that this leaves over is taken out by one constant row,
    // so no row needs sign extension.
    localparam [49:0] SIGN_CONSTANT = 50'h2AAAB00000000;

    // 3:2 COMPRESSOR
    function [99:0] compress;
        input [49:0] x;
        input [49:0] y;
        input [49:0] z;
        reg   [49:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            compress = {majority[48:0], 1'b0, x ^ y ^ z};
        end
    endfunction

    // BOOTH ROWS
    wire [49:0] row [0:8];
    wire [8:0]  negative;
    wire [19:0] digit_bits = {b[17], b, 1'b0};

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : g_row
            wire [2:0]  group = digit_bits[2 * k + 2 : 2 * k];
            wire        one   = group[1] ^ group[0];
            wire        two   = (group == 3'b100) | (group == 3'b011);
            wire [32:0] magnitude = one ? {a[31], a} : (two ? {a, 1'b0} : 33'd0);
            wire [32:0] signed_row = group[2] ? ~magnitude : magnitude;
            wire [49:0] placed = {17'd0, ~signed_row[32], signed_row[31:0]};

            assign negative[k] = group[2];
            assign row[k] = placed << (2 * k);
        end
    endgenerate

    wire [49:0] negative_row = {32'd0,
                                1'b0, negative[8], 1'b0, negative[7], 1'b0, negative[6],
                                1'b0, negative[5], 1'b0, negative[4], 1'b0, negative[3],
                                1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    // COMPRESSION TREE
    wire [99:0] level1_0 = compress(row[0], row[1], row[2]);
    wire [99:0] level1_1 = compress(row[3], row[4], row[5]);
    wire [99:0] level1_2 = compress(row[6], row[7], row[8]);

    wire [99:0] level2_0 = compress(level1_0[49:0], level1_0[99:50], level1_1[49:0]);
    wire [99:0] level2_1 = compress(level1_1[99:50], level1_2[49:0], level1_2[99:50]);

    wire [99:0] level3_0 = compress(level2_0[49:0], level2_0[99:50], level2_1[49:0]);
    wire [99:0] level3_1 = compress(level2_1[99:50], negative_row, SIGN_CONSTANT);

    wire [99:0] level4 = compress(level3_0[49:0], level3_0[99:50], level3_1[49:0]);
    wire [99:0] level5 = compress(level4[49:0], level4[99:50], level3_1[99:50]);

    always @(posedge clk) begin
        sum   <= level5[49:0];
        carry <= level5[99:50];
    end

endmodule
