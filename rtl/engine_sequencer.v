// Run control of the engine: loads, the fixed program on the datapath, write-back and result output.
module engine_sequencer #(
    parameter FINAL = 0
) (
    input  wire         clk,
`ifdef FINAL_REVISION
    input  wire         scan_en,
`endif
    input  wire         rst_n,

    // EPOCH QUEUE
    input  wire         queue_available,
    input  wire [4:0]   queue_channel,
    output wire         queue_take,
    output reg  [4:0]   channel,
    output wire         restart_set,
    output wire         deliver,
    output wire         deliver_current,       // no start of the channel was written after the word-0 read
    input  wire         overrun_flag,
    input  wire         restart_flag,
    input  wire         restarted_flag,        // a start was written after the channel's last word-10 write
    input  wire         delivered_flag,        // the channel delivered a result of its present start

    // CHANNEL-STATE WRITES OF THE CORRELATOR
    input  wire         start_written,
    input  wire [4:0]   written_channel,

    // EPOCH GUARD, FINAL REVISION
    input  wire         queue_collision,
`ifdef BASE_STEPPING_1
    input  wire         queue_occupied,        // a channel waits in the queue
    input  wire         epoch_valid_next,      // epoch_valid of the next cycle
    input  wire         command_busy,          // a command waits or writes channel state
`endif
    input  wire         closing_valid,
    input  wire [4:0]   closing_channel,
    input  wire         epoch_valid,
    input  wire [4:0]   epoch_channel,
    output wire         epoch_lost,
    output wire         run_dropped,

    // TAP PORT
    output wire         tap_read,
    output wire [8:0]   tap_address,
    input  wire         tap_grant,

    // COVARIANCE PORT
    output wire         covariance_enable,
    output wire         covariance_write,
    output wire [8:0]   covariance_address,

    // PREVIOUS PROMPT, FINAL REVISION
    input  wire         prompt_stored,
    output wire         prompt_read,       // decided here, the port reads in the next cycle when stored
    output wire         prompt_write,
    output reg          start_delivered,   // the channel's last result is of this epoch's start

    // CHANNEL-STATE PORT
    output wire         state_request,
    output wire         state_write,
    output wire [8:0]   state_address,
    output wire         state_write_weight,
    input  wire         state_grant,
    input  wire [31:0]  state_read_data,

    // STEERING
    output reg          steer_request,
    output wire [16:0]  steer_tag,
    input  wire         steer_valid,
    input  wire [16:0]  steer_vector_tag,
    output wire         steer_taken,

    // COVARIANCE RESET
    input  wire [31:0]  covariance_reset_pending,
    output wire         covariance_reset_taken,
    output wire         covariance_reset_restore,
    output wire         reset_applied,     // this run starts from the reset state

    // REGISTER FILE LOADS
    output wire         tap_capture,
    output wire [2:0]   tap_index,
    output wire         covariance_capture,
    output wire [3:0]   covariance_index,
    output wire         scale_capture,
    output wire         reset_load,
    output wire         snapshot_update,
    output wire         renormalize,
    output wire [3:0]   writeback_index,
    output wire [1:0]   weight_index,
    input  wire         limit,

    // ISSUE, ONE CYCLE AFTER THE STEP IS DECODED
    output reg          issue,
    output reg  [3:0]   a_source,
    output reg  [3:0]   a_index,
    output reg  [2:0]   b_source,
    output reg  [1:0]   b_index,
    output reg          b_conjugate,
    output reg          acc_first,
    output reg          acc_last,
    output reg          acc_subtract,
    output reg          acc_conjugate,
    output reg  [1:0]   preload_select,
    output reg  [3:0]   dest,
    output reg  [3:0]   dest_index,

    // RESULT
    output wire         result_push,
    output wire [1:0]   beat_select,
    output wire [63:0]  header,
    input  wire [4:0]   result_space,

    // CLOCK GATE
    output wire         datapath_enable
);

    `include "engine_codes.vh"

    // PROGRAM STEPS
    // The steps follow the datapath latency: a sum is readable five steps
    // after its last product is decoded, four through the Newton bypass, and
    // no step waits for a result. Moving a step means checking its readers.
    localparam [7:0] PC_GAIN          = 8'd1;
    localparam [7:0] PC_QUADRATIC     = 8'd21;
    localparam [7:0] PC_NEWTON_GAIN   = 8'd31;
    localparam [7:0] PC_GAIN_VECTOR   = 8'd48;
    localparam [7:0] PC_DIAGONAL      = 8'd53;
    localparam [7:0] PC_ENTRY         = 8'd57;
    localparam [7:0] PC_RENORMALIZE   = 8'd62;
    localparam [7:0] PC_WRITEBACK     = 8'd63;
    localparam [7:0] PC_DIRECTION     = 8'd69;
    localparam [7:0] PC_CONSTRAINT    = 8'd89;
    localparam [7:0] PC_STEER_TAKEN   = 8'd94;
    localparam [7:0] PC_NEWTON_WEIGHT = 8'd99;
    localparam [7:0] PC_WEIGHTS       = 8'd116;
    localparam [7:0] PC_NORM          = 8'd120;
    localparam [7:0] PC_COMBINE       = 8'd121;
    localparam [7:0] PC_WEIGHT_WRITE  = 8'd125;

    // The final revision reads the stored prompt after the covariance loads,
    // writes the new one when the combined prompt is out, and waits for its
    // fourth beat.
    localparam [7:0] PC_PROMPT_READ   = 8'd8;
    localparam [7:0] PC_PROMPT_WRITE  = 8'd134;
    localparam [7:0] PC_PUSH          = FINAL ? 8'd149 : 8'd136;
    localparam [7:0] BEATS            = FINAL ? 8'd4 : 8'd3;
    localparam [7:0] PC_END           = PC_PUSH + BEATS;
    localparam [4:0] RESULT_BEATS     = BEATS[4:0];

    // RUN STATE
    reg        busy;
    reg        checked;
    reg        proceed;
    reg        use_reset;
    reg        running;
    reg  [7:0] pc;
    reg  [3:0] tap_requests;
    reg  [3:0] tap_captures;
    reg  [2:0] state_requests;
    reg  [2:0] state_captures;
    reg  [4:0] covariance_requests;
    reg        scale_pending;
    reg        weight_pending;
    reg  [1:0] weight_count;

    wire loading = busy & ~running;
    assign queue_take = ~busy & queue_available;

    // TAP READS
    reg [1:0] tap_valid_pipe;
    reg [2:0] tap_index_first;
    reg [2:0] tap_index_second;

    assign tap_read    = loading & ~tap_requests[3];
    assign tap_address = {channel, 1'b1, tap_requests[2:0]};

    wire tap_taken = tap_read & tap_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tap_valid_pipe <= 2'b00;
        else
            tap_valid_pipe <= {tap_valid_pipe[0], tap_taken};
    end

    always @(posedge clk) begin
        tap_index_first  <= tap_requests[2:0];
        tap_index_second <= tap_index_first;
    end

    assign tap_capture = tap_valid_pipe[1];
    assign tap_index   = tap_index_second;

    // CHANNEL-STATE READS
    // Words 10, 0, 9 and 11, in that order.
    reg [1:0] state_valid_pipe;
    reg [1:0] state_index_first;
    reg [1:0] state_index_second;

    wire       state_reading = loading & ~state_requests[2];
    wire [3:0] read_word = (state_requests[1:0] == 2'd0) ? 4'd10
                         : (state_requests[1:0] == 2'd1) ? 4'd0
                         : (state_requests[1:0] == 2'd2) ? 4'd9 : 4'd11;
    wire       state_read_taken = state_reading & state_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            state_valid_pipe <= 2'b00;
        else
            state_valid_pipe <= {state_valid_pipe[0], state_read_taken};
    end

    always @(posedge clk) begin
        state_index_first  <= state_requests[1:0];
        state_index_second <= state_index_first;
    end

    wire state_capture = state_valid_pipe[1];

    // EPOCH RECORD
    reg [15:0] window_number;
    reg [8:0]  sample_index;
    reg [15:0] code_fraction;
    reg [7:0]  epoch_count;
    reg [3:0]  epoch_start_count;

`ifdef FINAL_REVISION
    // WORD 10 AND WORD 9 CLOCKS
    wire count_word_load  = state_capture && state_index_second == 2'd0;
    wire record_word_load = state_capture && state_index_second == 2'd2;
    wire count_word_clk;
    wire record_word_clk;

    clock_gate u_count_word_gate (
        .clk         (clk),
        .enable      (count_word_load),
        .test_enable (scan_en),
        .gated_clk   (count_word_clk)
    );

    clock_gate u_record_word_gate (
        .clk         (clk),
        .enable      (record_word_load),
        .test_enable (scan_en),
        .gated_clk   (record_word_clk)
    );

    always @(posedge count_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_fraction     <= 16'd0;
            epoch_count       <= 8'd0;
            epoch_start_count <= 4'd0;
        end else begin
            code_fraction     <= state_read_data[31:16];
            epoch_count       <= state_read_data[15:8];
            epoch_start_count <= state_read_data[3:0];
        end
    end

    always @(posedge record_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_number <= 16'd0;
            sample_index  <= 9'd0;
        end else begin
            window_number <= state_read_data[31:16];
            sample_index  <= state_read_data[8:0];
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_fraction       <= 16'd0;
            epoch_count         <= 8'd0;
            epoch_start_count   <= 4'd0;
            window_number       <= 16'd0;
            sample_index        <= 9'd0;
        end else begin
            if (state_capture && state_index_second == 2'd0) begin
                code_fraction     <= state_read_data[31:16];
                epoch_count       <= state_read_data[15:8];
                epoch_start_count <= state_read_data[3:0];
            end
            if (state_capture && state_index_second == 2'd2) begin
                window_number <= state_read_data[31:16];
                sample_index  <= state_read_data[8:0];
            end
        end
    end
`endif

    // START TRACKING
    // The channel-state port serves one access a cycle, so the correlator's
    // writes of words 0 and 10 fall strictly before or after the run's reads
    // of them. The queue's flags give the order at the word-10 read, and a
    // start written up to the word-0 read is added here. A 4-bit start count
    // would take a channel started 16 times for the same start.
    wire start_here         = start_written & (written_channel == channel);
    wire word10_granted     = state_read_taken & (state_requests == 3'd0);
    wire word0_granted      = state_read_taken & (state_requests == 3'd1);
    wire after_word0        = state_requests[2] | state_requests[1];
    reg  restart_seen;        // a start was written between the epoch's word-10 write and the word-0 read
    reg  start_after_read;    // a start was written after the word-0 read

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_seen     <= 1'b0;
            start_delivered  <= 1'b0;
            start_after_read <= 1'b0;
        end else begin
            if (word10_granted)
                restart_seen <= restarted_flag;
            else if (loading && state_requests == 3'd1 && start_here)
                restart_seen <= 1'b1;

            if (word0_granted)
                start_delivered <= delivered_flag;

            if (queue_take)
                start_after_read <= 1'b0;
            else if (after_word0 && start_here)
                start_after_read <= 1'b1;
        end
    end

    assign deliver_current = ~start_after_read;

    // START CHECK
    // The check runs in the cycle after word 0 is captured. A covariance
    // reset is sampled and cleared in that same cycle, so that a mark set
    // one cycle later stays pending.
    wire check_now = loading & ~checked & (state_captures >= 3'd2);
    wire same_start = ~restart_seen;
    wire reset_now = check_now & same_start & covariance_reset_pending[channel];

    assign covariance_reset_taken = reset_now;
    assign reset_load             = reset_now;
    assign reset_applied          = use_reset;
    assign restart_set            = check_now & ~same_start;
    assign steer_tag              = {channel, epoch_start_count, epoch_count};

    assign scale_capture = state_capture & (state_index_second == 2'd3) & ~use_reset & ~reset_now;

    // COVARIANCE READS AND WRITES
    // The port is driven from registers, so a read reaches the capture three
    // cycles after it is counted here. Write data is registered beside it.
    reg       covariance_enable_port;
    reg       covariance_write_port;
    reg [8:0] covariance_address_port;
    reg [2:0] covariance_valid_pipe;
    reg [3:0] covariance_index_first;
    reg [3:0] covariance_index_second;
    reg [3:0] covariance_index_third;

    wire covariance_reading = busy & ~covariance_requests[4];
    wire writeback_active   = running & (pc >= PC_WRITEBACK) & (pc < PC_WRITEBACK + 8'd16);

    wire       port_enable_next;
    wire       port_write_next;
    wire [8:0] port_address_next;
    wire [8:0] run_address = {channel, writeback_active ? writeback_index : covariance_requests[3:0]};

    // The prompt word of the final revision is {4'b1111, channel}, a word of
    // the channels that are never built.
    generate
        if (FINAL) begin : g_prompt
            wire prompt_access;

            assign prompt_read       = running & (pc == PC_PROMPT_READ);
            assign prompt_write      = running & (pc == PC_PROMPT_WRITE);
            assign prompt_access     = (prompt_read & prompt_stored) | prompt_write;
            assign port_enable_next  = covariance_reading | writeback_active | prompt_access;
            assign port_write_next   = writeback_active | prompt_write;
            assign port_address_next = prompt_access ? {4'b1111, channel} : run_address;
        end else begin : g_no_prompt
            assign prompt_read       = 1'b0;
            assign prompt_write      = 1'b0;
            assign port_enable_next  = covariance_reading | writeback_active;
            assign port_write_next   = writeback_active;
            assign port_address_next = run_address;
        end
    endgenerate

    assign writeback_index    = pc[3:0] - PC_WRITEBACK[3:0];
    assign covariance_enable  = covariance_enable_port;
    assign covariance_write   = covariance_write_port;
    assign covariance_address = covariance_address_port;

`ifdef FINAL_REVISION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            covariance_enable_port <= 1'b0;
            covariance_write_port  <= 1'b0;
            covariance_valid_pipe  <= 3'b000;
        end else begin
            covariance_enable_port <= port_enable_next;
            covariance_write_port  <= port_write_next;
            covariance_valid_pipe  <= {covariance_valid_pipe[1:0], covariance_reading};
        end
    end

    // The address register is clocked only when its next value differs.
    wire covariance_address_load = (port_address_next != covariance_address_port);
    wire covariance_address_clk;

    clock_gate u_covariance_address_gate (
        .clk         (clk),
        .enable      (covariance_address_load),
        .test_enable (scan_en),
        .gated_clk   (covariance_address_clk)
    );

    always @(posedge covariance_address_clk or negedge rst_n) begin
        if (!rst_n)
            covariance_address_port <= 9'd0;
        else
            covariance_address_port <= port_address_next;
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            covariance_enable_port  <= 1'b0;
            covariance_write_port   <= 1'b0;
            covariance_address_port <= 9'd0;
            covariance_valid_pipe   <= 3'b000;
        end else begin
            covariance_enable_port  <= port_enable_next;
            covariance_write_port   <= port_write_next;
            covariance_address_port <= port_address_next;
            covariance_valid_pipe   <= {covariance_valid_pipe[1:0], covariance_reading};
        end
    end
`endif

    always @(posedge clk) begin
        covariance_index_first  <= covariance_requests[3:0];
        covariance_index_second <= covariance_index_first;
        covariance_index_third  <= covariance_index_second;
    end

    assign covariance_capture = covariance_valid_pipe[2] & ~use_reset & ~reset_now;
    assign covariance_index   = covariance_index_third;

    // PROGRAM START AND STALLS
    // Covariance words are not counted. Their reads start with the run and
    // never wait, so every word arrives before the first product that needs it.
    wire loads_done = (tap_captures == 4'd8) & (state_captures == 3'd4)
                    & (covariance_requests == 5'd16) & (covariance_valid_pipe == 3'b000);
    wire guard_hold;
    wire start_program = loading & checked & proceed & ~guard_hold & (tap_captures == 4'd8) & (state_captures == 3'd4);
    wire drop_done     = loading & checked & ~proceed & loads_done;
`ifdef BASE_STEPPING_1
    // A marked run leaves the engine as a dropped one, in its loss cycle.
    // It never runs, so running needs no clear for it.
    wire stepping_lost;
    wire run_drop      = loading & checked & (~proceed | stepping_lost) & loads_done;
`endif

    // EPOCH GUARD
    // A closing of the run's channel while the run still reads could leave
    // it with words of two epochs, and its epoch_valid after the take queues
    // the channel again. Such a run is marked and dropped where its program
    // would start. It still takes its steering vector, because steering
    // accepts no new request while it holds one.
    wire guard_drop;
    wire discard_end;

    generate
        if (FINAL) begin : g_guard
            reg  marked;
            reg  discarding;
            wire reads_open    = tap_read | state_reading;
            wire closing_match = (closing_valid & (closing_channel == channel))
                               | (epoch_valid & (epoch_channel == channel));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    marked     <= 1'b0;
                    discarding <= 1'b0;
                end else begin
                    if (queue_take)
                        marked <= queue_collision;
                    else if (reads_open & closing_match)
                        marked <= 1'b1;

                    if (guard_drop)
                        discarding <= 1'b1;
                    else if (discard_end)
                        discarding <= 1'b0;
                end
            end

            assign guard_hold  = marked;
            assign guard_drop  = loading & checked & proceed & marked & ~discarding
                               & (tap_captures == 4'd8) & (state_captures == 3'd4);
            assign discard_end = discarding & steer_valid & loads_done;
`ifdef BASE_STEPPING_1
        end else begin : g_stepping_guard
            // EPOCH GUARD, BASE STEPPING 1
            // The final revision's marks, made from registers. A take that
            // pops the queue while epoch_valid is high is seen in the next
            // cycle by take_epoch, with the run's channel loaded;
            // epoch_channel holds until the next closing ends. A marked run
            // never starts its program. Once its loads are in and its
            // steering vector has come, it ends in the first later cycle
            // without epoch_valid that follows a cycle in which the command
            // input is not busy: it takes the vector, gives its epoch to the
            // queue as an epoch of its channel, and gives a covariance reset
            // that it took back to the command input. That loss cycle is
            // chosen one cycle ahead and held in lost_ready, whose output
            // steers the queue's inputs directly, because the queue's own
            // logic behind them is long.
            reg  marked;
            reg  take_epoch;
            reg  lost_ready;
            wire reads_open    = tap_read | state_reading;
            wire closing_match = (closing_valid & (closing_channel == channel))
                               | ((epoch_valid | take_epoch) & (epoch_channel == channel));
            wire loads_in      = tap_captures[3] & state_captures[2] & covariance_requests[4]
                               & (covariance_valid_pipe == 3'b000);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    marked     <= 1'b0;
                    take_epoch <= 1'b0;
                    lost_ready <= 1'b0;
                end else begin
                    marked     <= busy & (marked | (reads_open & closing_match));
                    take_epoch <= ~busy & queue_occupied & epoch_valid;
                    lost_ready <= busy & marked & proceed & loads_in & steer_valid & ~stepping_lost
                                & ~epoch_valid_next & ~command_busy;
                end
            end

            assign guard_hold    = marked;
            assign guard_drop    = 1'b0;
            assign discard_end   = 1'b0;
            assign stepping_lost = lost_ready;
        end
`else
        end else begin : g_no_guard
            assign guard_hold  = 1'b0;
            assign guard_drop  = 1'b0;
            assign discard_end = 1'b0;
        end
`endif
    endgenerate

`ifdef BASE_STEPPING_1
    assign epoch_lost               = stepping_lost;
    assign run_dropped              = 1'b0;
    assign covariance_reset_restore = stepping_lost & use_reset;
`else
    assign epoch_lost               = guard_drop;
    assign run_dropped              = FINAL ? drop_done : 1'b0;
    assign covariance_reset_restore = guard_drop & use_reset;
`endif
    wire executing     = running | start_program;

    // Both waits use registered conditions, to keep the compares out of the
    // issue path. The space can only grow while the engine does not push.
    reg steer_ready;
    reg space_ready;

    wire steer_match = steer_valid & (steer_vector_tag == steer_tag);
    wire wait_steer  = (pc == PC_DIRECTION) & ~steer_ready;
    wire wait_space  = (pc == PC_PUSH) & ~space_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_ready <= 1'b0;
            space_ready <= 1'b0;
        end else begin
            steer_ready <= steer_match & ~steer_taken;
            space_ready <= (result_space >= RESULT_BEATS) & ~result_push;
        end
    end

    wire stall    = wait_steer | wait_space;
    wire advance  = executing & ~stall & (pc != PC_END);
    wire finished = running & (pc == PC_END) & ~scale_pending & ~weight_pending;

    assign snapshot_update = executing & (pc == 8'd0);
    assign renormalize     = running & (pc == PC_RENORMALIZE);

`ifdef BASE_STEPPING_1
    assign steer_taken = (running & ((pc == PC_STEER_TAKEN) | ((pc == PC_DIRECTION) & steer_valid & ~steer_match)))
                       | stepping_lost;
`else
    assign steer_taken = (running & ((pc == PC_STEER_TAKEN) | ((pc == PC_DIRECTION) & steer_valid & ~steer_match)))
                       | discard_end;
`endif

    // RESULT OUTPUT
    wire pushing = running & ~stall & (pc >= PC_PUSH) & (pc < PC_PUSH + BEATS);

    assign result_push = pushing;
    assign beat_select = pc[1:0] - PC_PUSH[1:0];
    assign deliver     = pushing & (pc == PC_PUSH);

    wire first_epoch = (epoch_count == 8'd0) & ~start_delivered;

    assign header = {channel, epoch_start_count, overrun_flag, restart_flag, limit, first_epoch,
                     epoch_count, window_number, sample_index, code_fraction, 2'b00};

    // CHANNEL-STATE WRITES
    wire writing_scale  = scale_pending;
    wire writing_weight = weight_pending & ~scale_pending;

    assign state_request      = state_reading | writing_scale | writing_weight;
    assign state_write        = ~state_reading & (writing_scale | writing_weight);
    assign state_write_weight = ~writing_scale;
    assign state_address      = state_reading ? {channel, read_word}
                              : writing_scale ? {channel, 4'd11}
                              : {channel, 2'b11, weight_count};
    assign weight_index       = weight_count;

    // CONTROL REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy                <= 1'b0;
            channel             <= 5'd0;
            checked             <= 1'b0;
            proceed             <= 1'b0;
            use_reset           <= 1'b0;
            running             <= 1'b0;
            pc                  <= 8'd0;
            tap_requests        <= 4'd0;
            tap_captures        <= 4'd0;
            state_requests      <= 3'd0;
            state_captures      <= 3'd0;
            covariance_requests <= 5'd0;
            scale_pending       <= 1'b0;
            weight_pending      <= 1'b0;
            weight_count        <= 2'd0;
            steer_request       <= 1'b0;
        end else begin
            steer_request <= check_now & same_start;

            if (queue_take) begin
                busy                <= 1'b1;
                channel             <= queue_channel;
                checked             <= 1'b0;
                proceed             <= 1'b0;
                use_reset           <= 1'b0;
                running             <= 1'b0;
                pc                  <= 8'd0;
                tap_requests        <= 4'd0;
                tap_captures        <= 4'd0;
                state_requests      <= 3'd0;
                state_captures      <= 3'd0;
                covariance_requests <= 5'd0;
            end else begin
                if (tap_taken)
                    tap_requests <= tap_requests + 4'd1;
                if (tap_capture)
                    tap_captures <= tap_captures + 4'd1;
                if (state_read_taken)
                    state_requests <= state_requests + 3'd1;
                if (state_capture)
                    state_captures <= state_captures + 3'd1;
                if (covariance_reading)
                    covariance_requests <= covariance_requests + 5'd1;

                if (check_now) begin
                    checked   <= 1'b1;
                    proceed   <= same_start;
                    use_reset <= reset_now;
                end

                if (start_program)
                    running <= 1'b1;
                if (advance)
                    pc <= pc + 8'd1;

`ifdef BASE_STEPPING_1
                if (run_drop || finished)
                    busy    <= 1'b0;
                if (drop_done || finished)
                    running <= 1'b0;
`else
                if (drop_done || finished || discard_end) begin
                    busy    <= 1'b0;
                    running <= 1'b0;
                end
`endif
            end

            if (running && pc == PC_WRITEBACK && !stall)
                scale_pending <= 1'b1;
            else if (writing_scale && state_grant)
                scale_pending <= 1'b0;

            if (running && pc == PC_WEIGHT_WRITE && !stall) begin
                weight_pending <= 1'b1;
                weight_count   <= 2'd0;
            end else if (writing_weight && state_grant) begin
                weight_count <= weight_count + 2'd1;
                if (weight_count == 2'd3)
                    weight_pending <= 1'b0;
            end
        end
    end

    assign datapath_enable = busy | queue_take;

    // PROGRAM
    function [3:0] entry;
        input [1:0] row;
        input [1:0] column;
        reg   [1:0] low;
        reg   [1:0] high;
        begin
            low  = (row < column) ? row : column;
            high = (row < column) ? column : row;
            case ({low, high})
                4'b0000: entry = 4'd0;
                4'b0001: entry = 4'd1;
                4'b0010: entry = 4'd2;
                4'b0011: entry = 4'd3;
                4'b0101: entry = 4'd4;
                4'b0110: entry = 4'd5;
                4'b0111: entry = 4'd6;
                4'b1010: entry = 4'd7;
                4'b1011: entry = 4'd8;
                default: entry = 4'd9;
            endcase
        end
    endfunction

    // COVARIANCE TIMES A VECTOR
    // The gain step (P x) and the weight direction (P a) differ only in the
    // vector. Row offset[3:2] of P is taken against element offset[1:0], with
    // the lower triangle read as the conjugate of the upper.
    function [24:0] covariance_product;
        input [7:0] position;
        input [2:0] vector_source;
        reg         lower;
        begin
            lower = position[3:2] > position[1:0];
            covariance_product = {A_ENTRY, entry(position[3:2], position[1:0]), vector_source, position[1:0], lower,
                                  lower, position[1:0] == 2'd0, position[1:0] == 2'd3, DEST_VECTOR,
                                  {2'b00, position[3:2]}};
        end
    endfunction

    // Upper entries of the update, in word order: 01 02 03 12 13 23.
    reg [1:0] pair_row;
    reg [1:0] pair_column;
    reg [7:0] step;

    always @(*) begin
        step = pc - PC_ENTRY;
        case (step[3:1])
            3'd0:    begin pair_row = 2'd0; pair_column = 2'd1; end
            3'd1:    begin pair_row = 2'd0; pair_column = 2'd2; end
            3'd2:    begin pair_row = 2'd0; pair_column = 2'd3; end
            3'd3:    begin pair_row = 2'd1; pair_column = 2'd2; end
            3'd4:    begin pair_row = 2'd1; pair_column = 2'd3; end
            default: begin pair_row = 2'd2; pair_column = 2'd3; end
        endcase
    end

    reg       decode_issue;
    reg [3:0] decode_a_source;
    reg [3:0] decode_a_index;
    reg [2:0] decode_b_source;
    reg [1:0] decode_b_index;
    reg       decode_b_conjugate;
    reg       decode_acc_first;
    reg       decode_acc_last;
    reg       decode_acc_subtract;
    reg       decode_acc_conjugate;
    reg [1:0] decode_preload_select;
    reg [3:0] decode_dest;
    reg [3:0] decode_dest_index;

    reg [7:0] offset;

    always @(*) begin
        decode_issue          = 1'b0;
        decode_a_source       = 4'd0;
        decode_a_index        = 4'd0;
        decode_b_source       = 3'd0;
        decode_b_index        = 2'd0;
        decode_b_conjugate    = 1'b0;
        decode_acc_first      = 1'b1;
        decode_acc_last       = 1'b1;
        decode_acc_subtract   = 1'b0;
        decode_acc_conjugate  = 1'b0;
        decode_preload_select = PRELOAD_ZERO;
        decode_dest           = DEST_NONE;
        decode_dest_index     = 4'd0;
        offset                = 8'd0;

        if (executing && !stall) begin
            // FORGETTING
            if (pc == 8'd0) begin
                decode_issue    = 1'b1;
                decode_a_source = A_SCALE;
                decode_b_source = B_FORGETTING;
                decode_dest     = DEST_SCALE;
            end

            // GAIN
            if (pc >= PC_GAIN && pc < PC_GAIN + 8'd16) begin
                decode_issue = 1'b1;
                {decode_a_source, decode_a_index, decode_b_source, decode_b_index, decode_b_conjugate,
                 decode_acc_conjugate, decode_acc_first, decode_acc_last, decode_dest,
                 decode_dest_index} = covariance_product(pc - PC_GAIN, B_SNAPSHOT);
            end

            // QUADRATIC FORM
            if (pc >= PC_QUADRATIC && pc < PC_QUADRATIC + 8'd4) begin
                offset             = pc - PC_QUADRATIC;
                decode_issue       = 1'b1;
                decode_a_source    = A_VECTOR;
                decode_a_index     = {2'b00, offset[1:0]};
                decode_b_source    = B_SNAPSHOT;
                decode_b_index     = offset[1:0];
                decode_b_conjugate = 1'b1;
                decode_acc_first   = offset[1:0] == 2'd0;
                decode_acc_last    = offset[1:0] == 2'd3;
                decode_dest        = DEST_QUADRATIC;
            end

            // NEWTON STEPS
            if ((pc >= PC_NEWTON_GAIN && pc < PC_NEWTON_GAIN + 8'd16)
                || (pc >= PC_NEWTON_WEIGHT && pc < PC_NEWTON_WEIGHT + 8'd16)) begin
                offset = (pc >= PC_NEWTON_WEIGHT) ? pc - PC_NEWTON_WEIGHT : pc - PC_NEWTON_GAIN;
                if (offset[1:0] == 2'd0) begin
                    decode_issue = 1'b1;
                    if (!offset[2]) begin
                        decode_a_source       = A_DENOMINATOR;
                        decode_b_source       = (offset[3] ? B_BYPASS : B_ESTIMATE);
                        decode_preload_select = PRELOAD_TWO;
                        decode_acc_subtract   = 1'b1;
                        decode_dest           = DEST_ERROR;
                    end else begin
                        decode_a_source = A_ERROR;
                        decode_b_source = B_ESTIMATE;
                        decode_dest     = DEST_ESTIMATE;
                    end
                end
            end

            // GAIN VECTOR
            if (pc >= PC_GAIN_VECTOR && pc < PC_GAIN_VECTOR + 8'd4) begin
                offset            = pc - PC_GAIN_VECTOR;
                decode_issue      = 1'b1;
                decode_a_source   = A_VECTOR;
                decode_a_index    = {2'b00, offset[1:0]};
                decode_b_source   = B_ESTIMATE;
                decode_dest       = DEST_GAIN;
                decode_dest_index = {2'b00, offset[1:0]};
            end

            // RANK-ONE UPDATE, DIAGONAL
            if (pc >= PC_DIAGONAL && pc < PC_DIAGONAL + 8'd4) begin
                offset                = pc - PC_DIAGONAL;
                decode_issue          = 1'b1;
                decode_a_source       = A_VECTOR;
                decode_a_index        = {2'b00, offset[1:0]};
                decode_b_source       = B_GAIN;
                decode_b_index        = offset[1:0];
                decode_b_conjugate    = 1'b1;
                decode_acc_subtract   = 1'b1;
                decode_preload_select = PRELOAD_DIAGONAL;
                decode_dest           = DEST_DIAGONAL;
                decode_dest_index     = entry(offset[1:0], offset[1:0]);
            end

            // RANK-ONE UPDATE, ABOVE THE DIAGONAL
            // Both halves of the outer product are subtracted, g_i h_j* and
            // then (g_j h_i*)*, so the rounding of h stays Hermitian.
            if (pc >= PC_ENTRY && pc < PC_ENTRY + 8'd12) begin
                decode_issue          = 1'b1;
                decode_a_source       = A_VECTOR;
                decode_a_index        = {2'b00, step[0] ? pair_column : pair_row};
                decode_b_source       = B_GAIN;
                decode_b_index        = step[0] ? pair_row : pair_column;
                decode_b_conjugate    = 1'b1;
                decode_acc_subtract   = 1'b1;
                decode_acc_conjugate  = step[0];
                decode_acc_first      = ~step[0];
                decode_acc_last       = step[0];
                decode_preload_select = PRELOAD_ENTRY;
                decode_dest           = DEST_ENTRY;
                decode_dest_index     = entry(pair_row, pair_column);
            end

            // WEIGHT DIRECTION
            if (pc >= PC_DIRECTION && pc < PC_DIRECTION + 8'd16) begin
                decode_issue = 1'b1;
                {decode_a_source, decode_a_index, decode_b_source, decode_b_index, decode_b_conjugate,
                 decode_acc_conjugate, decode_acc_first, decode_acc_last, decode_dest,
                 decode_dest_index} = covariance_product(pc - PC_DIRECTION, B_STEERING);
            end

            // CONSTRAINT
            if (pc >= PC_CONSTRAINT && pc < PC_CONSTRAINT + 8'd4) begin
                offset             = pc - PC_CONSTRAINT;
                decode_issue       = 1'b1;
                decode_a_source    = A_VECTOR;
                decode_a_index     = {2'b00, offset[1:0]};
                decode_b_source    = B_STEERING;
                decode_b_index     = offset[1:0];
                decode_b_conjugate = 1'b1;
                decode_acc_first   = offset[1:0] == 2'd0;
                decode_acc_last    = offset[1:0] == 2'd3;
                decode_dest        = DEST_CONSTRAINT;
            end

            // WEIGHTS
            if (pc >= PC_WEIGHTS && pc < PC_WEIGHTS + 8'd4) begin
                offset            = pc - PC_WEIGHTS;
                decode_issue      = 1'b1;
                decode_a_source   = A_VECTOR;
                decode_a_index    = {2'b00, offset[1:0]};
                decode_b_source   = B_ESTIMATE;
                decode_dest       = DEST_WEIGHT;
                decode_dest_index = {2'b00, offset[1:0]};
            end

            // NORMALIZATION
            if (pc == PC_NORM) begin
                decode_issue    = 1'b1;
                decode_a_source = A_SCALE;
                decode_b_source = B_ESTIMATE;
                decode_dest     = DEST_NORM;
            end

            // COMBINE
            if (pc >= PC_COMBINE && pc < PC_COMBINE + 8'd12) begin
                offset             = pc - PC_COMBINE;
                decode_issue       = 1'b1;
                decode_a_source    = A_EARLY + {2'b00, offset[3:2]};
                decode_a_index     = {2'b00, offset[1:0]};
                decode_b_source    = B_GAIN;
                decode_b_index     = offset[1:0];
                decode_b_conjugate = 1'b1;
                decode_acc_first   = offset[1:0] == 2'd0;
                decode_acc_last    = offset[1:0] == 2'd3;
                decode_dest        = DEST_COMBINE;
                decode_dest_index  = {2'b00, offset[3:2]};
            end
        end
    end


    // ISSUE REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue          <= 1'b0;
            a_source       <= 4'd0;
            a_index        <= 4'd0;
            b_source       <= 3'd0;
            b_index        <= 2'd0;
            b_conjugate    <= 1'b0;
            acc_first      <= 1'b0;
            acc_last       <= 1'b0;
            acc_subtract   <= 1'b0;
            acc_conjugate  <= 1'b0;
            preload_select <= 2'd0;
            dest           <= 4'd0;
            dest_index     <= 4'd0;
        end else begin
            issue          <= decode_issue;
            a_source       <= decode_a_source;
            a_index        <= decode_a_index;
            b_source       <= decode_b_source;
            b_index        <= decode_b_index;
            b_conjugate    <= decode_b_conjugate;
            acc_first      <= decode_acc_first;
            acc_last       <= decode_acc_last;
            acc_subtract   <= decode_acc_subtract;
            acc_conjugate  <= decode_acc_conjugate;
            preload_select <= decode_preload_select;
            dest           <= decode_dest;
            dest_index     <= decode_dest_index;
        end
    end

endmodule
