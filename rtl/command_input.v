// Command stream input with its queue, decoder and pending marks.
module command_input #(
    parameter CHANNELS = 24
) (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        rst_n,

    // COMMAND STREAM
    input  wire        cmd_valid,
    input  wire [63:0] cmd_data,
    output reg         cmd_ready,

    // CHANNEL-STATE WRITES
    output reg         state_request,
    output wire [8:0]  state_address,
    output wire [31:0] state_write_data,
    input  wire        state_grant,

    // PENDING MARKS
    output wire [31:0] start_pending,
    output wire [31:0] stop_pending,
    output wire [31:0] covariance_reset_pending,
    input  wire        start_taken,
    input  wire        stop_taken,
    input  wire [4:0]  taken_channel,
    input  wire        covariance_reset_taken,
    input  wire        covariance_reset_restore,   // a dropped run gives its reset back
    input  wire [4:0]  covariance_reset_channel,
`ifdef BASE_STEPPING_1
    output wire        busy,                       // a command waits or writes channel state
`endif

    // ATTITUDE
    output reg         attitude_write,
    output wire [1:0]  attitude_row,
    output wire [47:0] attitude_data,
    output reg         attitude_commit,

    output reg  [15:0] error_count
);

    localparam OPCODE_NOP              = 4'd0;
    localparam OPCODE_START            = 4'd1;
    localparam OPCODE_STOP             = 4'd2;
    localparam OPCODE_CARRIER_RATE     = 4'd3;
    localparam OPCODE_CODE_RATE        = 4'd4;
    localparam OPCODE_LINE_OF_SIGHT    = 4'd5;
    localparam OPCODE_ATTITUDE_ROW     = 4'd6;
    localparam OPCODE_ATTITUDE_COMMIT  = 4'd7;
    localparam OPCODE_COVARIANCE_RESET = 4'd8;

    localparam WORD_CARRIER_RATE = 4'd2;
    localparam WORD_CODE_RATE    = 4'd4;
    localparam WORD_START        = 4'd6;
    localparam WORD_SIGHT_XY     = 4'd7;
    localparam WORD_SIGHT_Z      = 4'd8;

    localparam ENTRY_BITS = 57;   // opcode, channel, payload

    // PORT REGISTER
    reg                  input_valid;
    reg                  input_open;   // cmd_ready in the cycle the beat was offered
    reg [ENTRY_BITS-1:0] input_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_open  <= 1'b0;
        end else begin
            input_valid <= cmd_valid;
            input_open  <= cmd_ready;
        end
    end

    always @(posedge clk) begin
        input_entry <= {cmd_data[63:55], cmd_data[47:0]};
    end

    wire push = input_valid && input_open;

    // COMMAND QUEUE
    reg [ENTRY_BITS-1:0] queue_0;
    reg [ENTRY_BITS-1:0] queue_1;
    reg [ENTRY_BITS-1:0] queue_2;
    reg [ENTRY_BITS-1:0] queue_3;
    reg [1:0]            write_pointer;
    reg [1:0]            read_pointer;
    reg [2:0]            queue_count;
    wire                 pop;

`ifdef FINAL_REVISION
    wire                 queue_0_load = push && write_pointer == 2'd0;
    wire                 queue_1_load = push && write_pointer == 2'd1;
    wire                 queue_2_load = push && write_pointer == 2'd2;
    wire                 queue_3_load = push && write_pointer == 2'd3;
    wire                 queue_0_clk;
    wire                 queue_1_clk;
    wire                 queue_2_clk;
    wire                 queue_3_clk;

    clock_gate u_queue_0_gate (
        .clk         (clk),
        .enable      (queue_0_load),
        .test_enable (scan_en),
        .gated_clk   (queue_0_clk)
    );

    clock_gate u_queue_1_gate (
        .clk         (clk),
        .enable      (queue_1_load),
        .test_enable (scan_en),
        .gated_clk   (queue_1_clk)
    );

    clock_gate u_queue_2_gate (
        .clk         (clk),
        .enable      (queue_2_load),
        .test_enable (scan_en),
        .gated_clk   (queue_2_clk)
    );

    clock_gate u_queue_3_gate (
        .clk         (clk),
        .enable      (queue_3_load),
        .test_enable (scan_en),
        .gated_clk   (queue_3_clk)
    );

    always @(posedge queue_0_clk) begin
        queue_0 <= input_entry;
    end

    always @(posedge queue_1_clk) begin
        queue_1 <= input_entry;
    end

    always @(posedge queue_2_clk) begin
        queue_2 <= input_entry;
    end

    always @(posedge queue_3_clk) begin
        queue_3 <= input_entry;
    end
`else
    always @(posedge clk) begin
        if (push && write_pointer == 2'd0)
            queue_0 <= input_entry;
        if (push && write_pointer == 2'd1)
            queue_1 <= input_entry;
        if (push && write_pointer == 2'd2)
            queue_2 <= input_entry;
        if (push && write_pointer == 2'd3)
            queue_3 <= input_entry;
    end
`endif

    wire [2:0] count_next = queue_count + {2'd0, push} - {2'd0, pop};

    // A beat can be taken in every cycle that cmd_ready is high, and it
    // reaches the queue two cycles later, so ready stays high only while the
    // queue has room for the beat in flight and one more.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
            cmd_ready     <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            queue_count <= count_next;
            cmd_ready   <= (count_next + {2'd0, cmd_ready}) <= 3'd3;
        end
    end

    reg [ENTRY_BITS-1:0] head;

    always @(*) begin
        case (read_pointer)
            2'd0:    head = queue_0;
            2'd1:    head = queue_1;
            2'd2:    head = queue_2;
            default: head = queue_3;
        endcase
    end

    wire        head_valid   = queue_count != 3'd0;
`ifdef BASE_STEPPING_1

    assign busy = head_valid || state_request;
`endif
    wire [3:0]  head_opcode  = head[56:53];
    wire [4:0]  head_channel = head[52:48];
    wire [47:0] head_payload = head[47:0];

    // DECODE
    wire channel_valid = head_channel < CHANNELS;
    wire row_valid     = head_channel <= 5'd2;

    reg head_error;
    reg head_write;   // needs a channel-state write

    always @(*) begin
        head_error = 1'b0;
        head_write = 1'b0;
        case (head_opcode)
            OPCODE_NOP,
            OPCODE_ATTITUDE_COMMIT:
                head_error = 1'b0;
            OPCODE_STOP,
            OPCODE_COVARIANCE_RESET:
                head_error = !channel_valid;
            OPCODE_START,
            OPCODE_CARRIER_RATE,
            OPCODE_CODE_RATE,
            OPCODE_LINE_OF_SIGHT: begin
                head_error = !channel_valid;
                head_write = channel_valid;
            end
            OPCODE_ATTITUDE_ROW:
                head_error = !row_valid;
            default:
                head_error = 1'b1;
        endcase
    end

    reg [3:0]  first_word;
    reg [31:0] first_data;

    always @(*) begin
        case (head_opcode)
            OPCODE_CARRIER_RATE: begin
                first_word = WORD_CARRIER_RATE;
                first_data = head_payload[31:0];
            end
            OPCODE_CODE_RATE: begin
                first_word = WORD_CODE_RATE;
                first_data = head_payload[31:0];
            end
            OPCODE_LINE_OF_SIGHT: begin
                first_word = WORD_SIGHT_XY;
                first_data = head_payload[47:16];
            end
            default: begin
                first_word = WORD_START;
                first_data = head_payload[31:0];
            end
        endcase
    end

    // SEQUENCE
    // A command that writes channel state holds the head of the queue until
    // its last word is granted, so commands take effect in their order and
    // the head drives the request's address and data.
    reg       second_word;     // the z word of a line of sight is requested
    reg       request_sight;   // the request is a line of sight
    reg       request_start;   // the request is a start word
    reg [4:0] request_channel;

    wire idle       = head_valid && !state_request;
    wire write_done = state_request && state_grant && (second_word || !request_sight);
    wire start_done = write_done && request_start;

    // An attitude row stays at the head for a second cycle, in which the head
    // drives the row and its data.
    wire row_first  = idle && head_opcode == OPCODE_ATTITUDE_ROW && row_valid && !attitude_write;

    assign pop = (idle && !head_write && !row_first) || write_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_request   <= 1'b0;
            second_word     <= 1'b0;
            request_sight   <= 1'b0;
            request_start   <= 1'b0;
            request_channel <= 5'd0;
        end else if (idle && head_write) begin
            state_request   <= 1'b1;
            request_sight   <= head_opcode == OPCODE_LINE_OF_SIGHT;
            request_start   <= head_opcode == OPCODE_START;
            request_channel <= head_channel;
        end else if (state_request && state_grant) begin
            if (!second_word && request_sight) begin
                second_word <= 1'b1;
            end else begin
                state_request <= 1'b0;
                second_word   <= 1'b0;
            end
        end
    end

    assign state_address    = {request_channel, second_word ? WORD_SIGHT_Z : first_word};
    assign state_write_data = second_word ? {head_payload[15:0], 16'd0} : first_data;

    // ATTITUDE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            attitude_write  <= 1'b0;
            attitude_commit <= 1'b0;
        end else begin
            attitude_write  <= row_first;
            attitude_commit <= idle && head_opcode == OPCODE_ATTITUDE_COMMIT;
        end
    end

    assign attitude_row  = head_channel[1:0];
    assign attitude_data = head_payload;

    // ERROR COUNT
`ifdef FINAL_REVISION
    wire error_count_load = idle && head_error && error_count != 16'hFFFF;
    wire error_count_clk;

    clock_gate u_error_count_gate (
        .clk         (clk),
        .enable      (error_count_load),
        .test_enable (scan_en),
        .gated_clk   (error_count_clk)
    );

    always @(posedge error_count_clk or negedge rst_n) begin
        if (!rst_n)
            error_count <= 16'd0;
        else
            error_count <= error_count + 16'd1;
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            error_count <= 16'd0;
        else if (idle && head_error && error_count != 16'hFFFF)
            error_count <= error_count + 16'd1;
    end
`endif

    // PENDING MARKS
    // A command and a take of the same mark in one cycle: the command wins,
    // because the taker acted on the mark as it stood before the command.
    // The start mark is set only when the start word has been granted, so the
    // correlator never applies a start whose word is not yet in memory.
    // STOP and COVARIANCE_RESET pass through one register, as the attitude
    // strobes do. That register is empty whenever a start word is granted,
    // because a start raises its request only in the cycle after it reaches
    // the head of the queue.
    reg       stop_strobe;
    reg       covariance_strobe;
    reg [4:0] strobe_channel;   // 0 unless a strobe is set

    wire strobe_command = idle && channel_valid &&
                          (head_opcode == OPCODE_STOP || head_opcode == OPCODE_COVARIANCE_RESET);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_strobe       <= 1'b0;
            covariance_strobe <= 1'b0;
            strobe_channel    <= 5'd0;
        end else begin
            stop_strobe       <= strobe_command && head_opcode == OPCODE_STOP;
            covariance_strobe <= strobe_command && head_opcode == OPCODE_COVARIANCE_RESET;
            strobe_channel    <= strobe_command ? head_channel : 5'd0;
        end
    end

`ifdef BASE_STEPPING_1
    // Base stepping 1: a dropped run gives its covariance reset back through
    // the strobe register's outputs, in a cycle in which no strobe is set and
    // no start word is written. The engine waits for a cycle after one in
    // which the command input is not busy, since only a waiting command or a
    // channel-state write can set a mark in the next cycle.
    wire       covariance_mark_strobe = covariance_strobe || covariance_reset_restore;
    wire [4:0] mark_strobe_channel    = covariance_reset_restore ? covariance_reset_channel : strobe_channel;


    wire       mark_start      = start_done;
    wire       mark_stop       = stop_strobe;
    wire       mark_covariance = covariance_mark_strobe || start_done;
    wire [4:0] mark_channel    = start_done ? request_channel : mark_strobe_channel;
`else
    wire       mark_start      = start_done;
    wire       mark_stop       = stop_strobe;
    wire       mark_covariance = covariance_strobe || start_done;
    wire [4:0] mark_channel    = start_done ? request_channel : strobe_channel;
`endif

    reg [CHANNELS-1:0] start_mark;
    reg [CHANNELS-1:0] stop_mark;
    reg [CHANNELS-1:0] covariance_mark;
    reg [CHANNELS-1:0] start_next;
    reg [CHANNELS-1:0] stop_next;
    reg [CHANNELS-1:0] covariance_next;
    integer            channel;

    always @(*) begin
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
            start_next[channel]      = start_mark[channel] &&
                                       !(start_taken && taken_channel == channel[4:0]);
            stop_next[channel]       = stop_mark[channel] &&
                                       !(stop_taken && taken_channel == channel[4:0]);
`ifdef BASE_STEPPING_1
            covariance_next[channel] = covariance_mark[channel] &&
                                       !(covariance_reset_taken && covariance_reset_channel == channel[4:0]);
`else
            covariance_next[channel] = (covariance_mark[channel] &&
                                        !(covariance_reset_taken && covariance_reset_channel == channel[4:0])) ||
                                       (covariance_reset_restore && covariance_reset_channel == channel[4:0]);
`endif

            if (mark_channel == channel[4:0]) begin
                if (mark_start) begin
                    start_next[channel] = 1'b1;
                    stop_next[channel]  = 1'b0;
                end
                if (mark_stop) begin
                    stop_next[channel]  = 1'b1;
                    start_next[channel] = 1'b0;
                end
                if (mark_covariance)
                    covariance_next[channel] = 1'b1;
            end
        end
    end

`ifdef FINAL_REVISION
    // MARK GATES
    // Each enable is every set and take of its marks, and in any other cycle
    // the next value equals the marks, so they load without a condition.
    wire start_mark_load      = start_taken || mark_start || mark_stop;
    wire stop_mark_load       = stop_taken || mark_start || mark_stop;
    wire covariance_mark_load = covariance_reset_taken || covariance_reset_restore || mark_covariance;
    wire start_mark_clk;
    wire stop_mark_clk;
    wire covariance_mark_clk;

    clock_gate u_start_mark_gate (
        .clk         (clk),
        .enable      (start_mark_load),
        .test_enable (scan_en),
        .gated_clk   (start_mark_clk)
    );

    clock_gate u_stop_mark_gate (
        .clk         (clk),
        .enable      (stop_mark_load),
        .test_enable (scan_en),
        .gated_clk   (stop_mark_clk)
    );

    clock_gate u_covariance_mark_gate (
        .clk         (clk),
        .enable      (covariance_mark_load),
        .test_enable (scan_en),
        .gated_clk   (covariance_mark_clk)
    );

    always @(posedge start_mark_clk or negedge rst_n) begin
        if (!rst_n)
            start_mark <= {CHANNELS{1'b0}};
        else
            start_mark <= start_next;
    end

    always @(posedge stop_mark_clk or negedge rst_n) begin
        if (!rst_n)
            stop_mark <= {CHANNELS{1'b0}};
        else
            stop_mark <= stop_next;
    end

    always @(posedge covariance_mark_clk or negedge rst_n) begin
        if (!rst_n)
            covariance_mark <= {CHANNELS{1'b0}};
        else
            covariance_mark <= covariance_next;
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_mark      <= {CHANNELS{1'b0}};
            stop_mark       <= {CHANNELS{1'b0}};
            covariance_mark <= {CHANNELS{1'b0}};
        end else begin
            start_mark      <= start_next;
            stop_mark       <= stop_next;
            covariance_mark <= covariance_next;
        end
    end
`endif

    assign start_pending            = {{(32 - CHANNELS){1'b0}}, start_mark};
    assign stop_pending             = {{(32 - CHANNELS){1'b0}}, stop_mark};
    assign covariance_reset_pending = {{(32 - CHANNELS){1'b0}}, covariance_mark};

endmodule
