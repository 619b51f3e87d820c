// Scalar normalization and reciprocal seed of the engine.
module engine_reciprocal (
    input  wire        clk,
    input  wire        rst_n,

    // START, IN THE DATAPATH'S OUTPUT STAGE
    input  wire        start_quadratic,
    input  wire        start_constraint,
    input  wire [51:0] value,
    input  wire [6:0]  vector_shift,      // block shift t of the vector, two's complement
    input  wire [23:0] prior_mantissa,
    input  wire [9:0]  prior_exponent,

    // RESULT
    output reg  [23:0] denominator,
    output reg  [9:0]  denominator_exponent,
    output wire        seed_write,
    output wire [17:0] seed
);

    // STAGE VALIDS
    reg normalize_valid;
    reg add_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            normalize_valid <= 1'b0;
            add_valid       <= 1'b0;
        end else begin
            normalize_valid <= start_quadratic | start_constraint;
            add_valid       <= normalize_valid;
        end
    end

    // NORMALIZE
    // A quadratic form of zero or below leaves only the prior term, and a
    // constraint below 1 is taken as 1.
    wire        positive = ~value[51] & (value != 52'd0);
    wire [50:0] operand  = (start_constraint & ~positive) ? 51'd1 : value[50:0];

    function [5:0] leading_zeros;
        input [50:0] bits;
        integer      index;
        begin
            leading_zeros = 6'd51;
            for (index = 0; index < 51; index = index + 1)
                if (bits[index])
                    leading_zeros = 6'd50 - index[5:0];
        end
    endfunction

    wire [5:0]  zeros   = leading_zeros(operand);
    wire [50:0] aligned = operand << zeros;
    wire [9:0]  length_exponent = 10'd27 - {4'd0, zeros};

    reg        has_quadratic;
    reg        quadratic_mode;
    reg [23:0] value_mantissa;
    reg [9:0]  value_exponent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadratic_mode <= 1'b0;
            has_quadratic  <= 1'b0;
        end else if (start_quadratic | start_constraint) begin
            quadratic_mode <= start_quadratic;
            has_quadratic  <= start_quadratic & positive;
        end
    end

    always @(posedge clk) begin
        if (start_quadratic | start_constraint) begin
            value_mantissa <= aligned[50:27];
            value_exponent <= start_quadratic ? length_exponent + {{3{vector_shift[6]}}, vector_shift}
                                              : length_exponent;
        end
    end

    // ADD THE PRIOR TERM
    wire        prior_only = quadratic_mode & ~has_quadratic;
    wire        prior_used = quadratic_mode & has_quadratic;
    wire [9:0]  exponent_difference = value_exponent - prior_exponent;
    wire        value_larger = ~exponent_difference[9];
    wire [9:0]  largest_exponent = value_larger ? value_exponent : prior_exponent;
    wire [9:0]  value_shift = largest_exponent - value_exponent;
    wire [9:0]  prior_shift = largest_exponent - prior_exponent;
    wire [23:0] value_aligned = (value_shift > 10'd23) ? 24'd0 : value_mantissa >> value_shift[4:0];
    wire [23:0] prior_aligned = (prior_shift > 10'd23) ? 24'd0 : prior_mantissa >> prior_shift[4:0];

    reg [24:0] total;
    reg [9:0]  total_exponent;

    always @(posedge clk) begin
        if (normalize_valid) begin
            if (prior_only) begin
                total          <= {1'b0, prior_mantissa};
                total_exponent <= prior_exponent;
            end else if (prior_used) begin
                total          <= {1'b0, value_aligned} + {1'b0, prior_aligned};
                total_exponent <= largest_exponent;
            end else begin
                total          <= {1'b0, value_mantissa};
                total_exponent <= value_exponent;
            end
        end
    end

    // RENORMALIZE AND SEED
    wire [23:0] mantissa_next = total[24] ? total[24:1] : total[23:0];

    reg [7:0] seed_table;

    always @(*) begin
        case (mantissa_next[22:17])
            6'd0: seed_table = 8'd254;
            6'd1: seed_table = 8'd250;
            6'd2: seed_table = 8'd246;
            6'd3: seed_table = 8'd243;
            6'd4: seed_table = 8'd239;
            6'd5: seed_table = 8'd236;
            6'd6: seed_table = 8'd232;
            6'd7: seed_table = 8'd229;
            6'd8: seed_table = 8'd226;
            6'd9: seed_table = 8'd223;
            6'd10: seed_table = 8'd220;
            6'd11: seed_table = 8'd217;
            6'd12: seed_table = 8'd214;
            6'd13: seed_table = 8'd211;
            6'd14: seed_table = 8'd209;
            6'd15: seed_table = 8'd206;
            6'd16: seed_table = 8'd204;
            6'd17: seed_table = 8'd201;
            6'd18: seed_table = 8'd199;
            6'd19: seed_table = 8'd196;
            6'd20: seed_table = 8'd194;
            6'd21: seed_table = 8'd192;
            6'd22: seed_table = 8'd189;
            6'd23: seed_table = 8'd187;
            6'd24: seed_table = 8'd185;
            6'd25: seed_table = 8'd183;
            6'd26: seed_table = 8'd181;
            6'd27: seed_table = 8'd179;
            6'd28: seed_table = 8'd177;
            6'd29: seed_table = 8'd175;
            6'd30: seed_table = 8'd173;
            6'd31: seed_table = 8'd172;
            6'd32: seed_table = 8'd170;
            6'd33: seed_table = 8'd168;
            6'd34: seed_table = 8'd166;
            6'd35: seed_table = 8'd165;
            6'd36: seed_table = 8'd163;
            6'd37: seed_table = 8'd161;
            6'd38: seed_table = 8'd160;
            6'd39: seed_table = 8'd158;
            6'd40: seed_table = 8'd157;
            6'd41: seed_table = 8'd155;
            6'd42: seed_table = 8'd154;
            6'd43: seed_table = 8'd152;
            6'd44: seed_table = 8'd151;
            6'd45: seed_table = 8'd150;
            6'd46: seed_table = 8'd148;
            6'd47: seed_table = 8'd147;
            6'd48: seed_table = 8'd146;
            6'd49: seed_table = 8'd144;
            6'd50: seed_table = 8'd143;
            6'd51: seed_table = 8'd142;
            6'd52: seed_table = 8'd141;
            6'd53: seed_table = 8'd139;
            6'd54: seed_table = 8'd138;
            6'd55: seed_table = 8'd137;
            6'd56: seed_table = 8'd136;
            6'd57: seed_table = 8'd135;
            6'd58: seed_table = 8'd134;
            6'd59: seed_table = 8'd133;
            6'd60: seed_table = 8'd132;
            6'd61: seed_table = 8'd131;
            6'd62: seed_table = 8'd130;
            6'd63: seed_table = 8'd129;
            default: seed_table = 8'd129;
        endcase
    end

    always @(posedge clk) begin
        if (add_valid) begin
            denominator          <= mantissa_next;
            denominator_exponent <= total_exponent + {9'd0, total[24]};
        end
    end

    assign seed_write = add_valid;
    assign seed       = {1'b0, seed_table, 9'd0};

endmodule
