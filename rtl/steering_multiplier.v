// Two-stage signed 16 by 16-bit multiply-accumulate of the steering unit.
module steering_multiplier (
    input  wire        clk,
    input  wire [15:0] operand_a,          // multiplicand, registered by the caller
    input  wire [15:0] operand_b,          // multiplier, Booth recoded
    input  wire        first,              // start a new sum from the preload
    input  wire [14:0] preload,            // preload in units of 2^9
    output reg  [32:0] accumulator
);

    // Rows are sign-inverted and offset by this constant, -(2^17)(1 + 4 + ... + 4^7)
    // modulo 2^33, so that no partial product needs sign extension.
    localparam [32:0] SIGN_OFFSET = 33'h1_5556_0000;

    // BOOTH PARTIAL PRODUCTS
    wire [16:0]  multiplier_bits = {operand_b, 1'b0};
    wire [17:0]  multiplicand = {{2{operand_a[15]}}, operand_a};
    wire [32:0]  row [0:8];
    wire [15:0]  negate_bits;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_row
            wire [2:0]  digit = multiplier_bits[2 * j + 2 : 2 * j];
            wire        one = digit[1] ^ digit[0];
            wire        two = (digit == 3'b100) | (digit == 3'b011);
            wire        negative = digit[2];
            wire [17:0] magnitude = one ? multiplicand : (two ? {multiplicand[16:0], 1'b0} : 18'd0);
            wire [17:0] selected = magnitude ^ {18{negative}};
            wire [17:0] offset_row = {~selected[17], selected[16:0]};

            assign row[j] = {15'd0, offset_row} << (2 * j);
            assign negate_bits[2 * j] = negative;
            assign negate_bits[2 * j + 1] = 1'b0;
        end
    endgenerate

    assign row[8] = SIGN_OFFSET | {17'd0, negate_bits};

    // CARRY-SAVE TREE
    function [32:0] carry_of;
        input [32:0] x;
        input [32:0] y;
        input [32:0] z;
        begin
            carry_of = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
        end
    endfunction

    wire [32:0] sum_1a = row[0] ^ row[1] ^ row[2];
    wire [32:0] carry_1a = carry_of(row[0], row[1], row[2]);
    wire [32:0] sum_1b = row[3] ^ row[4] ^ row[5];
    wire [32:0] carry_1b = carry_of(row[3], row[4], row[5]);
    wire [32:0] sum_1c = row[6] ^ row[7] ^ row[8];
    wire [32:0] carry_1c = carry_of(row[6], row[7], row[8]);

    wire [32:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [32:0] carry_2a = carry_of(sum_1a, carry_1a, sum_1b);
    wire [32:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [32:0] carry_2b = carry_of(carry_1b, sum_1c, carry_1c);

    wire [32:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
    wire [32:0] carry_3 = carry_of(sum_2a, carry_2a, sum_2b);

    wire [32:0] sum_4 = sum_3 ^ carry_3 ^ carry_2b;
    wire [32:0] carry_4 = carry_of(sum_3, carry_3, carry_2b);

    // STAGE 1 REGISTERS
    // Bit 32 of the sum is always 1 and bits 0, 1, 3 and 5 of the carry are
    // always 0, so they are not registered.
    reg [31:0] product_sum;
    reg [32:6] product_carry;
    reg        product_carry_4;
    reg        product_carry_2;
    reg        first_delayed;
    reg [14:0] preload_delayed;

    always @(posedge clk) begin
        product_sum <= sum_4[31:0];
        product_carry <= carry_4[32:6];
        product_carry_4 <= carry_4[4];
        product_carry_2 <= carry_4[2];
        first_delayed <= first;
        preload_delayed <= preload;
    end

    // ACCUMULATE
    wire [32:0] addend = first_delayed ? {9'd0, preload_delayed, 9'd0} : accumulator;
    wire [32:0] product_sum_full = {1'b1, product_sum};
    wire [32:0] product_carry_full = {product_carry, 1'b0, product_carry_4, 1'b0, product_carry_2, 2'b00};
    wire [32:0] sum_5 = product_sum_full ^ product_carry_full ^ addend;
    wire [32:0] carry_5 = carry_of(product_sum_full, product_carry_full, addend);

    always @(posedge clk) begin
        accumulator <= sum_5 + carry_5;
    end

endmodule
