// Steering vector of one channel from its line of sight, the attitude and the lever arms.
module steering (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // REQUEST FROM THE ENGINE
    input  wire         request,
    input  wire [4:0]   request_channel,
    input  wire [16:0]  request_tag,

    // CHANNEL-STATE PORT
    output wire         state_request,
    output wire [8:0]   state_address,
    input  wire         state_grant,
    input  wire [31:0]  state_read_data,

    // ATTITUDE AND LEVER ARMS
    input  wire         attitude_write,
    input  wire [1:0]   attitude_row,
    input  wire [47:0]  attitude_data,
    input  wire         attitude_commit,
    input  wire [191:0] lever_arms,

    // VECTOR TO THE ENGINE
    output reg          vector_valid,
    output reg  [16:0]  vector_tag,
    output reg  [127:0] vector,
    input  wire         vector_taken
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] READ_XY = 3'd1;
    localparam [2:0] READ_Z  = 3'd2;
    localparam [2:0] WAIT_Z  = 3'd3;
    localparam [2:0] COMPUTE = 3'd4;

    // Steps of the computation, counted from the cycle after word 8 is registered
    localparam [4:0] LAST_ROTATION = 5'd8;
    localparam [4:0] PHASE_BYPASS  = 5'd11;
    localparam [4:0] LAST_PHASE    = 5'd20;
    localparam [4:0] FIRST_TABLE   = 5'd20;
    localparam [4:0] LAST_TABLE    = 5'd27;
    localparam [4:0] FIRST_SINE    = 5'd24;
    localparam [4:0] LAST_STEP     = 5'd31;

    // CONTROL
    reg  [2:0] state;
    reg  [4:0] step;
    reg  [1:0] column;                 // step modulo 3
    reg  [4:0] channel;
    reg  [1:0] arrival;                // a read was granted one and two cycles ago
    reg  [1:0] arrival_z;              // that read was of word 8

    wire accept = request && state == IDLE && (!vector_valid || vector_taken);
    wire busy = state != IDLE;
    wire computing = state == COMPUTE;
    wire granted = state_request && state_grant;
    wire xy_arrives = arrival[1] && !arrival_z[1];
    wire z_arrives = arrival[1] && arrival_z[1];
    wire done = computing && step == LAST_STEP;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 5'd0;
            column <= 2'd0;
            channel <= 5'd0;
            arrival <= 2'b00;
            arrival_z <= 2'b00;
        end else begin
            arrival <= {arrival[0], granted};
            arrival_z <= {arrival_z[0], state == READ_Z};

            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= READ_XY;
                        channel <= request_channel;
                    end
                end
                READ_XY: begin
                    if (state_grant) begin
                        state <= READ_Z;
                    end
                end
                READ_Z: begin
                    if (state_grant) begin
                        state <= WAIT_Z;
                    end
                end
                WAIT_Z: begin
                    if (z_arrives) begin
                        state <= COMPUTE;
                        step <= 5'd0;
                        column <= 2'd0;
                    end
                end
                default: begin
                    step <= step + 5'd1;
                    column <= (column == 2'd2) ? 2'd0 : column + 2'd1;
                    if (done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign state_request = state == READ_XY || state == READ_Z;
    assign state_address = {channel, (state == READ_Z) ? 4'd8 : 4'd7};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_valid <= 1'b0;
        end else if (done) begin
            vector_valid <= 1'b1;
        end else if (vector_taken) begin
            vector_valid <= 1'b0;
        end
    end

    // CLOCK GATES
    // The vector register has a gate of its own, because it shifts in only
    // four cycles and must hold while the vector waits for the engine.
    wire datapath_clk;
    wire vector_clk;
    wire vector_shift = computing && step >= FIRST_SINE && step[0];

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (accept || busy),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (vector_shift),
        .test_enable (scan_en),
        .gated_clk   (vector_clk)
    );

    // ATTITUDE
    wire [143:0] matrix;

    steering_attitude u_attitude (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .attitude_write  (attitude_write),
        .attitude_row    (attitude_row),
        .attitude_data   (attitude_data),
        .attitude_commit (attitude_commit),
        .hold            (busy),
        .matrix          (matrix)
    );

    // LINE OF SIGHT
    reg [47:0] line_of_sight;          // z, y, x

    always @(posedge datapath_clk) begin
        if (accept) begin
            vector_tag <= request_tag;
        end
        if (xy_arrives) begin
            line_of_sight[15:0] <= state_read_data[31:16];
            line_of_sight[31:16] <= state_read_data[15:0];
        end
        if (z_arrives) begin
            line_of_sight[47:32] <= state_read_data[31:16];
        end
    end

    // OPERAND SELECTION
    // Steps 0 to 8 multiply matrix entry 3r + c by line-of-sight component c,
    // steps 9 to 20 lever-arm component 3e + c by body component c, and steps
    // 21 to 28 a table difference by the interpolation fraction.
    wire [32:0]  accumulator;
    wire [511:0] coefficients = {176'd0, lever_arms, matrix};
    reg  [47:0]  body;                 // u2, u1, u0
    reg  [15:0]  body_next;
    reg  [7:0]   table_difference;
    reg  [13:0]  table_value;
    reg  [8:0]   table_fraction;       // r, the interpolation operand is 2r + 1
    reg  [15:0]  operand_a;
    reg  [15:0]  operand_b;
    reg          operand_first;
    reg  [14:0]  operand_preload;
    wire         rotation = step <= LAST_ROTATION;
    wire         interpolation = step > LAST_PHASE;
    wire [15:0]  body_operand = (step == PHASE_BYPASS) ? body_next : component(body, column);

    function [15:0] component;
        input [47:0] triple;
        input [1:0]  index;
        begin
            case (index)
                2'd0: component = triple[15:0];
                2'd1: component = triple[31:16];
                default: component = triple[47:32];
            endcase
        end
    endfunction

    always @(*) begin
        if (accumulator[32:29] == {4{accumulator[29]}}) begin
            body_next = accumulator[29:14];
        end else if (accumulator[32]) begin
            body_next = 16'h8000;
        end else begin
            body_next = 16'h7FFF;
        end
    end

    always @(posedge datapath_clk) begin
        if (interpolation) begin
            operand_a <= {8'd0, table_difference};
            operand_b <= {6'd0, table_fraction, 1'b1};
            operand_first <= 1'b1;
            operand_preload <= {table_value, 1'b1};
        end else begin
            operand_a <= coefficients[16 * step +: 16];
            operand_b <= rotation ? component(line_of_sight, column) : body_operand;
            operand_first <= column == 2'd0;
            operand_preload <= rotation ? 15'd16 : 15'd0;
        end
    end

    steering_multiplier u_multiplier (
        .clk         (datapath_clk),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .first       (operand_first),
        .preload     (operand_preload),
        .accumulator (accumulator)
    );

    // BODY FRAME AND PHASES
    // A sum is read in the cycle after its last add, three steps after its
    // last issue.
    reg  [71:0] phase;                 // 18 bits per element
    wire [4:0]  table_step = step - FIRST_TABLE;
    wire [1:0]  table_element = table_step[2:1];
    wire [17:0] table_phase = phase[18 * table_element +: 18];
    wire [15:0] table_offset = table_phase[15:0] ^ {16{table_step[0]}};
    wire [13:0] sine_value;
    wire [7:0]  sine_difference;

    steering_sine_table u_sine_table (
        .index      (table_offset[15:9]),
        .value      (sine_value),
        .difference (sine_difference)
    );

    always @(posedge datapath_clk) begin
        if (computing) begin
            case (step)
                5'd5: body[15:0] <= body_next;
                5'd8: body[31:16] <= body_next;
                5'd11: body[47:32] <= body_next;
                5'd14: phase[17:0] <= accumulator[24:7];
                5'd17: phase[35:18] <= accumulator[24:7];
                5'd20: phase[53:36] <= accumulator[24:7];
                5'd23: phase[71:54] <= accumulator[24:7];
                default: ;
            endcase

            if (step >= FIRST_TABLE && step <= LAST_TABLE) begin
                table_value <= sine_value;
                table_difference <= sine_difference;
                table_fraction <= table_offset[8:0];
            end
        end
    end

    // VECTOR
    // The sine of element e is read at step 24 + 2e and its cosine one step
    // later, when the element is shifted in from the top.
    reg  [14:0] sine;
    wire [14:0] cosine = accumulator[24:10];
    wire [1:0]  vector_element = step[2:1];
    wire [1:0]  quadrant = phase[18 * vector_element + 16 +: 2];
    wire [15:0] real_magnitude = {1'b0, quadrant[0] ? sine : cosine};
    wire [15:0] imaginary_magnitude = {1'b0, quadrant[0] ? cosine : sine};
    wire [15:0] real_part = (quadrant[1] ^ quadrant[0]) ? -real_magnitude : real_magnitude;
    wire [15:0] imaginary_part = quadrant[1] ? -imaginary_magnitude : imaginary_magnitude;

    always @(posedge datapath_clk) begin
        if (computing && step >= FIRST_SINE && !step[0]) begin
            sine <= accumulator[24:10];
        end
    end

    always @(posedge vector_clk) begin
        vector <= {real_part, imaginary_part, vector[127:32]};
    end

endmodule
