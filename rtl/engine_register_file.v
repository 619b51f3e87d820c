// Operand storage of the engine: tap sums, covariance, vectors, scalars, and the operand selection.
module engine_register_file (
    input  wire         clk,
    input  wire         rst_n,

    // LOAD
    input  wire         tap_capture,
    input  wire [2:0]   tap_index,
    input  wire [95:0]  tap_read_data,
    input  wire         covariance_capture,
    input  wire [3:0]   covariance_index,
    input  wire [31:0]  covariance_read_data,
    input  wire         scale_capture,
    input  wire [31:0]  state_read_data,
    input  wire         reset_load,
    input  wire         snapshot_update,
    input  wire         renormalize,

    // CONFIGURATION
    input  wire [15:0]  forgetting_factor,
    input  wire [31:0]  initial_covariance,
    input  wire [31:0]  covariance_limit,
    input  wire [127:0] steer_vector,

    // OPERAND SELECTION
    input  wire [3:0]   a_source,
    input  wire [3:0]   a_index,
    input  wire [2:0]   b_source,
    input  wire [1:0]   b_index,
    input  wire         b_conjugate,
    output reg  [31:0]  a_re,
    output reg  [31:0]  a_im,
    output reg  [17:0]  b_re,
    output wire [17:0]  b_im,
    input  wire [3:0]   preload_index,
    output wire [31:0]  preload_re,
    output wire [31:0]  preload_im,

    // DATAPATH OUTPUT
    input  wire         out_valid,
    input  wire [3:0]   out_dest,
    input  wire [3:0]   out_index,
    input  wire [31:0]  out_re,
    input  wire [31:0]  out_im,
    input  wire [51:0]  out_acc_re,
    input  wire [51:0]  out_acc_im,
    input  wire         out_high,
    input  wire [31:0]  newton_error,
    input  wire [17:0]  newton_estimate,

    // RECIPROCAL
    input  wire [23:0]  denominator,
    input  wire [9:0]   denominator_exponent,
    input  wire         seed_write,
    input  wire [17:0]  seed,
    output reg  [6:0]   vector_shift,
    output wire [23:0]  prior_mantissa,
    output wire [9:0]   prior_exponent,
    output reg  [5:0]   gain_shift,
    output wire [5:0]   weight_shift,

    // RESULTS
    input  wire [3:0]   writeback_index,
    output reg  [31:0]  writeback_data,
    output wire [31:0]  scale_word,
    output reg          limit,
    input  wire [1:0]   weight_index,
    output wire [31:0]  weight_word,
    output wire [63:0]  early_prompt_beat,
    output wire [31:0]  late_combined,
    output reg  [31:0]  normalization
);

    `include "engine_codes.vh"

    localparam [31:0] DIAGONAL_RESET = 32'h20000000;

    // ENTRY MAP
    // Entry e of the upper triangle, row by row: 00 01 02 03 11 12 13 22 23 33.
    function [3:0] real_word;
        input [3:0] entry;
        begin
            case (entry)
                4'd0:    real_word = 4'd0;
                4'd1:    real_word = 4'd1;
                4'd2:    real_word = 4'd3;
                4'd3:    real_word = 4'd5;
                4'd4:    real_word = 4'd7;
                4'd5:    real_word = 4'd8;
                4'd6:    real_word = 4'd10;
                4'd7:    real_word = 4'd12;
                4'd8:    real_word = 4'd13;
                default: real_word = 4'd15;
            endcase
        end
    endfunction

    function is_diagonal_word;
        input [3:0] word;
        begin
            is_diagonal_word = (word == 4'd0) | (word == 4'd7) | (word == 4'd12) | (word == 4'd15);
        end
    endfunction

    // TAP SUMS
    // Only the low 24 bits of a sum are kept. The correlator's sums stay
    // below 2^18 in magnitude, so no legal sum loses a bit.
    reg [23:0] early  [0:7];
    reg [23:0] prompt [0:7];
    reg [23:0] late   [0:7];

    always @(posedge clk) begin
        if (tap_capture) begin
            early[tap_index]  <= tap_read_data[23:0];
            prompt[tap_index] <= tap_read_data[55:32];
            late[tap_index]   <= tap_read_data[87:64];
        end
    end

    // SNAPSHOT SHIFT
    reg [3:0]  snapshot_shift;
    reg [22:0] prompt_bits;
    reg [4:0]  prompt_length;
    integer    part;

    always @(*) begin
        prompt_bits = 23'd0;
        for (part = 0; part < 8; part = part + 1)
            prompt_bits = prompt_bits | (prompt[part][22:0] ^ {23{prompt[part][23]}});
        prompt_length = 5'd0;
        for (part = 0; part < 23; part = part + 1)
            if (prompt_bits[part])
                prompt_length = part[4:0] + 5'd1;
    end

    always @(posedge clk) begin
        if (snapshot_update)
            snapshot_shift <= (prompt_length > 5'd15) ? prompt_length[3:0] - 4'd15 : 4'd0;
    end

    // COVARIANCE WORDS
    reg [31:0] covariance [0:15];
    integer    word;

    wire [3:0] out_real_word = real_word(out_index);

    always @(posedge clk) begin
        for (word = 0; word < 16; word = word + 1) begin
            if (covariance_capture && covariance_index == word[3:0])
                covariance[word] <= covariance_read_data;
            else if (reset_load)
                covariance[word] <= is_diagonal_word(word[3:0]) ? DIAGONAL_RESET : 32'd0;
            else if (out_valid && (out_dest == DEST_DIAGONAL || out_dest == DEST_ENTRY)
                     && out_real_word == word[3:0])
                covariance[word] <= out_re;
            else if (out_valid && out_dest == DEST_ENTRY && out_real_word + 4'd1 == word[3:0])
                covariance[word] <= out_im;
        end
    end

    // Entry e as {real, imaginary}, with 0 as the imaginary part of a diagonal entry.
    reg [63:0] preload_entry;
    reg [63:0] operand_entry;

    always @(*) begin
        case (preload_index)
            4'd0:    preload_entry = {covariance[0], 32'd0};
            4'd1:    preload_entry = {covariance[1], covariance[2]};
            4'd2:    preload_entry = {covariance[3], covariance[4]};
            4'd3:    preload_entry = {covariance[5], covariance[6]};
            4'd4:    preload_entry = {covariance[7], 32'd0};
            4'd5:    preload_entry = {covariance[8], covariance[9]};
            4'd6:    preload_entry = {covariance[10], covariance[11]};
            4'd7:    preload_entry = {covariance[12], 32'd0};
            4'd8:    preload_entry = {covariance[13], covariance[14]};
            default: preload_entry = {covariance[15], 32'd0};
        endcase
        case (a_index)
            4'd0:    operand_entry = {covariance[0], 32'd0};
            4'd1:    operand_entry = {covariance[1], covariance[2]};
            4'd2:    operand_entry = {covariance[3], covariance[4]};
            4'd3:    operand_entry = {covariance[5], covariance[6]};
            4'd4:    operand_entry = {covariance[7], 32'd0};
            4'd5:    operand_entry = {covariance[8], covariance[9]};
            4'd6:    operand_entry = {covariance[10], covariance[11]};
            4'd7:    operand_entry = {covariance[12], 32'd0};
            4'd8:    operand_entry = {covariance[13], covariance[14]};
            default: operand_entry = {covariance[15], 32'd0};
        endcase
    end

    assign preload_re = preload_entry[63:32];
    assign preload_im = preload_entry[31:0];

    // SCALE
    // The exponent is kept in 10 bits during the run and stored in 9.
    reg  [23:0] scale_mantissa;
    reg  [9:0]  scale_exponent;

    wire [9:0] initial_exponent = {2'b00, initial_covariance[30:23]} - 10'd98;

    always @(posedge clk) begin
        if (scale_capture) begin
            scale_mantissa <= {1'b1, state_read_data[22:0]};
            scale_exponent <= {state_read_data[31], state_read_data[31:23]};
        end else if (reset_load) begin
            scale_mantissa <= {1'b1, initial_covariance[22:0]};
            scale_exponent <= initial_exponent;
        end else if (out_valid && out_dest == DEST_SCALE) begin
            scale_mantissa <= out_re[23:0];
            scale_exponent <= out_high ? scale_exponent : scale_exponent - 10'd1;
        end
    end

    // Registered, because the denominator's alignment follows it in one cycle.
    reg [9:0] prior_exponent_held;

    always @(posedge clk) begin
        prior_exponent_held <= scale_exponent - 10'd23 - {5'd0, snapshot_shift, 1'b0};
    end

    assign prior_mantissa = scale_mantissa;
    assign prior_exponent = prior_exponent_held;

    // VECTORS
    reg [50:0] vector_re [0:3];
    reg [50:0] vector_im [0:3];
    reg [49:0] vector_bits;

    wire [49:0] magnitude_re = out_acc_re[49:0] ^ {50{out_acc_re[50]}};
    wire [49:0] magnitude_im = out_acc_im[49:0] ^ {50{out_acc_im[50]}};
    wire [49:0] bits_next = ((out_index == 4'd0) ? 50'd0 : vector_bits) | magnitude_re | magnitude_im;

    reg [5:0] bits_length;
    integer   bit_index;

    always @(*) begin
        bits_length = 6'd0;
        for (bit_index = 0; bit_index < 50; bit_index = bit_index + 1)
            if (bits_next[bit_index])
                bits_length = bit_index[5:0] + 6'd1;
    end

    always @(posedge clk) begin
        if (out_valid && out_dest == DEST_VECTOR) begin
            vector_re[out_index[1:0]] <= out_acc_re[50:0];
            vector_im[out_index[1:0]] <= out_acc_im[50:0];
            vector_bits  <= bits_next;
            vector_shift <= {1'b0, bits_length} - 7'd31;
        end
    end

    // Shifting by t + 31 puts the largest part between 2^30 and 2^31.
    wire [5:0]  vector_position = vector_shift[5:0] + 6'd31;
    wire [81:0] selected_re = {vector_re[a_index[1:0]], 31'd0};
    wire [81:0] selected_im = {vector_im[a_index[1:0]], 31'd0};
    wire [81:0] scaled_re = $signed(selected_re) >>> vector_position;
    wire [81:0] scaled_im = $signed(selected_im) >>> vector_position;

    // GAIN AND WEIGHT VECTOR
    reg [17:0] gain_re [0:3];
    reg [17:0] gain_im [0:3];

    always @(posedge clk) begin
        if (out_valid && (out_dest == DEST_GAIN || out_dest == DEST_WEIGHT)) begin
            gain_re[out_index[1:0]] <= out_re[17:0];
            gain_im[out_index[1:0]] <= out_im[17:0];
        end
    end

    assign weight_word = {gain_re[weight_index][15:0], gain_im[weight_index][15:0]};

    // COMBINED VALUES
    reg [31:0] combined [0:2];

    always @(posedge clk) begin
        if (out_valid && out_dest == DEST_COMBINE)
            combined[out_index[1:0]] <= {out_re[15:0], out_im[15:0]};
    end

    assign early_prompt_beat = {combined[0], combined[1]};
    assign late_combined     = combined[2];

    // RECIPROCAL ESTIMATE
    reg [17:0] estimate;

    always @(posedge clk) begin
        if (seed_write)
            estimate <= seed;
        else if (out_valid && out_dest == DEST_ESTIMATE)
            estimate <= newton_estimate;
    end

    // OUTPUT SHIFTS
    wire [11:0] gain_shift_full = 12'd24 + {{2{denominator_exponent[9]}}, denominator_exponent}
                                - {{4{vector_shift[6]}}, vector_shift, 1'b0};
    wire [10:0] weight_shift_full = 11'd13 + {denominator_exponent[9], denominator_exponent};

    // Both shifts are registered, because their exponents settle long before
    // the products that use them and the output stage has no time to spare.
    reg [5:0] weight_shift_held;

    always @(posedge clk) begin
        if (gain_shift_full[11])
            gain_shift <= 6'd0;
        else if (gain_shift_full[10:6] != 5'd0)
            gain_shift <= 6'd63;
        else
            gain_shift <= gain_shift_full[5:0];
        weight_shift_held <= weight_shift_full[10] ? 6'd0 : weight_shift_full[5:0];
    end

    assign weight_shift = weight_shift_held;

    // NORMALIZATION
    wire [11:0] normalization_exponent = {{2{scale_exponent[9]}}, scale_exponent}
                                       - {{5{vector_shift[6]}}, vector_shift}
                                       - {{2{denominator_exponent[9]}}, denominator_exponent}
                                       + (out_high ? 12'd132 : 12'd131);

    always @(posedge clk) begin
        if (out_valid && out_dest == DEST_NORM) begin
            if (normalization_exponent[11] || normalization_exponent == 12'd0)
                normalization <= 32'd0;
            else if (normalization_exponent > 12'd254)
                normalization <= 32'h7F7FFFFF;
            else
                normalization <= {1'b0, normalization_exponent[7:0], out_re[22:0]};
        end
    end

    // RENORMALIZATION AND LIMIT
    reg [4:0] renormalize_shift;
    reg [8:0] stored_exponent;

    wire [29:0] diagonal_bits = covariance[0][29:0] | covariance[7][29:0]
                              | covariance[12][29:0] | covariance[15][29:0];

    reg [4:0] diagonal_zeros;

    always @(*) begin
        diagonal_zeros = 5'd29;
        for (bit_index = 0; bit_index < 30; bit_index = bit_index + 1)
            if (diagonal_bits[bit_index])
                diagonal_zeros = 5'd29 - bit_index[4:0];
    end

    wire [8:0]  exponent_next = scale_exponent[8:0] + {4'd0, diagonal_zeros};
    wire [10:0] limit_left    = {{2{exponent_next[8]}}, exponent_next} + 11'd98;
    wire [10:0] limit_right   = {3'd0, covariance_limit[30:23]};
    wire        limit_next    = ($signed(limit_left) < $signed(limit_right))
                              || (limit_left == limit_right && scale_mantissa[22:0] < covariance_limit[22:0]);

    always @(posedge clk) begin
        if (renormalize) begin
            renormalize_shift <= diagonal_zeros;
            stored_exponent   <= exponent_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            limit <= 1'b0;
        else if (renormalize)
            limit <= limit_next;
    end

    // WRITE-BACK DATA
    wire [31:0] stored_word = covariance[writeback_index] << renormalize_shift;
    wire [31:0] reset_word  = is_diagonal_word(writeback_index) ? DIAGONAL_RESET : 32'd0;

    always @(posedge clk) begin
        writeback_data <= limit ? reset_word : stored_word;
    end

    assign scale_word     = limit ? {initial_exponent[8:0], initial_covariance[22:0]}
                                  : {stored_exponent, scale_mantissa[22:0]};

    // OPERAND A
    wire [23:0] early_re  = early[{a_index[1:0], 1'b0}];
    wire [23:0] early_im  = early[{a_index[1:0], 1'b1}];
    wire [23:0] prompt_re = prompt[{a_index[1:0], 1'b0}];
    wire [23:0] prompt_im = prompt[{a_index[1:0], 1'b1}];
    wire [23:0] late_re   = late[{a_index[1:0], 1'b0}];
    wire [23:0] late_im   = late[{a_index[1:0], 1'b1}];

    always @(*) begin
        case (a_source)
            A_ENTRY: begin
                a_re = operand_entry[63:32];
                a_im = operand_entry[31:0];
            end
            A_VECTOR: begin
                a_re = scaled_re[31:0];
                a_im = scaled_im[31:0];
            end
            A_EARLY: begin
                a_re = {{8{early_re[23]}}, early_re};
                a_im = {{8{early_im[23]}}, early_im};
            end
            A_PROMPT: begin
                a_re = {{8{prompt_re[23]}}, prompt_re};
                a_im = {{8{prompt_im[23]}}, prompt_im};
            end
            A_LATE: begin
                a_re = {{8{late_re[23]}}, late_re};
                a_im = {{8{late_im[23]}}, late_im};
            end
            A_SCALE: begin
                a_re = {8'd0, scale_mantissa};
                a_im = 32'd0;
            end
            A_DENOMINATOR: begin
                a_re = {8'd0, denominator};
                a_im = 32'd0;
            end
            A_ERROR: begin
                a_re = newton_error;
                a_im = 32'd0;
            end
            default: begin
                a_re = 32'd0;
                a_im = 32'd0;
            end
        endcase
    end

    // OPERAND B
    wire [23:0] snapshot_re = $signed(prompt[{b_index, 1'b0}]) >>> snapshot_shift;
    wire [23:0] snapshot_im = $signed(prompt[{b_index, 1'b1}]) >>> snapshot_shift;
    wire [31:0] steering    = steer_vector[32 * b_index +: 32];
    wire [16:0] forgetting  = forgetting_factor[15] ? {1'b0, forgetting_factor} : 17'h08000;

    reg [17:0] b_im_plain;

    always @(*) begin
        case (b_source)
            B_SNAPSHOT: begin
                b_re       = {{2{snapshot_re[15]}}, snapshot_re[15:0]};
                b_im_plain = {{2{snapshot_im[15]}}, snapshot_im[15:0]};
            end
            B_GAIN: begin
                b_re       = gain_re[b_index];
                b_im_plain = gain_im[b_index];
            end
            B_STEERING: begin
                b_re       = {{2{steering[31]}}, steering[31:16]};
                b_im_plain = {{2{steering[15]}}, steering[15:0]};
            end
            B_FORGETTING: begin
                b_re       = {1'b0, forgetting};
                b_im_plain = 18'd0;
            end
            B_ESTIMATE: begin
                b_re       = estimate;
                b_im_plain = 18'd0;
            end
            B_BYPASS: begin
                b_re       = newton_estimate;
                b_im_plain = 18'd0;
            end
            default: begin
                b_re       = 18'd0;
                b_im_plain = 18'd0;
            end
        endcase
    end

    assign b_im = b_conjugate ? 18'd0 - b_im_plain : b_im_plain;

endmodule
