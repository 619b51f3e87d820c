// Unit testbench of command decode, pending marks, errors and cmd_ready.
`timescale 1ns / 1ps

module command_input_tb;

    localparam CHANNELS = 24;

    localparam OPCODE_NOP              = 4'd0;
    localparam OPCODE_START            = 4'd1;
    localparam OPCODE_STOP             = 4'd2;
    localparam OPCODE_CARRIER_RATE     = 4'd3;
    localparam OPCODE_CODE_RATE        = 4'd4;
    localparam OPCODE_LINE_OF_SIGHT    = 4'd5;
    localparam OPCODE_ATTITUDE_ROW     = 4'd6;
    localparam OPCODE_ATTITUDE_COMMIT  = 4'd7;
    localparam OPCODE_COVARIANCE_RESET = 4'd8;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #6.109 clk = !clk;

    // DUT
    reg         cmd_valid = 1'b0;
    reg  [63:0] cmd_data = 64'd0;
    wire        cmd_ready;
    wire        state_request;
    wire [8:0]  state_address;
    wire [31:0] state_write_data;
    reg         grant_enable = 1'b0;
    wire        state_grant = state_request && grant_enable;
    wire [31:0] start_pending;
    wire [31:0] stop_pending;
    wire [31:0] covariance_reset_pending;
    reg         start_taken = 1'b0;
    reg         stop_taken = 1'b0;
    reg  [4:0]  taken_channel = 5'd0;
    reg         covariance_reset_taken = 1'b0;
    reg  [4:0]  covariance_reset_channel = 5'd0;
    wire        attitude_write;
    wire [1:0]  attitude_row;
    wire [47:0] attitude_data;
    wire        attitude_commit;
    wire [15:0] error_count;

    command_input #(
        .CHANNELS (CHANNELS)
    ) dut (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .cmd_valid                (cmd_valid),
        .cmd_data                 (cmd_data),
        .cmd_ready                (cmd_ready),
        .state_request            (state_request),
        .state_address            (state_address),
        .state_write_data         (state_write_data),
        .state_grant              (state_grant),
        .start_pending            (start_pending),
        .stop_pending             (stop_pending),
        .covariance_reset_pending (covariance_reset_pending),
        .start_taken              (start_taken),
        .stop_taken               (stop_taken),
        .taken_channel            (taken_channel),
        .covariance_reset_taken   (covariance_reset_taken),
        .covariance_reset_restore (1'b0),
        .covariance_reset_channel (covariance_reset_channel),
        .attitude_write           (attitude_write),
        .attitude_row             (attitude_row),
        .attitude_data            (attitude_data),
        .attitude_commit          (attitude_commit),
        .error_count              (error_count)
    );

    // TEST CONTROLS
    integer errors = 0;
    integer valid_rate = 70;      // percent of cycles a beat is offered
    integer grant_rate = 50;      // percent of cycles a request is granted
    integer take_rate = 10;       // percent of cycles a random mark is taken
    integer error_rate = 10;      // percent of commands that are refused
    reg     collide = 1'b0;       // takes aimed at the retiring command
    reg     clear_marks = 1'b0;   // takes of every mark of clear_channel
    reg [4:0] clear_channel = 5'd0;
    reg     only_nop = 1'b0;
    reg     only_errors = 1'b0;
    reg     sending = 1'b0;
    integer taken_total = 0;
    integer retired_total = 0;
    integer collisions = 0;
    integer cycles_since_release = 0;

    // MODEL STATE
    reg [63:0]  accepted [$];     // taken, not yet retired
    reg [31:0]  memory [0:511];
    reg [31:0]  start_word [0:31];
    reg [CHANNELS-1:0] model_start;
    reg [CHANNELS-1:0] model_stop;
    reg [CHANNELS-1:0] model_covariance;
    reg [15:0]  model_errors;
    reg         line_second;      // first word of a line of sight seen
    reg         delayed_stop;     // effects of the command retired last cycle
    reg         delayed_covariance;
    reg         delayed_commit;
    reg [4:0]   delayed_channel;
    reg         shown_request;
    reg [8:0]   shown_address;
    reg [31:0]  shown_data;

    function automatic [63:0] random_command;
        reg [3:0]  opcode;
        reg [4:0]  channel;
        reg [47:0] payload;
        begin
            payload = {$urandom, $urandom};
            if (only_nop) begin
                opcode = OPCODE_NOP;
                channel = $urandom;
            end else if (only_errors || $urandom_range(99) < error_rate) begin
                case ($urandom_range(2))
                    0: begin
                        opcode = 4'd9 + $urandom_range(6);
                        channel = $urandom;
                    end
                    1: begin
                        opcode = OPCODE_START + $urandom_range(5);
                        if (opcode == OPCODE_ATTITUDE_ROW)
                            opcode = OPCODE_COVARIANCE_RESET;
                        channel = CHANNELS + $urandom_range(31 - CHANNELS);
                    end
                    default: begin
                        opcode = OPCODE_ATTITUDE_ROW;
                        channel = 3 + $urandom_range(28);
                    end
                endcase
            end else begin
                opcode = $urandom_range(8);
                channel = (opcode == OPCODE_ATTITUDE_ROW) ? $urandom_range(2) : $urandom_range(CHANNELS - 1);
                // Few channels, so that marks and takes meet often.
                if (opcode != OPCODE_ATTITUDE_ROW && $urandom_range(1) == 1)
                    channel = $urandom_range(3);
            end
            random_command = {opcode, channel, 7'd0, payload};
        end
    endfunction

    function automatic command_error(input [63:0] command);
        reg [3:0] opcode;
        reg [4:0] channel;
        begin
            opcode = command[63:60];
            channel = command[59:55];
            case (opcode)
                OPCODE_NOP, OPCODE_ATTITUDE_COMMIT: command_error = 1'b0;
                OPCODE_ATTITUDE_ROW:                command_error = channel > 2;
                OPCODE_START, OPCODE_STOP, OPCODE_CARRIER_RATE, OPCODE_CODE_RATE,
                OPCODE_LINE_OF_SIGHT, OPCODE_COVARIANCE_RESET:
                                                    command_error = channel >= CHANNELS;
                default:                            command_error = 1'b1;
            endcase
        end
    endfunction

    task automatic fail(input string message);
        $error("%0t: %s", $time, message);
        errors = errors + 1;
    endtask

    // COMMAND STREAM
    // A beat is held until it is taken.
    always @(posedge clk) begin : stream
        reg taken;
        taken = cmd_valid && cmd_ready;
        if (taken) begin
            accepted.push_back(cmd_data);
            taken_total = taken_total + 1;
        end
        #1;
        if (cmd_valid && !taken) begin
            cmd_valid <= 1'b1;
        end else if (sending && $urandom_range(99) < valid_rate) begin
            cmd_valid <= 1'b1;
            cmd_data  <= random_command();
        end else begin
            cmd_valid <= 1'b0;
        end
    end

    // ARBITER AND TAKES
    always @(posedge clk) begin
        #1;
        grant_enable <= $urandom_range(99) < grant_rate;
        #1;
        start_taken <= 1'b0;
        stop_taken <= 1'b0;
        covariance_reset_taken <= 1'b0;
        if (clear_marks) begin
            taken_channel <= clear_channel;
            covariance_reset_channel <= clear_channel;
            start_taken <= 1'b1;
            stop_taken <= 1'b1;
            covariance_reset_taken <= 1'b1;
        end else if (collide && (dut.stop_strobe || dut.covariance_strobe)) begin
            taken_channel <= dut.strobe_channel;
            covariance_reset_channel <= dut.strobe_channel;
            case ($urandom_range(2))
                0: start_taken <= 1'b1;
                1: stop_taken <= 1'b1;
                default: covariance_reset_taken <= 1'b1;
            endcase
            collisions = collisions + 1;
        end else if (collide && dut.pop && !dut.head_error && $urandom_range(1) == 1) begin
            taken_channel <= dut.head_channel;
            covariance_reset_channel <= dut.head_channel;
            case ($urandom_range(2))
                0: start_taken <= 1'b1;
                1: stop_taken <= 1'b1;
                default: covariance_reset_taken <= 1'b1;
            endcase
            collisions = collisions + 1;
        end else if ($urandom_range(99) < take_rate) begin
            taken_channel <= $urandom_range(3);
            covariance_reset_channel <= $urandom_range(CHANNELS - 1);
            start_taken <= $urandom_range(1);
            stop_taken <= $urandom_range(1);
            covariance_reset_taken <= $urandom_range(1);
        end
    end

    // MODEL AND CHECKS
    always @(posedge clk or negedge rst_n) begin : model
        reg [63:0] command;
        reg [3:0]  opcode;
        reg [4:0]  channel;
        reg [47:0] payload;
        reg [CHANNELS-1:0] next_start;
        reg [CHANNELS-1:0] next_stop;
        reg [CHANNELS-1:0] next_covariance;
        reg        written;
        integer    index;

        if (!rst_n) begin
            accepted.delete();
            model_start = 0;
            model_stop = 0;
            model_covariance = 0;
            model_errors = 0;
            line_second = 1'b0;
            shown_request = 1'b0;
            delayed_stop = 1'b0;
            delayed_covariance = 1'b0;
            delayed_commit = 1'b0;
            cycles_since_release = 0;
        end else begin
            cycles_since_release = cycles_since_release + 1;

            // outputs of the cycle that ends here
            if (start_pending[CHANNELS-1:0] !== model_start ||
                stop_pending[CHANNELS-1:0] !== model_stop ||
                covariance_reset_pending[CHANNELS-1:0] !== model_covariance)
                fail($sformatf("marks: start %h/%h stop %h/%h covariance %h/%h",
                               start_pending, model_start, stop_pending, model_stop,
                               covariance_reset_pending, model_covariance));
            if (start_pending[31:CHANNELS] !== 0 || stop_pending[31:CHANNELS] !== 0 ||
                covariance_reset_pending[31:CHANNELS] !== 0)
                fail("marks above the last channel");
            if (error_count !== model_errors)
                fail($sformatf("error count %0d, expected %0d", error_count, model_errors));
            if ($isunknown({cmd_ready, state_request, attitude_write, attitude_commit}))
                fail("unknown control output");
            if (cycles_since_release == 1 && cmd_ready !== 1'b0)
                fail("cmd_ready high in the first cycle after reset");
            if (dut.queue_count > 4)
                fail("queue overflow");

            // a held request must not change
            if (shown_request && (!state_request || state_address !== shown_address ||
                                  state_write_data !== shown_data))
                fail("state request changed before its grant");
            shown_request = state_request && !state_grant;
            shown_address = state_address;
            shown_data    = state_write_data;

            next_start = model_start;
            next_stop = model_stop;
            next_covariance = model_covariance;
            for (index = 0; index < CHANNELS; index = index + 1) begin
                if (start_taken && taken_channel == index)
                    next_start[index] = 1'b0;
                if (stop_taken && taken_channel == index)
                    next_stop[index] = 1'b0;
                if (covariance_reset_taken && covariance_reset_channel == index)
                    next_covariance[index] = 1'b0;
            end

            // STOP, COVARIANCE_RESET and the attitude strobes act one cycle
            // after their command leaves the queue.
            // An attitude row strobes in the cycle it leaves the queue.
            if (attitude_write !== (dut.pop && accepted.size() != 0 && !command_error(accepted[0]) &&
                                    accepted[0][63:60] == OPCODE_ATTITUDE_ROW))
                fail("attitude write strobe");
            if (attitude_write && (attitude_row !== accepted[0][56:55] ||
                                   attitude_data !== accepted[0][47:0]))
                fail("attitude row data");
            if (attitude_commit !== delayed_commit)
                fail("attitude commit strobe");
            if (delayed_stop) begin
                next_stop[delayed_channel] = 1'b1;
                next_start[delayed_channel] = 1'b0;
            end
            if (delayed_covariance)
                next_covariance[delayed_channel] = 1'b1;
            delayed_stop = 1'b0;
            delayed_covariance = 1'b0;
            delayed_commit = 1'b0;

            // the granted write must be the next word of the head command
            written = state_request && state_grant;
            command = (accepted.size() != 0) ? accepted[0] : 64'd0;
            opcode  = command[63:60];
            channel = command[59:55];
            payload = command[47:0];
            if (written) begin
                memory[state_address] = state_write_data;
                if (accepted.size() == 0)
                    fail("state write with no command");
                else case (opcode)
                    OPCODE_CARRIER_RATE:
                        if (state_address !== {channel, 4'd2} || state_write_data !== payload[31:0])
                            fail("carrier rate write");
                    OPCODE_CODE_RATE:
                        if (state_address !== {channel, 4'd4} || state_write_data !== payload[31:0])
                            fail("code rate write");
                    OPCODE_START:
                        if (state_address !== {channel, 4'd6} || state_write_data !== payload[31:0])
                            fail("start word write");
                    OPCODE_LINE_OF_SIGHT:
                        if (!line_second &&
                            (state_address !== {channel, 4'd7} || state_write_data !== payload[47:16]))
                            fail("line of sight x and y write");
                        else if (line_second &&
                                 (state_address !== {channel, 4'd8} ||
                                  state_write_data !== {payload[15:0], 16'd0}))
                            fail("line of sight z write");
                    default:
                        fail("state write for a command that has none");
                endcase
            end

            if (!dut.pop) begin
                if (written && opcode == OPCODE_LINE_OF_SIGHT) begin
                    if (line_second)
                        fail("line of sight z word granted without retiring");
                    line_second = 1'b1;
                end else if (written) begin
                    fail("state write granted without retiring its command");
                end
            end else if (accepted.size() == 0) begin
                fail("command retired that was never taken");
            end else begin
                void'(accepted.pop_front());
                retired_total = retired_total + 1;
                if (dut.head !== {command[63:55], command[47:0]})
                    fail("retired command out of order");
                if (command_error(command)) begin
                    if (model_errors != 16'hFFFF)
                        model_errors = model_errors + 1;
                    if (written)
                        fail("refused command had an effect");
                end else begin
                    delayed_commit = opcode == OPCODE_ATTITUDE_COMMIT;
                    delayed_channel = channel;
                    case (opcode)
                        OPCODE_START, OPCODE_CARRIER_RATE, OPCODE_CODE_RATE:
                            if (!written)
                                fail("write command retired before its grant");
                        OPCODE_LINE_OF_SIGHT:
                            if (!written || !line_second)
                                fail("line of sight retired before both words");
                        default:
                            if (written)
                                fail("write granted to a command with none");
                    endcase
                    line_second = 1'b0;
                    case (opcode)
                        OPCODE_START: begin
                            start_word[channel] = payload[31:0];
                            next_start[channel] = 1'b1;
                            next_stop[channel] = 1'b0;
                            next_covariance[channel] = 1'b1;
                        end
                        OPCODE_STOP:
                            delayed_stop = 1'b1;
                        OPCODE_COVARIANCE_RESET:
                            delayed_covariance = 1'b1;
                        default: ;
                    endcase
                end
            end

            // a start mark is never seen before its word is in memory
            for (index = 0; index < CHANNELS; index = index + 1)
                if (next_start[index] && !model_start[index] &&
                    memory[{index[4:0], 4'd6}] !== start_word[index])
                    fail("start mark before its start word");

            model_start = next_start;
            model_stop = next_stop;
            model_covariance = next_covariance;
        end
    end

    // During reset no command is taken.
    always @(negedge clk) begin
        if (!rst_n && cmd_ready !== 1'b0)
            fail("cmd_ready high in reset");
    end

    task automatic apply_reset(input integer cycles);
        #3 rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #0.5 rst_n = 1'b1;
    endtask

    task automatic settle;
        integer wait_cycles;
        sending = 1'b0;
        grant_enable = 1'b1;
        wait_cycles = 0;
        while ((cmd_valid || accepted.size() != 0) && wait_cycles < 1000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (4) @(posedge clk);
        if (accepted.size() != 0)
            fail($sformatf("%0d commands never retired", accepted.size()));
    endtask

    task automatic run(input integer cycles);
        sending = 1'b1;
        repeat (cycles) @(posedge clk);
    endtask

    integer taken_before;

    // LATENCY
    // Cycles counted from the one in which the beat is taken at the pins,
    // with the queue empty and the channel-state port free.
    task automatic latency(input [3:0] opcode, input integer request_cycle,
                           input integer mark_cycle, input integer attitude_cycle);
        reg [63:0] command;
        integer    cycle;
        integer    seen_request;
        integer    seen_mark;
        integer    seen_attitude;
        reg [4:0]  channel;

        settle();
        channel = 5 + $urandom_range(10);
        command = {opcode, (opcode == OPCODE_ATTITUDE_ROW) ? 5'd1 : channel, 7'd0, 48'h1234_5678_9ABC};
        grant_rate = 100;
        take_rate = 0;
        clear_channel = channel;
        clear_marks = 1'b1;
        repeat (2) @(posedge clk);
        clear_marks = 1'b0;
        repeat (2) @(posedge clk);
        #3;
        cmd_valid = 1'b1;
        cmd_data = command;
        @(posedge clk);
        if (!cmd_ready)
            fail("latency: beat not taken");
        seen_request = -1;
        seen_mark = -1;
        seen_attitude = -1;
        for (cycle = 1; cycle <= 8; cycle = cycle + 1) begin
            @(posedge clk);
            if (seen_request < 0 && state_request)
                seen_request = cycle;
            if (seen_mark < 0 && (start_pending[channel] || stop_pending[channel] ||
                                  covariance_reset_pending[channel]))
                seen_mark = cycle;
            if (seen_attitude < 0 && (attitude_write || attitude_commit))
                seen_attitude = cycle;
        end
        if (seen_request != request_cycle || seen_mark != mark_cycle || seen_attitude != attitude_cycle)
            fail($sformatf("latency of opcode %0d: request %0d, mark %0d, attitude %0d", opcode,
                           seen_request, seen_mark, seen_attitude));
        take_rate = 10;
        grant_rate = 50;
    endtask

    initial begin
        sending = 1'b0;
        apply_reset(5);

        // Offered from the first cycle after release, taken from the second.
        cmd_valid = 1'b1;
        cmd_data = {OPCODE_NOP, 60'd0};
        @(posedge clk);
        #1;
        if (cmd_ready !== 1'b1)
            fail("cmd_ready not high in the second cycle after reset");

        // random mix
        run(20000);

        // back-pressure from the channel-state port
        grant_rate = 2;
        run(20000);
        grant_rate = 50;

        // takes in the same cycle as the command that sets the mark
        collide = 1'b1;
        take_rate = 30;
        run(20000);
        collide = 1'b0;
        take_rate = 10;
        settle();

        // one command a cycle when nothing stalls
        only_nop = 1'b1;
        valid_rate = 100;
        taken_before = taken_total;
        run(1000);
        if (taken_total - taken_before < 995)
            fail($sformatf("only %0d commands taken in 1000 cycles", taken_total - taken_before));
        only_nop = 1'b0;

        // latencies that the top-level model uses
        latency(OPCODE_CARRIER_RATE, 3, -1, -1);
        latency(OPCODE_LINE_OF_SIGHT, 3, -1, -1);
        latency(OPCODE_START, 3, 4, -1);
        latency(OPCODE_STOP, -1, 4, -1);
        latency(OPCODE_COVARIANCE_RESET, -1, 4, -1);
        latency(OPCODE_ATTITUDE_ROW, -1, -1, 3);
        latency(OPCODE_ATTITUDE_COMMIT, -1, -1, 3);
        settle();

        // reset in mid-traffic
        valid_rate = 70;
        grant_rate = 20;
        run(777);
        apply_reset(3);
        run(5000);
        settle();

        // the error counter saturates
        only_errors = 1'b1;
        valid_rate = 100;
        run(66000);
        settle();
        if (error_count !== 16'hFFFF)
            fail($sformatf("error count %h did not saturate", error_count));
        only_errors = 1'b0;

        $display("command_input_tb: %0d commands taken, %0d retired, %0d aimed collisions, %0d errors",
                 taken_total, retired_total, collisions, errors);
        if (errors != 0)
            $fatal(1, "command_input_tb failed");
        $finish;
    end

endmodule
