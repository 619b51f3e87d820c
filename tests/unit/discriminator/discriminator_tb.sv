// Unit testbench of the discriminators against the cases written from the reference model.
`timescale 1ns / 1ps

module discriminator_tb;

    // CLOCK AND RESET
    reg     clk = 1'b0;
    reg     rst_n = 1'b0;
    integer cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DEVICE UNDER TEST
    reg  [4:0]  channel = 5'd0;
    reg         prompt_stored = 1'b0;
    reg         fresh_covariance = 1'b0;
    reg         prompt_read = 1'b0;
    reg  [31:0] covariance_read_data = 32'd0;
    wire [31:0] prompt_word;
    reg         out_valid = 1'b0;
    reg  [3:0]  out_dest = 4'd0;
    reg  [1:0]  out_index = 2'd0;
    reg  [15:0] out_re = 16'd0;
    reg  [15:0] out_im = 16'd0;
    reg  [31:0] out_acc_re = 32'd0;
    wire        power_issue;
    reg         deliver = 1'b0;
    reg         start_delivered = 1'b0;
    reg         overrun_flag = 1'b0;
    wire        frequency_valid;
    wire [63:0] beat;

    engine_discriminator u_dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .prompt_stored        (prompt_stored),
        .fresh_covariance     (fresh_covariance),
        .prompt_read          (prompt_read),
        .covariance_read_data (covariance_read_data),
        .prompt_word          (prompt_word),
        .out_valid            (out_valid),
        .out_dest             (out_dest),
        .out_index            (out_index),
        .out_re               (out_re),
        .out_im               (out_im),
        .out_acc_re           (out_acc_re),
        .power_issue          (power_issue),
        .deliver              (deliver),
        .start_delivered      (start_delivered),
        .overrun_flag         (overrun_flag),
        .frequency_valid      (frequency_valid),
        .beat                 (beat)
    );

    // MEMORY AND FLAGS OF THE BENCH
    // The prompt words live where the covariance memory keeps them. The
    // engine keeps the stored flags, so the bench drives them.
    reg [31:0] memory [0:31];
    reg        stored [0:31];
    integer    errors = 0;
    integer    runs = 0;
    integer    valid_runs = 0;
    integer    slot;

    task automatic clear_stored;
        begin
            for (slot = 0; slot < 32; slot = slot + 1)
                stored[slot] = 1'b0;
        end
    endtask

    // Datapath output codes other than the combine (6) and the power (13).
    function automatic [3:0] other_dest(input integer pick);
        other_dest = (pick % 12 < 6) ? 4'(pick % 12) : 4'(pick % 12 + 1);
        if (other_dest == 4'd13)
            other_dest = 4'd15;
    endfunction

    // ONE RUN
    // Cycle 0 is the sequencer's prompt-read cycle (cycle 19 after epoch_valid
    // without waits). The combine writes E, P and L in 121, 125 and 129, the
    // prompt write is decided in 126, the header goes in 141 and beat 3 in 144,
    // each moved by the steering and FIFO waits.
    task automatic run_case(input [4:0]  run_channel,
                            input integer steer,
                            input integer push,
                            input [3:0]  run_start,
                            input [3:0]  run_last,
                            input        run_overrun,
                            input        run_fresh,
                            input [31:0] early,
                            input [31:0] prompt,
                            input [31:0] late,
                            input [63:0] expected_beat,
                            input        expected_valid);
        integer k;
        integer last_cycle;
        integer power_cycle;
        reg     read_stored;
        reg     write_next;
        reg [31:0] power_operand;
        reg signed [31:0] power_re;
        reg signed [31:0] power_im;
        begin
            last_cycle = 146 + steer + push;
            power_cycle = -100;
            read_stored = 1'b0;
            write_next = 1'b0;
            for (k = -3; k <= last_cycle; k = k + 1) begin
                @(negedge clk);
                channel              = run_channel;
                prompt_read          = (k == 0);
                deliver              = 1'b0;
                out_valid            = 1'b0;
                out_dest             = 4'd0;
                out_index            = 4'($urandom_range(3));
                out_re               = 16'($urandom);
                out_im               = 16'($urandom);
                out_acc_re           = $urandom;
                covariance_read_data = $urandom;
                start_delivered      = (run_start == run_last);
                overrun_flag         = run_overrun;
                fresh_covariance     = run_fresh;
                prompt_stored        = stored[run_channel];

                if (k == 0)
                    read_stored = stored[run_channel];

                // Read data three cycles after the decision, and only when
                // the word was read.
                if (k == 3)
                    covariance_read_data = read_stored ? memory[run_channel] : 32'hDEADBEEF;

                // Other products of the program pass the output stage.
                if ((k > 0 && k < 120) || (k > 131 && k < 140)) begin
                    if ($urandom_range(3) == 0) begin
                        out_valid = 1'b1;
                        out_dest  = other_dest($urandom_range(100));
                    end
                end

                if (k == 121 + steer) begin
                    out_valid = 1'b1;
                    out_dest  = 4'd6;
                    out_index = 2'd0;
                    out_re    = early[31:16];
                    out_im    = early[15:0];
                end
                if (k == 125 + steer) begin
                    out_valid = 1'b1;
                    out_dest  = 4'd6;
                    out_index = 2'd1;
                    out_re    = prompt[31:16];
                    out_im    = prompt[15:0];
                end
                if (k == 129 + steer) begin
                    out_valid = 1'b1;
                    out_dest  = 4'd6;
                    out_index = 2'd2;
                    out_re    = late[31:16];
                    out_im    = late[15:0];
                end

                // The power product leaves the datapath four cycles after its issue.
                if (power_issue) begin
                    power_cycle   = k;
                    power_operand = prompt_word;
                end
                if (k == power_cycle + 4) begin
                    power_re   = $signed(power_operand[31:16]);
                    power_im   = $signed(power_operand[15:0]);
                    out_valid  = 1'b1;
                    out_dest   = 4'd13;
                    out_index  = 4'd0;
                    out_acc_re = power_re * power_re + power_im * power_im;
                end

                // The prompt write reaches the memory one cycle after it is decided.
                if (write_next) begin
                    if (prompt_word !== prompt) begin
                        $error("run %0d: prompt word %h, expected %h", runs, prompt_word, prompt);
                        errors = errors + 1;
                    end
                    memory[run_channel] = prompt_word;
                end
                write_next = (k == 126 + steer);

                if (k == 141 + steer + push) begin
                    deliver = 1'b1;
                    #1;
                    if (frequency_valid !== expected_valid) begin
                        $error("run %0d: frequency valid %b, expected %b", runs, frequency_valid, expected_valid);
                        errors = errors + 1;
                    end
                    stored[run_channel] = 1'b1;
                end
                if (k == 144 + steer + push) begin
                    #1;
                    if (beat !== expected_beat) begin
                        $error("run %0d channel %0d: beat %h, expected %h (code %h phase %h frequency %h power %h)",
                               runs, run_channel, beat, expected_beat, expected_beat[63:48],
                               expected_beat[47:32], expected_beat[31:16], expected_beat[15:0]);
                        errors = errors + 1;
                    end
                end
            end
            @(negedge clk);
            prompt_read      = 1'b0;
            out_valid        = 1'b0;
            deliver          = 1'b0;
            fresh_covariance = 1'b0;
            runs = runs + 1;
            valid_runs = valid_runs + expected_valid;
        end
    endtask

    // CASE FILE
    integer     file;
    integer     fields;
    string      operation;
    string      line;
    string      path;
    reg [63:0]  value [0:11];

    initial begin
        clear_stored();
        if (!$value$plusargs("cases=%s", path))
            path = "build/unit_discriminator/cases.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $error("cannot open the case file %0s", path);
            $finish;
        end

        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            operation = "";
            fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", operation, value[0], value[1],
                             value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
                             value[10], value[11]);
            if (fields < 1 || operation == "#")
                continue;
            case (operation)
                "run": run_case(value[0][4:0], int'(value[1]), int'(value[2]), value[3][3:0], value[4][3:0],
                                value[5][0], value[6][0], value[7][31:0], value[8][31:0], value[9][31:0],
                                value[10], value[11][0]);
                "start": stored[value[0][4:0]] = 1'b0;
                "reset": begin
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (2) @(negedge clk);
                    rst_n = 1'b1;
                    clear_stored();
                end
                "idle": repeat (int'(value[0])) @(negedge clk);
                default: begin
                    $error("unknown operation in line: %0s", line);
                    errors = errors + 1;
                end
            endcase
        end

        $display("discriminator_tb: %0d runs, %0d with a valid frequency, %0d errors", runs, valid_runs, errors);
        if (runs == 0) begin
            $error("no run was checked");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS");
        else
            $error("FAIL");
        $finish;
    end

endmodule
