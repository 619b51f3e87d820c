// Complex multiply-accumulate pipeline of the engine: issue, multiply, pair add, accumulate, output.
module engine_datapath (
    input  wire        clk,
    input  wire        rst_n,

    // ISSUE
    input  wire        issue,
    input  wire [31:0] a_re,
    input  wire [31:0] a_im,
    input  wire [17:0] b_re,
    input  wire [17:0] b_im,
    input  wire        acc_first,
    input  wire        acc_last,
    input  wire        acc_subtract,
    input  wire        acc_conjugate,
    input  wire [1:0]  preload_select,
    input  wire [3:0]  dest,
    input  wire [3:0]  dest_index,

    // PRELOAD, READ IN THE ACCUMULATE STAGE
    output wire [3:0]  preload_index,
    input  wire [31:0] preload_re,
    input  wire [31:0] preload_im,

    // VARIABLE SHIFTS
    input  wire [5:0]  gain_shift,
    input  wire [5:0]  weight_shift,

    // OUTPUT STAGE
    output wire        out_valid,
    output wire [3:0]  out_dest,
    output wire [3:0]  out_index,
    output wire [31:0] out_re,
    output wire [31:0] out_im,
    output wire [51:0] out_acc_re,
    output wire [51:0] out_acc_im,
    output wire        out_high,
    output wire [31:0] newton_error,
    output wire [17:0] newton_estimate
);

    `include "engine_codes.vh"

    // OPERAND REGISTERS
    reg [31:0] operand_a_re;
    reg [31:0] operand_a_im;
    reg [17:0] operand_b_re;
    reg [17:0] operand_b_im;

    always @(posedge clk) begin
        if (issue) begin
            operand_a_re <= a_re;
            operand_a_im <= a_im;
            operand_b_re <= b_re;
            operand_b_im <= b_im;
        end
    end

    // CONTROL PIPELINE
    localparam CONTROL_WIDTH = 14;

    wire [CONTROL_WIDTH-1:0] control_issue = {acc_first, acc_last, acc_subtract, acc_conjugate,
                                              preload_select, dest, dest_index};
    reg  [CONTROL_WIDTH-1:0] control_multiply;
    reg  [CONTROL_WIDTH-1:0] control_pair;
    reg  [CONTROL_WIDTH-1:0] control_accumulate;
    reg  [CONTROL_WIDTH-1:0] control_output;
    reg                      valid_multiply;
    reg                      valid_pair;
    reg                      valid_accumulate;
    reg                      valid_output;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_multiply   <= 1'b0;
            valid_pair       <= 1'b0;
            valid_accumulate <= 1'b0;
            valid_output     <= 1'b0;
        end else begin
            valid_multiply   <= issue;
            valid_pair       <= valid_multiply;
            valid_accumulate <= valid_pair;
            valid_output     <= valid_accumulate & control_accumulate[12];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_multiply   <= {CONTROL_WIDTH{1'b0}};
            control_pair       <= {CONTROL_WIDTH{1'b0}};
            control_accumulate <= {CONTROL_WIDTH{1'b0}};
            control_output     <= {CONTROL_WIDTH{1'b0}};
        end else begin
            control_multiply   <= control_issue;
            control_pair       <= control_multiply;
            control_accumulate <= control_pair;
            control_output     <= control_accumulate;
        end
    end

    // MULTIPLY
    wire [49:0] sum_rr;
    wire [49:0] carry_rr;
    wire [49:0] sum_ii;
    wire [49:0] carry_ii;
    wire [49:0] sum_ri;
    wire [49:0] carry_ri;
    wire [49:0] sum_ir;
    wire [49:0] carry_ir;

    engine_multiplier u_multiplier_rr (
        .clk   (clk),
        .a     (operand_a_re),
        .b     (operand_b_re),
        .sum   (sum_rr),
        .carry (carry_rr)
    );

    engine_multiplier u_multiplier_ii (
        .clk   (clk),
        .a     (operand_a_im),
        .b     (operand_b_im),
        .sum   (sum_ii),
        .carry (carry_ii)
    );

    engine_multiplier u_multiplier_ri (
        .clk   (clk),
        .a     (operand_a_re),
        .b     (operand_b_im),
        .sum   (sum_ri),
        .carry (carry_ri)
    );

    engine_multiplier u_multiplier_ir (
        .clk   (clk),
        .a     (operand_a_im),
        .b     (operand_b_re),
        .sum   (sum_ir),
        .carry (carry_ir)
    );

    // PAIR ADD
    // Each product fits 50 bits, and so do the pair's difference and sum, so
    // the carry-save halves can be added modulo 2^50 without sign extension.
    reg [49:0] product_re;
    reg [49:0] product_im;

    always @(posedge clk) begin
        product_re <= sum_rr + carry_rr + ~sum_ii + ~carry_ii + 50'd2;
        product_im <= sum_ri + carry_ri + sum_ir + carry_ir;
    end

    // ACCUMULATE
    reg  [51:0] accumulator_re;
    reg  [51:0] accumulator_im;

    wire       first     = control_accumulate[13];
    wire       subtract  = control_accumulate[11];
    wire       conjugate = control_accumulate[10];
    wire [1:0] preload   = control_accumulate[9:8];

    assign preload_index = control_accumulate[3:0];

    reg [51:0] base_re;
    reg [51:0] base_im;

    always @(*) begin
        case (preload)
            PRELOAD_DIAGONAL: begin
                base_re = {{4{preload_re[31]}}, preload_re, 16'd0};
                base_im = 52'd0;
            end
            PRELOAD_ENTRY: begin
                base_re = {{3{preload_re[31]}}, preload_re, 17'd0};
                base_im = {{3{preload_im[31]}}, preload_im, 17'd0};
            end
            PRELOAD_TWO: begin
                base_re = 52'd1 << 41;
                base_im = 52'd0;
            end
            default: begin
                base_re = 52'd0;
                base_im = 52'd0;
            end
        endcase
        if (!first) begin
            base_re = accumulator_re;
            base_im = accumulator_im;
        end
    end

    wire        negate_im = subtract ^ conjugate;
    wire [51:0] term_re   = {{2{product_re[49]}}, product_re} ^ {52{subtract}};
    wire [51:0] term_im   = {{2{product_im[49]}}, product_im} ^ {52{negate_im}};

    always @(posedge clk) begin
        if (valid_accumulate) begin
            accumulator_re <= base_re + term_re + {51'd0, subtract};
            accumulator_im <= base_im + term_im + {51'd0, negate_im};
        end
    end

    // OUTPUT STAGE
    wire [3:0] dest_output = control_output[7:4];

    assign out_valid  = valid_output;
    assign out_dest   = dest_output;
    assign out_index  = control_output[3:0];
    assign out_acc_re = accumulator_re;
    assign out_acc_im = accumulator_im;
    assign out_high   = (dest_output == DEST_NORM) ? accumulator_re[40] : accumulator_re[39];

    reg [5:0] shift;
    reg       round_up;

    always @(*) begin
        round_up = 1'b1;
        case (dest_output)
            DEST_DIAGONAL: shift = 6'd16;
            DEST_ENTRY:    shift = 6'd17;
            DEST_GAIN:     shift = gain_shift;
            DEST_WEIGHT:   shift = weight_shift;
            DEST_COMBINE:  shift = 6'd13;
            DEST_SCALE: begin
                shift    = accumulator_re[39] ? 6'd16 : 6'd15;
                round_up = 1'b0;
            end
            DEST_NORM: begin
                shift    = accumulator_re[40] ? 6'd17 : 6'd16;
                round_up = 1'b0;
            end
            default:       shift = 6'd0;
        endcase
    end

    // round(v, k) = floor(v / 2^k + 1/2), from v shifted by k - 1
    wire [52:0] shifted_re = $signed({accumulator_re, 1'b0}) >>> shift;
    wire [52:0] shifted_im = $signed({accumulator_im, 1'b0}) >>> shift;
    wire [52:0] rounded_re = shifted_re + {52'd0, round_up};
    wire [52:0] rounded_im = shifted_im + {52'd0, round_up};
    wire [51:0] value_re   = rounded_re[52:1];
    wire [51:0] value_im   = rounded_im[52:1];

    function [31:0] saturate;
        input [51:0] value;
        input [3:0]  kind;
        reg          fits16;
        reg          fits18;
        reg          fits32;
        begin
            fits16 = (value[51:15] == {37{value[51]}});
            fits18 = (value[51:17] == {35{value[51]}});
            fits32 = (value[51:31] == {21{value[51]}});
            case (kind)
                DEST_DIAGONAL:
                    if (value[51] || value == 52'd0)
                        saturate = 32'd1;
                    else if (value[51:30] != 22'd0)
                        saturate = 32'h3FFFFFFF;
                    else
                        saturate = value[31:0];
                DEST_GAIN:
                    if (fits18 && value[17:0] != 18'h20000)
                        saturate = value[31:0];
                    else
                        saturate = value[51] ? 32'hFFFE0001 : 32'h0001FFFF;
                DEST_WEIGHT, DEST_COMBINE:
                    saturate = fits16 ? value[31:0] : (value[51] ? 32'hFFFF8000 : 32'h00007FFF);
                DEST_SCALE, DEST_NORM:
                    saturate = {8'd0, value[23:0]};
                default:
                    saturate = fits32 ? value[31:0] : (value[51] ? 32'h80000000 : 32'h7FFFFFFF);
            endcase
        end
    endfunction

    assign out_re = saturate(value_re, dest_output);
    assign out_im = saturate(value_im, dest_output);

    // NEWTON STEP VALUES
    // These constant shifts bypass the barrel shifter, because the next
    // Newton product takes them as operands in the same cycle.
    wire [42:0] error_rounded    = accumulator_re[51:9] + 43'd1;
    wire [41:0] error_value      = error_rounded[42:1];
    wire        error_fits       = (error_value[41:31] == {11{error_value[41]}});
    wire [22:0] estimate_rounded = accumulator_re[51:29] + 23'd1;
    wire [21:0] estimate_value   = estimate_rounded[22:1];

    assign newton_error = error_fits ? error_value[31:0]
                        : (error_value[41] ? 32'h80000000 : 32'h7FFFFFFF);
    assign newton_estimate = estimate_value[21] ? 18'd0
                           : (estimate_value[20:17] != 4'd0 ? 18'h1FFFF : estimate_value[17:0]);

endmodule
