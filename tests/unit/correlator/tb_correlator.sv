// Unit bench of sample input, sample buffers, correlator and tap access against the model's vectors.
`timescale 1ns / 1ps

module tb_correlator;

    localparam int CHANNELS    = 24;
    localparam int WINDOWS     = 12;
    localparam int SLOT_CYCLES = 170;
    localparam int MAX_SAMPLES = 512 * WINDOWS;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #6.109 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // SAMPLE INPUT AND BUFFERS
    logic [31:0]  smp_data = 32'd0;
    logic         smp_valid = 1'b0;
    wire          buffer_write;
    wire  [7:0]   buffer_address;
    wire  [127:0] buffer_data;
    wire          window_done;
    wire          window_bank;
    wire  [15:0]  window_count;
    wire  [15:0]  dropped_count;
    wire          sample_read;
    wire  [7:0]   sample_address;
    wire  [127:0] sample_data;

    sample_input u_sample_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .buffer_write   (buffer_write),
        .buffer_address (buffer_address),
        .buffer_data    (buffer_data),
        .window_done    (window_done),
        .window_bank    (window_bank),
        .window_count   (window_count),
        .dropped_count  (dropped_count)
    );

    genvar element;
    generate
        for (element = 0; element < 4; element = element + 1) begin : buffers
            sample_buffer u_sample_buffer (
                .clk           (clk),
                .write         (buffer_write),
                .write_address (buffer_address),
                .write_data    (buffer_data[32 * element +: 32]),
                .read          (sample_read),
                .read_address  (sample_address),
                .read_data     (sample_data[32 * element +: 32])
            );
        end
    endgenerate

    // CHANNEL STATE STAND-IN
    // The correlator is always served; the bench writes commands in its free cycles.
    wire         state_request;
    wire         state_write;
    wire  [8:0]  state_address;
    wire  [31:0] state_write_data;
    wire  [31:0] state_read_data;
    logic        bench_write = 1'b0;
    logic [8:0]  bench_address = 9'd0;
    logic [31:0] bench_data = 32'd0;

    sram_512x32 u_channel_state (
        .clk        (clk),
        .enable     (state_request || bench_write),
        .write      (state_request ? state_write : 1'b1),
        .address    (state_request ? state_address : bench_address),
        .write_data (state_request ? state_write_data : bench_data),
        .read_data  (state_read_data)
    );

    // PENDING MARKS
    logic [31:0] start_pending = 32'd0;
    logic [31:0] stop_pending = 32'd0;
    logic [31:0] start_set = 32'd0;
    logic [31:0] stop_set = 32'd0;
    wire         start_taken;
    wire         stop_taken;
    wire  [4:0]  taken_channel;

    always @(posedge clk) begin
        start_pending <= (start_pending & ~((start_taken ? 32'd1 << taken_channel : 32'd0) | stop_set)) | start_set;
        stop_pending  <= (stop_pending & ~((stop_taken ? 32'd1 << taken_channel : 32'd0) | start_set)) | stop_set;
    end

    // CORRELATOR AND TAP ACCESS
    wire         start_written;
    wire         count_written;
    wire         close_valid;
    wire  [4:0]  close_channel;
    wire         close_restart;
    wire [383:0] close_sums;
    wire         close_done;
    wire         dump_valid;
    wire  [4:0]  dump_channel;
    wire         dump_restart;
    wire [383:0] dump_sums;
    wire         dump_done;

    correlator u_correlator (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .window_done      (window_done),
        .window_bank      (window_bank),
        .window_count     (window_count),
        .sample_read      (sample_read),
        .sample_address   (sample_address),
        .sample_data      (sample_data),
        .state_request    (state_request),
        .state_write      (state_write),
        .state_address    (state_address),
        .state_write_data (state_write_data),
        .state_read_data  (state_read_data),
        .start_pending    (start_pending),
        .stop_pending     (stop_pending),
        .start_taken      (start_taken),
        .stop_taken       (stop_taken),
        .taken_channel    (taken_channel),
        .start_written    (start_written),
        .count_written    (count_written),
        .close_valid      (close_valid),
        .close_channel    (close_channel),
        .close_restart    (close_restart),
        .close_sums       (close_sums),
        .close_done       (close_done),
        .dump_valid       (dump_valid),
        .dump_channel     (dump_channel),
        .dump_restart     (dump_restart),
        .dump_sums        (dump_sums),
        .dump_done        (dump_done)
    );

    wire         tap_enable;
    wire         tap_write;
    wire  [8:0]  tap_address;
    wire  [95:0] tap_write_data;
    wire  [95:0] tap_read_data;
    logic        engine_read = 1'b0;
    logic [8:0]  engine_address = 9'd0;
    wire         engine_grant;
    wire         epoch_valid;
    wire  [4:0]  epoch_channel;

    tap_access u_tap_access (
        .clk               (clk),
        .rst_n             (rst_n),
        .close_valid       (close_valid),
        .close_channel     (close_channel),
        .close_restart     (close_restart),
        .close_sums        (close_sums),
        .close_done        (close_done),
        .dump_valid        (dump_valid),
        .dump_channel      (dump_channel),
        .dump_restart      (dump_restart),
        .dump_sums         (dump_sums),
        .dump_done         (dump_done),
        .memory_enable     (tap_enable),
        .memory_write      (tap_write),
        .memory_address    (tap_address),
        .memory_write_data (tap_write_data),
        .memory_read_data  (tap_read_data),
        .engine_read       (engine_read),
        .engine_address    (engine_address),
        .engine_grant      (engine_grant),
        .epoch_valid       (epoch_valid),
        .epoch_channel     (epoch_channel)
    );

    generate
        for (element = 0; element < 3; element = element + 1) begin : taps
            sram_512x32 u_tap (
                .clk        (clk),
                .enable     (tap_enable),
                .write      (tap_write),
                .address    (tap_address),
                .write_data (tap_write_data[32 * element +: 32]),
                .read_data  (tap_read_data[32 * element +: 32])
            );
        end
    endgenerate

    // VECTORS
    logic [31:0] samples [0:MAX_SAMPLES-1];
    int          command_window [$];
    int          command_channel [$];
    int          command_word [$];
    logic [31:0] command_value [$];
    int          command_seen [$];

    int           closing_window [$];
    int           closing_channel [$];
    int           closing_restart [$];
    int           closing_cycle [$];
    int           closing_valid_cycle [$];
    logic [383:0] closing_sums [$];
    int           dump_window [$];
    int           dump_channel_expected [$];
    int           dump_restart_expected [$];
    logic [383:0] dump_sums_expected [$];
    int           write_window [$];
    int           write_channel [$];
    int           write_word [$];
    logic [31:0]  write_data [$];
    logic [95:0]  last_words [$];
    logic [95:0]  running_words [$];

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("cycle %0d: %s", cycle, what);
        end
    endfunction

    function automatic logic [383:0] read_sums(input string line, input int skip);
        logic [383:0] sums;
        string        field;
        int           position;
        int           count;
        logic [15:0]  value;
        sums     = '0;
        position = 0;
        count    = 0;
        for (int index = 0; index < line.len(); index++) begin
            if (line[index] == " " || line[index] == "\n") begin
                if (index > position) begin
                    field = line.substr(position, index - 1);
                    if (count >= skip) begin
                        void'($sscanf(field, "%h", value));
                        sums[16 * (count - skip) +: 16] = value;
                    end
                    count++;
                end
                position = index + 1;
            end
        end
        return sums;
    endfunction

    function automatic string case_path(input string name);
        string folder;
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases/unit_correlator";
        end
        return {folder, "/", name};
    endfunction

    initial begin
        int    file;
        string line;
        string kind;
        int    count;
        int    window;
        int    channel;
        int    restart;
        int    value_cycle;
        int    value_valid;
        int    word;
        int    seen;
        logic [31:0] value;
        logic [31:0] early;
        logic [31:0] prompt;
        logic [31:0] late;

        count = 0;
        file  = $fopen(case_path("samples.txt"), "r");
        if (file == 0) $fatal(1, "no samples.txt");
        while ($fgets(line, file)) begin
            if (line[0] == "#") continue;
            void'($sscanf(line, "%h", value));
            samples[count] = value;
            count++;
        end
        $fclose(file);

        file = $fopen(case_path("commands.txt"), "r");
        if (file == 0) $fatal(1, "no commands.txt");
        while ($fgets(line, file)) begin
            if (line[0] == "#") continue;
            void'($sscanf(line, "%d %d %d %h %d", window, channel, word, value, seen));
            command_window.push_back(window);
            command_channel.push_back(channel);
            command_word.push_back(word);
            command_value.push_back(value);
            command_seen.push_back(seen);
        end
        $fclose(file);

        file = $fopen(case_path("expected.txt"), "r");
        if (file == 0) $fatal(1, "no expected.txt");
        while ($fgets(line, file)) begin
            if (line[0] == "#") continue;
            kind = line.substr(0, 0);
            if (kind == "C") begin
                void'($sscanf(line, "C %d %d %d %d %d", window, channel, restart, value_cycle, value_valid));
                closing_window.push_back(window);
                closing_channel.push_back(channel);
                closing_restart.push_back(restart);
                closing_cycle.push_back(value_cycle);
                closing_valid_cycle.push_back(value_valid);
                closing_sums.push_back(read_sums(line, 6));
            end else if (kind == "D") begin
                void'($sscanf(line, "D %d %d %d", window, channel, restart));
                dump_window.push_back(window);
                dump_channel_expected.push_back(channel);
                dump_restart_expected.push_back(restart);
                dump_sums_expected.push_back(read_sums(line, 4));
            end else if (kind == "W") begin
                void'($sscanf(line, "W %d %d %d %h", window, channel, word, value));
                write_window.push_back(window);
                write_channel.push_back(channel);
                write_word.push_back(word);
                write_data.push_back(value);
            end else if (kind == "L" || kind == "R") begin
                void'($sscanf(line.substr(2, line.len() - 1), "%d %d %d %h %h %h",
                              window, channel, word, early, prompt, late));
                if (kind == "L") begin
                    last_words.push_back({late, prompt, early});
                end else begin
                    running_words.push_back({late, prompt, early});
                end
            end
        end
        $fclose(file);
    end

    // ROUND TRACKING
    int window_index = -1;
    int window_cycle = 0;
    int round_cycle;
    int slot;
    int slot_cycle;

    always @(posedge clk) begin
        if (window_done) begin
            window_index <= window_index + 1;
            window_cycle <= cycle;
        end
    end

    assign round_cycle = (window_index >= 0) ? cycle - window_cycle - 1 : -1;
    assign slot        = (round_cycle >= 0) ? round_cycle / SLOT_CYCLES : -1;
    assign slot_cycle  = (round_cycle >= 0) ? round_cycle % SLOT_CYCLES : -1;

    // STROBES
    // One strobe in eight cycles from the first cycle after reset. Every
    // 100th sample is followed by an early strobe, which must be dropped, and
    // every 37th by a gap of eleven cycles.
    logic commands_written = 1'b0;  // window 0's commands are in memory
    int   accepted_count = 0;
    int   extra_count = 0;
    int   pin_count = 0;
    logic strobe_counts = 1'b0;     // the strobe on the pins is to be accepted
    int   window_done_expected [$];

    // The first strobe is in the first cycle after reset is released.
    initial begin
        wait (commands_written);
        @(posedge clk);
        rst_n <= 1'b1;
        while (accepted_count < MAX_SAMPLES) begin
            smp_data      <= samples[accepted_count];
            smp_valid     <= 1'b1;
            strobe_counts <= 1'b1;
            accepted_count++;
            @(posedge clk);
            smp_valid     <= 1'b0;
            strobe_counts <= 1'b0;
            smp_data      <= $urandom;
            if (accepted_count % 100 == 99) begin
                repeat (2) @(posedge clk);
                smp_valid <= 1'b1;
                extra_count++;
                @(posedge clk);
                smp_valid <= 1'b0;
                repeat (4) @(posedge clk);
            end else begin
                repeat ((accepted_count % 37 == 0) ? 10 : 7) @(posedge clk);
            end
        end
        smp_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (smp_valid && strobe_counts) begin
            pin_count <= pin_count + 1;
            if ((pin_count + 1) % 512 == 0) begin
                window_done_expected.push_back(cycle + 2);
            end
        end
        if (rst_n && window_done) begin
            check(window_done_expected.size() > 0 && window_done_expected[0] == cycle,
                  "window_done two cycles after the strobe that completed the window");
            if (window_done_expected.size() > 0) void'(window_done_expected.pop_front());
        end
    end

    // COMMANDS
    // Window 0's commands are written after reset; the others at slot cycles
    // 160 onwards of their channel in the round before, and a late start's
    // mark at its slot cycle.
    task automatic apply_command(input int index);
        if (command_word[index] != 0) begin
            bench_write   <= 1'b1;
            bench_address <= {command_channel[index][4:0], 4'(command_word[index])};
            bench_data    <= command_value[index];
        end
        if (command_word[index] == 6 && command_seen[index] < 0) begin
            start_set <= 32'd1 << command_channel[index];
        end
        if (command_word[index] == 0) begin
            stop_set <= 32'd1 << command_channel[index];
        end
    endtask

    int   slot_commands [$];
    int   first_index = 0;

    always @(posedge clk) begin
        bench_write <= 1'b0;
        start_set   <= 32'd0;
        stop_set    <= 32'd0;
        if (!commands_written && cycle >= 4) begin
            while (first_index < command_window.size() && command_window[first_index] != 0) begin
                first_index++;
            end
            if (first_index < command_window.size()) begin
                apply_command(first_index);
                first_index++;
            end else begin
                commands_written <= 1'b1;
            end
        end
        if (slot >= 0 && slot < CHANNELS && slot_cycle >= 159 && slot_cycle < 169) begin
            slot_commands = {};
            for (int index = 0; index < command_window.size(); index++) begin
                if (command_channel[index] == slot
                    && ((command_seen[index] < 0 && command_window[index] == window_index + 1)
                        || (command_seen[index] >= 0 && command_window[index] == window_index))) begin
                    slot_commands.push_back(index);
                end
            end
            if (slot_cycle - 159 < slot_commands.size()) begin
                apply_command(slot_commands[slot_cycle - 159]);
            end
        end
        for (int index = 0; index < command_window.size(); index++) begin
            if (command_seen[index] >= 0 && command_window[index] == window_index
                && command_channel[index] == slot && command_seen[index] == slot_cycle + 2) begin
                start_set <= 32'd1 << command_channel[index];
            end
        end
    end

    always @(posedge clk) begin
        if (bench_write && state_request) begin
            check(1'b0, "bench write met a correlator access");
        end
    end

    // STATE WRITES
    always @(posedge clk) begin
        if (rst_n && state_request && state_write) begin
            if (write_window.size() == 0) begin
                check(1'b0, "state write with none expected");
            end else begin
                check(write_window[0] == window_index && write_channel[0] == int'(state_address[8:4])
                      && write_word[0] == int'(state_address[3:0]) && write_data[0] == state_write_data,
                      $sformatf("state write window %0d channel %0d word %0d data %08x, expected %0d %0d %0d %08x",
                                window_index, state_address[8:4], state_address[3:0], state_write_data,
                                write_window[0], write_channel[0], write_word[0], write_data[0]));
                void'(write_window.pop_front());
                void'(write_channel.pop_front());
                void'(write_word.pop_front());
                void'(write_data.pop_front());
            end
        end
    end

    // WRITE EVENTS FOR THE ENGINE
    logic [31:0] start_unwritten = 32'd0;   // channels whose start has not yet written word 0
    wire         word0_write  = state_request && state_write && state_address[3:0] == 4'd0;
    wire         word10_write = state_request && state_write && state_address[3:0] == 4'd10;

    always @(posedge clk) begin
        if (rst_n) begin
            if (count_written || word10_write)
                check(count_written && word10_write,
                      $sformatf("count_written %b with word-10 write %b, channel %0d", count_written, word10_write,
                                state_address[8:4]));
            if (start_written)
                check(word0_write && start_unwritten[state_address[8:4]],
                      $sformatf("start_written of channel %0d without its start's word-0 write", state_address[8:4]));
            if (start_taken)
                check(!start_unwritten[taken_channel],
                      $sformatf("start of channel %0d taken before the last one wrote word 0", taken_channel));
            start_unwritten <= (start_unwritten & ~(start_written ? 32'd1 << state_address[8:4] : 32'd0))
                               | (start_taken ? 32'd1 << taken_channel : 32'd0);
        end
    end

    // CLOSINGS AND DUMPS
    logic close_seen = 1'b0;
    logic dump_seen = 1'b0;
    int   epoch_expected_cycle [$];
    int   epoch_expected_channel [$];
    int   read_address_queue [$];
    logic [95:0] read_expected_queue [$];

    always @(posedge clk) begin
        close_seen <= close_valid;
        dump_seen  <= dump_valid;
        if (rst_n && close_valid && !close_seen) begin
            if (closing_window.size() == 0) begin
                check(1'b0, "closing with none expected");
            end else begin
                check(closing_window[0] == window_index && closing_channel[0] == int'(close_channel)
                      && closing_restart[0] == int'(close_restart)
                      && cycle - window_cycle == closing_cycle[0] + 1,
                      $sformatf("closing window %0d channel %0d at %0d, expected %0d %0d at %0d",
                                window_index, close_channel, cycle - window_cycle,
                                closing_window[0], closing_channel[0], closing_cycle[0] + 1));
                check(closing_sums[0] == close_sums,
                      $sformatf("closing sums of channel %0d in window %0d", close_channel, window_index));
                epoch_expected_cycle.push_back(window_cycle + closing_valid_cycle[0]);
                epoch_expected_channel.push_back(closing_channel[0]);
                void'(closing_window.pop_front());
                void'(closing_channel.pop_front());
                void'(closing_restart.pop_front());
                void'(closing_cycle.pop_front());
                void'(closing_valid_cycle.pop_front());
                void'(closing_sums.pop_front());
            end
        end
        if (rst_n && dump_valid && !dump_seen) begin
            if (dump_window.size() == 0) begin
                check(1'b0, "dump with none expected");
            end else begin
                check(dump_window[0] == window_index && dump_channel_expected[0] == int'(dump_channel)
                      && dump_restart_expected[0] == int'(dump_restart)
                      && cycle - window_cycle == 1 + SLOT_CYCLES * int'(dump_channel) + 150,
                      $sformatf("dump window %0d channel %0d, expected %0d %0d",
                                window_index, dump_channel, dump_window[0], dump_channel_expected[0]));
                check(dump_sums_expected[0] == dump_sums,
                      $sformatf("dump sums of channel %0d in window %0d", dump_channel, window_index));
                void'(dump_window.pop_front());
                void'(dump_channel_expected.pop_front());
                void'(dump_restart_expected.pop_front());
                void'(dump_sums_expected.pop_front());
            end
        end
        if (rst_n && epoch_valid) begin
            if (epoch_expected_cycle.size() == 0) begin
                check(1'b0, "epoch_valid with none expected");
            end else begin
                check(epoch_expected_cycle[0] == cycle && epoch_expected_channel[0] == int'(epoch_channel),
                      $sformatf("epoch_valid channel %0d at %0d, expected %0d at %0d", epoch_channel,
                                cycle, epoch_expected_channel[0], epoch_expected_cycle[0]));
                for (int word = 0; word < 8; word++) begin
                    read_address_queue.push_back(16 * int'(epoch_channel) + 8 + word);
                    read_expected_queue.push_back(last_words.pop_front());
                end
                void'(epoch_expected_cycle.pop_front());
                void'(epoch_expected_channel.pop_front());
            end
        end
        if (rst_n && dump_done) begin
            for (int word = 0; word < 8; word++) begin
                read_address_queue.push_back(16 * int'(dump_channel) + word);
                read_expected_queue.push_back(running_words.pop_front());
            end
        end
    end

    // ENGINE READS
    // Tap words are read back through the engine port, which also tests that
    // the engine waits for the cycles that tap access leaves free.
    logic [95:0] grant_expected [$];
    int          grant_cycle [$];

    always @(posedge clk) begin
        if (engine_read && engine_grant) begin
            grant_expected.push_back(read_expected_queue.pop_front());
            grant_cycle.push_back(cycle + 2);
            void'(read_address_queue.pop_front());
        end
        if (read_address_queue.size() > 0) begin
            engine_read    <= 1'b1;
            engine_address <= 9'(read_address_queue[0]);
        end else begin
            engine_read <= 1'b0;
        end
        if (grant_cycle.size() > 0 && grant_cycle[0] == cycle) begin
            check(tap_read_data == grant_expected[0],
                  $sformatf("tap words %024x, expected %024x", tap_read_data, grant_expected[0]));
            void'(grant_cycle.pop_front());
            void'(grant_expected.pop_front());
        end
    end

    // END
    initial begin
        wait (window_index == WINDOWS - 1);
        repeat (4200) @(posedge clk);
        check(closing_window.size() == 0, "closings left over");
        check(dump_window.size() == 0, "dumps left over");
        check(write_window.size() == 0, "state writes left over");
        check(epoch_expected_cycle.size() == 0, "epochs left over");
        check(read_address_queue.size() == 0 && grant_cycle.size() == 0, "tap reads left over");
        check(start_unwritten == 32'd0, $sformatf("starts without a word-0 write: %08x", start_unwritten));
        check(int'(dropped_count) == extra_count, "dropped strobes counted");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "correlator unit bench failed");
        end
        $finish;
    end

endmodule
