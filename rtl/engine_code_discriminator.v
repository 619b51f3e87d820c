// Normalized early-minus-late envelope: two-segment envelopes and a restoring divider.
module engine_code_discriminator (
    input  wire        clk,
    input  wire        rst_n,

    // ENVELOPE INPUT, EARLY FIRST, THEN LATE
    input  wire        start,
    input  wire        late,
    input  wire [15:0] value_re,
    input  wire [15:0] value_im,

    // RESULT, FROM THE CYCLE AFTER ROUNDING
    output reg  [15:0] code          // 2^-14 units, 0x8000 when both envelopes are 0
);

    // MAGNITUDES
    // Stage 1: the larger and the smaller magnitude of the two parts.
    wire [16:0] magnitude_re = value_re[15] ? 17'd0 - {value_re[15], value_re} : {1'b0, value_re};
    wire [16:0] magnitude_im = value_im[15] ? 17'd0 - {value_im[15], value_im} : {1'b0, value_im};
    wire        re_larger    = (magnitude_re >= magnitude_im);

    reg        stage1_valid;
    reg        stage1_late;
    reg [16:0] larger;
    reg [16:0] smaller;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_late  <= 1'b0;
        end else begin
            stage1_valid <= start;
            stage1_late  <= late;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            larger  <= re_larger ? magnitude_re : magnitude_im;
            smaller <= re_larger ? magnitude_im : magnitude_re;
        end
    end

    // ENVELOPES
    // Stage 2: max(32 M + 6 m, 27 M + 18 m), formed as 32 M + 6 m plus the
    // excess 12 m - 5 M of the second segment where it is positive. Both
    // terms are built on 3 m, so that the equivalence proof can follow the
    // envelope bits through the synthesized adders. With the two segments
    // and a comparator of 12 m and 5 M, bits 11 to 20 were left unproved.
    wire [20:0] wide_larger   = {4'd0, larger};
    wire [20:0] wide_smaller  = {4'd0, smaller};
    wire [20:0] three_smaller = (wide_smaller << 1) + wide_smaller;
    wire [20:0] five_larger   = (wide_larger << 2) + wide_larger;
    wire [20:0] half_segment0 = (wide_larger << 4) + three_smaller;
    wire [21:0] excess        = {1'b0, three_smaller << 2} - {1'b0, five_larger};
    wire [20:0] envelope      = (half_segment0 << 1) + (excess[21] ? 21'd0 : excess[20:0]);

    reg [20:0] early_envelope;
    reg [20:0] late_envelope;
    reg        sum_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_start <= 1'b0;
        else
            sum_start <= stage1_valid & stage1_late;
    end

    always @(posedge clk) begin
        if (stage1_valid && !stage1_late)
            early_envelope <= envelope;
        if (stage1_valid && stage1_late)
            late_envelope <= envelope;
    end

    // SUM AND DIFFERENCE
    wire [21:0] total       = {1'b0, early_envelope} + {1'b0, late_envelope};
    wire [21:0] early_minus = {1'b0, early_envelope} - {1'b0, late_envelope};
    wire [21:0] late_minus  = {1'b0, late_envelope} - {1'b0, early_envelope};
    wire        late_larger = early_minus[21];

    reg        scale_start;
    reg [21:0] envelope_sum;
    reg [21:0] envelope_difference;
    reg        negative;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scale_start <= 1'b0;
        else
            scale_start <= sum_start;
    end

    always @(posedge clk) begin
        if (sum_start) begin
            envelope_sum        <= total;
            envelope_difference <= late_larger ? late_minus : early_minus;
            negative            <= late_larger;
        end
    end

    // DIVISOR SCALING
    // Both are shifted right until the sum fits 16 bits.
    reg [4:0] scale_shift;
    integer   bit_index;

    always @(*) begin
        scale_shift = 5'd0;
        for (bit_index = 16; bit_index < 22; bit_index = bit_index + 1)
            if (envelope_sum[bit_index])
                scale_shift = bit_index[4:0] - 5'd15;
    end

    wire [15:0] scaled_sum        = envelope_sum[scale_shift +: 16];
    wire [15:0] scaled_difference = envelope_difference[scale_shift +: 16];

    // DIVISION
    // Sixteen restoring steps against twice the sum, two a cycle, give
    // floor(2^15 n / s) from 0 to 2^15.
    reg        dividing;
    reg [2:0]  division_count;
    reg        zero_sum;
    reg [16:0] divisor;
    reg [16:0] remainder;
    reg [15:0] quotient;

    wire [17:0] first_trial   = {remainder, 1'b0} - {1'b0, divisor};
    wire        first_bit     = ~first_trial[17];
    wire [16:0] first_rest    = first_bit ? first_trial[16:0] : {remainder[15:0], 1'b0};
    wire [17:0] second_trial  = {first_rest, 1'b0} - {1'b0, divisor};
    wire        second_bit    = ~second_trial[17];
    wire [16:0] second_rest   = second_bit ? second_trial[16:0] : {first_rest[15:0], 1'b0};

    wire division_end = dividing & (division_count == 3'd7);

    reg rounding;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing       <= 1'b0;
            division_count <= 3'd0;
            rounding       <= 1'b0;
        end else begin
            if (scale_start)
                dividing <= 1'b1;
            else if (division_end)
                dividing <= 1'b0;
            if (scale_start)
                division_count <= 3'd0;
            else if (dividing)
                division_count <= division_count + 3'd1;
            rounding <= division_end;
        end
    end

    always @(posedge clk) begin
        if (scale_start) begin
            zero_sum  <= (envelope_sum == 22'd0);
            divisor   <= {scaled_sum, 1'b0};
            remainder <= {1'b0, scaled_difference};
        end else if (dividing) begin
            remainder <= second_rest;
        end
        if (dividing)
            quotient <= {quotient[13:0], first_bit, second_bit};
    end

    // ROUNDING AND SIGN
    wire [15:0] magnitude = {1'b0, quotient[15:1]} + {15'd0, quotient[0]};

    always @(posedge clk) begin
        if (rounding) begin
            if (zero_sum)
                code <= 16'h8000;
            else
                code <= negative ? 16'd0 - magnitude : magnitude;
        end
    end

endmodule
