// Unit testbench of the RLS engine against the cases written from the reference model.
`timescale 1ns / 1ps

module engine_tb;

    // FINAL = 1 runs the final revision's engine, with four beats a result.
    parameter FINAL = 0;
    localparam LAST_BEAT = FINAL ? 3 : 2;

    // CLOCK AND RESET
    reg     clk = 1'b0;
    reg     rst_n = 1'b0;
    integer cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // CONFIGURATION AND PORT BEHAVIOUR
    reg  [15:0]  forgetting_factor = 16'hFD71;
    reg  [31:0]  initial_covariance = 32'h47800000;
    reg  [31:0]  covariance_limit = 32'h3F800000;
    integer      tap_percent = 100;
    integer      state_percent = 100;
    integer      space_mode = 0;
    integer      steer_delay_low = 20;
    integer      steer_delay_high = 40;

    // DEVICE UNDER TEST
    reg          epoch_valid = 1'b0;
    reg  [4:0]   epoch_channel = 5'd0;
    wire         tap_read;
    wire [8:0]   tap_address;
    wire         tap_grant;
    reg  [95:0]  tap_read_data;
    wire         covariance_enable;
    wire         covariance_write;
    wire [8:0]   covariance_address;
    wire [31:0]  covariance_write_data;
    wire [31:0]  covariance_read_data;
    wire         state_request;
    wire         state_write;
    wire [8:0]   state_address;
    wire [31:0]  state_write_data;
    wire         state_grant;
    reg  [31:0]  state_read_data;
    wire         steer_request;
    wire [4:0]   steer_channel;
    wire [16:0]  steer_tag;
    reg          steer_valid = 1'b0;
    reg  [16:0]  steer_vector_tag = 17'd0;
    reg  [127:0] steer_vector = 128'd0;
    wire         steer_taken;
    reg  [31:0]  covariance_reset_pending = 32'd0;
    wire         covariance_reset_taken;
    wire [4:0]   covariance_reset_channel;
    reg          start_taken = 1'b0;
    reg  [4:0]   start_channel = 5'd0;
    reg          start_written = 1'b0;
    reg          count_written = 1'b0;
    reg  [4:0]   written_channel = 5'd0;
    wire         result_push;
    wire [63:0]  result_beat;
    reg  [4:0]   result_space = 5'd16;
    wire [15:0]  overrun_count;

    rls_engine #(
        .FINAL (FINAL)
    ) u_dut (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (1'b0),
        .epoch_valid              (epoch_valid),
        .epoch_channel            (epoch_channel),
        .tap_read                 (tap_read),
        .tap_address              (tap_address),
        .tap_grant                (tap_grant),
        .tap_read_data            (tap_read_data),
        .covariance_enable        (covariance_enable),
        .covariance_write         (covariance_write),
        .covariance_address       (covariance_address),
        .covariance_write_data    (covariance_write_data),
        .covariance_read_data     (covariance_read_data),
        .state_request            (state_request),
        .state_write              (state_write),
        .state_address            (state_address),
        .state_write_data         (state_write_data),
        .state_grant              (state_grant),
        .state_read_data          (state_read_data),
        .steer_request            (steer_request),
        .steer_channel            (steer_channel),
        .steer_tag                (steer_tag),
        .steer_valid              (steer_valid),
        .steer_vector_tag         (steer_vector_tag),
        .steer_vector             (steer_vector),
        .steer_taken              (steer_taken),
        .covariance_reset_pending (covariance_reset_pending),
        .covariance_reset_taken   (covariance_reset_taken),
        .covariance_reset_channel (covariance_reset_channel),
        .start_taken              (start_taken),
        .start_channel            (start_channel),
        .start_written            (start_written),
        .count_written            (count_written),
        .written_channel          (written_channel),
        .forgetting_factor        (forgetting_factor),
        .initial_covariance       (initial_covariance),
        .covariance_limit         (covariance_limit),
        .result_push              (result_push),
        .result_beat              (result_beat),
        .result_space             (result_space),
        .overrun_count            (overrun_count)
    );

    // COVARIANCE MEMORY
    sram_512x32 u_covariance (
        .clk        (clk),
        .enable     (covariance_enable),
        .write      (covariance_write),
        .address    (covariance_address),
        .write_data (covariance_write_data),
        .read_data  (covariance_read_data)
    );

    // TAP MEMORIES
    // A grant is refused at random to stand for tap access using the port.
    reg [95:0] tap_memory [0:511];
    reg        tap_allow = 1'b1;
    reg        tap_pending = 1'b0;
    reg [8:0]  tap_pending_address;

    assign tap_grant = tap_read & tap_allow;

    always @(posedge clk) begin
        tap_allow           <= ($urandom_range(99) < tap_percent);
        tap_pending         <= tap_grant;
        tap_pending_address <= tap_address;
        if (tap_pending)
            tap_read_data <= tap_memory[tap_pending_address];
        else
            tap_read_data <= {3{32'hDEADBEEF}};
    end

    // CHANNEL-STATE MEMORY
    reg [31:0] state_memory [0:511];
    reg        state_allow = 1'b1;
    reg        state_pending = 1'b0;
    reg [8:0]  state_pending_address;

    assign state_grant = state_request & state_allow;

    always @(posedge clk) begin
        state_allow           <= ($urandom_range(99) < state_percent);
        state_pending         <= state_grant & ~state_write;
        state_pending_address <= state_address;
        if (state_grant && state_write)
            state_memory[state_address] <= state_write_data;
        if (state_pending)
            state_read_data <= state_memory[state_pending_address];
        else
            state_read_data <= 32'hDEADBEEF;
    end

    // RESULT SPACE
    always @(posedge clk) begin
        result_space <= (space_mode == 0) ? 5'd16 : 5'($urandom_range(6));
    end

    // COVARIANCE RESET MARKS
    reg [31:0] pending_set = 32'd0;

    always @(posedge clk) begin
        if (!rst_n)
            covariance_reset_pending <= 32'd0;
        else
            covariance_reset_pending <= (covariance_reset_pending
                                         & ~(covariance_reset_taken ? (32'd1 << covariance_reset_channel) : 32'd0))
                                        | pending_set;
    end

    // STEERING
    reg [127:0] vectors [0:31];
    reg         stale_next = 1'b0;
    reg         stale_active = 1'b0;
    integer     steer_countdown = -1;
    reg [16:0]  steer_request_tag;
    reg [4:0]   steer_request_channel;
    integer     errors = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            steer_valid     <= 1'b0;
            steer_countdown <= -1;
            stale_active    <= 1'b0;
        end else if (steer_taken && steer_valid) begin
            steer_valid <= 1'b0;
            if (stale_active) begin
                stale_active    <= 1'b0;
                steer_countdown <= 3;
            end
        end
        if (rst_n && steer_request) begin
            if (steer_valid || steer_countdown >= 0) begin
                $error("steering request while steering is busy, cycle %0d", cycle);
                errors = errors + 1;
            end
            if (steer_tag[16:12] !== steer_channel) begin
                $error("steering tag %h does not carry channel %0d", steer_tag, steer_channel);
                errors = errors + 1;
            end
            steer_request_tag     <= steer_tag;
            steer_request_channel <= steer_channel;
            steer_countdown       <= $urandom_range(steer_delay_high, steer_delay_low);
            stale_active          <= stale_next;
            stale_next            <= 1'b0;
        end else if (rst_n && steer_countdown > 0) begin
            steer_countdown <= steer_countdown - 1;
        end else if (rst_n && steer_countdown == 0) begin
            steer_countdown  <= -1;
            steer_valid      <= 1'b1;
            steer_vector     <= vectors[steer_request_channel];
            steer_vector_tag <= stale_active ? steer_request_tag ^ 17'h00001 : steer_request_tag;
        end
    end

    // RESULTS
    reg [63:0] expected [$];
    integer    beat_number = 0;
    integer    results_seen = 0;
    integer    latency_target = -1;
    integer    latency_start = -1;
    integer    latency_measured = -1;

    always @(posedge clk) begin
        if (result_push) begin
            if (expected.size() == 0) begin
                $error("unexpected result beat %h, cycle %0d", result_beat, cycle);
                errors = errors + 1;
            end else begin
                if (result_beat !== expected[0]) begin
                    $error("result %0d beat %0d: got %h, expected %h", results_seen, beat_number,
                           result_beat, expected[0]);
                    errors = errors + 1;
                end
                void'(expected.pop_front());
            end
            if (beat_number == LAST_BEAT) begin
                beat_number = 0;
                results_seen = results_seen + 1;
                if (latency_start >= 0) begin
                    latency_measured = cycle - latency_start;
                    latency_start = -1;
                end
            end else begin
                beat_number = beat_number + 1;
            end
        end
    end

    // CASE FILE
    integer    file;
    integer    fields;
    string     operation;
    string     line;
    reg [127:0] value0, value1, value2, value3, value4;
    reg        written;
    integer    timeout;
    integer    operations = 0;
    string     path;

    task automatic wait_drained;
        begin
            timeout = 0;
            while ((u_dut.u_sequencer.busy || u_dut.u_epoch_queue.count != 0 || expected.size() != 0
                    || steer_valid || steer_countdown >= 0) && timeout < 20000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            if (timeout >= 20000) begin
                $error("engine did not drain, %0d beats outstanding, cycle %0d", expected.size(), cycle);
                errors = errors + 1;
            end
            repeat (2) @(posedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path))
            path = "tests/cases/unit_engine/engine_cases.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $error("cannot open the case file %0s", path);
            $finish;
        end

        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);

        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            operation = "";
            fields = $sscanf(line, "%s %h %h %h %h %h", operation, value0, value1, value2, value3, value4);
            if (fields < 1 || operation == "#")
                continue;
            operations = operations + 1;

            case (operation)
                "config": begin
                    forgetting_factor  = value0[15:0];
                    initial_covariance = value1[31:0];
                    covariance_limit   = value2[31:0];
                end
                "ports": begin
                    tap_percent      = value0;
                    state_percent    = value1;
                    space_mode       = value2;
                    steer_delay_low  = value3;
                    steer_delay_high = value4;
                end
                "state": begin
                    // A new start count in word 0 stands for the correlator's
                    // start write, and a word 10 of the present start for its
                    // closing write, so the engine's start flags follow the
                    // memory as the model reads it.
                    written = 1'b0;
                    if (value1[3:0] == 4'd0)
                        written = state_memory[{value0[4:0], 4'd0}][25:22] !== value2[25:22];
                    else if (value1[3:0] == 4'd10)
                        written = state_memory[{value0[4:0], 4'd0}][25:22] === value2[3:0];
                    state_memory[{value0[4:0], value1[3:0]}] = value2[31:0];
                    if (written) begin
                        @(negedge clk);
                        start_written   = value1[3:0] == 4'd0;
                        count_written   = value1[3:0] == 4'd10;
                        written_channel = value0[4:0];
                        @(negedge clk);
                        start_written = 1'b0;
                        count_written = 1'b0;
                    end
                end
                "cov":   u_covariance.u_macro.memory[{value0[4:0], value1[3:0]}] = value2[31:0];
                "tap":   tap_memory[{value0[4:0], 1'b1, value1[2:0]}] = {value4[31:0], value3[31:0], value2[31:0]};
                "vector": vectors[value0[4:0]] = value1;
                "stale": stale_next = 1'b1;
                "start": begin
                    @(negedge clk);
                    start_taken   = 1'b1;
                    start_channel = value0[4:0];
                    @(negedge clk);
                    start_taken = 1'b0;
                end
                "pending": begin
                    @(negedge clk);
                    pending_set = 32'd1 << value0[4:0];
                    @(negedge clk);
                    pending_set = 32'd0;
                end
                "epoch": begin
                    @(negedge clk);
                    epoch_valid   = 1'b1;
                    epoch_channel = value0[4:0];
                    if (latency_target >= 0)
                        latency_start = cycle;
                    @(negedge clk);
                    epoch_valid = 1'b0;
                    if (latency_target >= 0) begin
                        wait (latency_measured >= 0);
                        $display("engine_tb: last beat pushed %0d cycles after epoch_valid", latency_measured);
                        if (latency_measured != latency_target) begin
                            $error("latency %0d cycles, expected %0d", latency_measured, latency_target);
                            errors = errors + 1;
                        end
                        latency_target = -1;
                        latency_measured = -1;
                    end
                end
                "reset", "reset_epoch": begin
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (2) @(negedge clk);
                    expected.delete();
                    beat_number = 0;
                    latency_start = -1;
                    rst_n = 1'b1;
                    if (operation == "reset_epoch") begin
                        epoch_valid   = 1'b1;
                        epoch_channel = value0[4:0];
                        @(negedge clk);
                        epoch_valid = 1'b0;
                    end
                end
                "check_idle": begin
                    if (tap_read || state_request || covariance_enable || result_push || steer_request) begin
                        $error("engine ports active in reset, cycle %0d", cycle);
                        errors = errors + 1;
                    end
                end
                "idle": repeat (value0) @(posedge clk);
                "drain": wait_drained();
                "result": begin
                    expected.push_back(value0[63:0]);
                    expected.push_back(value1[63:0]);
                    expected.push_back(value2[63:0]);
                    if (FINAL)
                        expected.push_back(value3[63:0]);
                end
                "latency": latency_target = value0;
                "check_state": begin
                    if (state_memory[{value0[4:0], value1[3:0]}] !== value2[31:0]) begin
                        $error("channel %0d state word %0d: got %h, expected %h", value0, value1,
                               state_memory[{value0[4:0], value1[3:0]}], value2[31:0]);
                        errors = errors + 1;
                    end
                end
                "check_cov": begin
                    if (u_covariance.u_macro.memory[{value0[4:0], value1[3:0]}] !== value2[31:0]) begin
                        $error("channel %0d covariance word %0d: got %h, expected %h", value0, value1,
                               u_covariance.u_macro.memory[{value0[4:0], value1[3:0]}], value2[31:0]);
                        errors = errors + 1;
                    end
                end
                "check_pending": begin
                    if (covariance_reset_pending[value0[4:0]] !== value1[0]) begin
                        $error("channel %0d covariance reset mark %b, expected %b", value0,
                               covariance_reset_pending[value0[4:0]], value1[0]);
                        errors = errors + 1;
                    end
                end
                "check_overruns": begin
                    if (overrun_count !== value0[15:0]) begin
                        $error("overrun count %0d, expected %0d", overrun_count, value0);
                        errors = errors + 1;
                    end
                end
                default: begin
                    $error("unknown operation in line: %0s", line);
                    errors = errors + 1;
                end
            endcase
        end

        wait_drained();
        $display("engine_tb: %0d operations, %0d results checked, %0d errors", operations, results_seen, errors);
        if (results_seen == 0) begin
            $error("no result was checked");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS");
        else
            $error("FAIL");
        $finish;
    end

endmodule
