// Vectoring CORDIC of the discriminators: the phase of a 16-bit complex value, one iteration a cycle.
module engine_cordic (
    input  wire        clk,
    input  wire        rst_n,

    // START
    input  wire        start,
    input  wire [15:0] value_re,
    input  wire [15:0] value_im,

    // RESULT, IN THE ROUNDING CYCLE
    output wire        finish,
    output wire [15:0] angle           // turns times 2^16
);

    // CONTROL
    reg       active;
    reg [4:0] count;

    wire iterating = active & ~count[4];

    assign finish = active & count[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            count  <= 5'd0;
        end else if (start) begin
            active <= 1'b1;
            count  <= 5'd0;
        end else if (active) begin
            active <= ~count[4];
            count  <= count + 5'd1;
        end
    end

    // PRE-ROTATION
    // A value in the left half-plane is turned by half a turn, so that x is
    // never negative during the iterations.
    wire        left = value_re[15];
    wire [16:0] start_x = left ? 17'd0 - {value_re[15], value_re} : {value_re[15], value_re};
    wire [16:0] start_y = left ? 17'd0 - {value_im[15], value_im} : {value_im[15], value_im};

    // NORMALIZATION
    // The larger part is shifted up to 15 significant bits, with three guard
    // bits below, so that small values keep the full angle resolution.
    wire [16:0] length_bits = start_x | (start_y ^ {17{start_y[16]}});

    reg [3:0] normalize_shift;
    integer   bit_index;

    always @(*) begin
        normalize_shift = 4'd15;
        for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1)
            if (length_bits[bit_index])
                normalize_shift = 4'd14 - bit_index[3:0];
        if (length_bits[16] || length_bits[15])
            normalize_shift = 4'd0;
    end

    wire [20:0] wide_x = {{4{start_x[16]}}, start_x};
    wire [20:0] wide_y = {{4{start_y[16]}}, start_y};
    wire [20:0] normal_x = (wide_x << normalize_shift) << 3;
    wire [20:0] normal_y = (wide_y << normalize_shift) << 3;

    // ANGLE TABLE
    // Entry i is round(2^20 atan(2^-i) / (2 pi)), turns times 2^20. The
    // entry of the next iteration is registered, to keep the table out of
    // the angle adder's path.
    wire [3:0] next_entry = start ? 4'd0 : count[3:0] + 4'd1;

    reg [19:0] table_angle;
    reg [19:0] step_angle;

    always @(*) begin
        case (next_entry)
            4'd0:    table_angle = 20'd131072;
            4'd1:    table_angle = 20'd77376;
            4'd2:    table_angle = 20'd40884;
            4'd3:    table_angle = 20'd20753;
            4'd4:    table_angle = 20'd10417;
            4'd5:    table_angle = 20'd5213;
            4'd6:    table_angle = 20'd2607;
            4'd7:    table_angle = 20'd1304;
            4'd8:    table_angle = 20'd652;
            4'd9:    table_angle = 20'd326;
            4'd10:   table_angle = 20'd163;
            4'd11:   table_angle = 20'd81;
            4'd12:   table_angle = 20'd41;
            4'd13:   table_angle = 20'd20;
            4'd14:   table_angle = 20'd10;
            default: table_angle = 20'd5;
        endcase
    end

    always @(posedge clk) begin
        if (start || iterating)
            step_angle <= table_angle;
    end

    // ITERATION
    reg  [20:0] x;
    reg  [20:0] y;
    reg  [19:0] a;

    wire        y_negative = y[20];
    wire        y_zero     = (y == 21'd0);
    wire [20:0] shifted_x  = $signed(x) >>> count[3:0];
    wire [20:0] shifted_y  = $signed(y) >>> count[3:0];

    // y > 0 turns clockwise, y < 0 anticlockwise, and y = 0 is already on the axis.
    wire [20:0] x_step = y_negative ? x - shifted_y : x + shifted_y;
    wire [20:0] y_step = y_negative ? y + shifted_x : y - shifted_x;
    wire [19:0] a_step = y_negative ? a - step_angle : a + step_angle;

    always @(posedge clk) begin
        if (start) begin
            x <= normal_x;
            y <= normal_y;
            a <= left ? 20'h80000 : 20'h00000;
        end else if (iterating && !y_zero) begin
            x <= x_step;
            y <= y_step;
            a <= a_step;
        end
    end

    // ROUNDING
    assign angle = a[19:4] + {15'd0, a[3]};

endmodule
