`timescale 1ns/1ps

module atwater_bf_tb;

    // CASE FILE LAYOUT
    localparam int SAMPLE_MAX  = 1 << 17;
    localparam int EVENT_MAX   = 1 << 13;
    localparam int BEAT_MAX    = 1 << 14;
    localparam int PARAM_COUNT = 16;
    localparam int PROBE_MAX   = 64;

    localparam logic [7:0] EVENT_COMMAND      = 8'd1;
    localparam logic [7:0] EVENT_READY        = 8'd2;
    localparam logic [7:0] EVENT_CORE_RESET   = 8'd3;
    localparam logic [7:0] EVENT_APB_RESET    = 8'd4;
    localparam logic [7:0] EVENT_EXTRA_STROBE = 8'd5;
    localparam logic [7:0] EVENT_APB_WRITE    = 8'd6;
    localparam logic [7:0] EVENT_APB_READ     = 8'd7;
    localparam logic [7:0] EVENT_END          = 8'd8;
    localparam logic [7:0] EVENT_PROCEDURE    = 8'd9;
    localparam logic [7:0] EVENT_PROBE        = 8'd10;

    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;
    localparam int READY_HOLD   = 3;

    // expected.hex flags, bits 127:120
    localparam int FLAG_FIRST        = 120;
    localparam int FLAG_MEASURE      = 121;
    localparam int FLAG_BATCH        = 122;
    localparam int FLAG_LOSSY        = 123;
    localparam int FLAG_LAST         = 124;
    localparam int FLAG_BOUNDED      = 125;
    localparam int FLAG_NO_FREQUENCY = 126;
    localparam int FLAG_WITNESS      = 127;

    // APB event argument bits
    localparam int APB_EXPECT_ERROR = 76;
    localparam int APB_CHECK_DATA   = 77;
    localparam int APB_NO_WAIT      = 78;
    localparam int APB_PROBE        = 79;
    localparam int APB_LOST_EPOCHS  = 80;   // without APB_PROBE
    localparam int APB_CHECK_ID     = 81;   // without APB_PROBE, data holds the mask alone

    // parameters.hex word 4
    localparam int RUN_WORKLOAD_FIGURES = 0;
    localparam int RUN_EPOCH_CHECKS     = 1;

    // BLOCK FIGURES
    // A reset ends, for the logic behind it, this many cycles of its own
    // clock after the pin rises, when its synchronizer has passed the release.
    localparam int CORE_RELEASE_CYCLES   = 2;
    localparam int APB_RELEASE_CYCLES    = 2;
    localparam int CORE_RESET_MIN_CYCLES = 7;      // clk cycles, 85.5 ns
    localparam int APB_RESET_MIN_CYCLES  = 2;      // pclk cycles, 40 ns
    localparam int LATENCY_BOUND = 220;
    localparam int BATCH_BOUND   = 8184;  // 100 us navigation filter window
    localparam int APB_TIMEOUT   = 64;    // APB clock cycles in the access phase

    // REVISION
    // The cases of the final revision and of base stepping 1 sit beside the
    // base revision's, in files with a suffix. The base revision and its
    // stepping flag an overrun on the channel's next result pushed, which may
    // wait at its output while a later epoch is lost, so the flag can come
    // one result ahead of the gap in the epoch counts.
`ifdef FINAL_REVISION
    localparam int          RESULT_BEATS = 4;
    localparam string       CASE_SUFFIX  = "_final";
    localparam bit          FLAG_AHEAD   = 1'b0;
`elsif BASE_STEPPING_1
    localparam int          RESULT_BEATS = 3;
    localparam string       CASE_SUFFIX  = "_base_s1";
    localparam bit          FLAG_AHEAD   = 1'b1;
`else
    localparam int          RESULT_BEATS = 3;
    localparam string       CASE_SUFFIX  = "";
    localparam bit          FLAG_AHEAD   = 1'b1;
`endif

    // ID WORD
    // The expected ID word stands in the revision's file under tests/cases/id,
    // chosen by the define, so that a new design release changes that file
    // alone. +id_file=PATH reads another file.
    string       id_file;
    logic [31:0] id_word;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_ready = 1'b0;
    logic [31:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic        cmd_valid = 1'b0;
    logic [63:0] cmd_data = '0;
    logic        cmd_ready;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    atwater_bf dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .res_ready   (res_ready),
        .smp_data    (smp_data),
        .smp_valid   (smp_valid),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_ready   (cmd_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // RUN SETTINGS
    // +case_suffix=SUFFIX runs another revision's cases, such as the
    // stepping's cases on the base RTL.
    string       test_name;
    string       case_directory;
    string       case_suffix = CASE_SUFFIX;
    real         period_ns = 12.218;
    int unsigned seed = 1;
    int unsigned random_state = 32'h1234_5678;

    // CASE DATA
    logic [31:0]  parameters [0:PARAM_COUNT-1];
    logic [31:0]  sample_words [0:SAMPLE_MAX-1];
    logic [127:0] events [0:EVENT_MAX-1];
    logic [127:0] expected [0:BEAT_MAX-1];
    int     sample_count = 0;
    int     event_count = 0;
    int     beat_count = 0;
    longint watchdog_cycles = 0;
    int     figure_flags = 0;

    // VERDICT
    int    error_count = 0;
    string first_error = "";
    bit    finished = 1'b0;

    function automatic void fail(string message);
        error_count++;
        if (first_error == "") first_error = message;
        if (error_count <= 60) $display("ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // CLOCKS
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.218;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // pclk starts at a phase that depends on the seed, so runs meet the
    // crossings at different offsets. It stops low while pclk_held is set.
    bit pclk_held = 1'b0;

    initial begin
        real phase_ns;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        phase_ns = real'((seed * 7919) % 2000) / 100.0 + 0.5;
        #(phase_ns);
        forever begin
            #10.0;
            if (!pclk_held || pclk) pclk = ~pclk;
        end
    end

    // CYCLE COUNT
    // cycle numbers the rising edge of clk ahead. Inputs for that edge are
    // driven, and outputs of the cycle before it are read, at the falling edge
    // before it. Cycle 0 is the first cycle after the first rst_n release.
    longint cycle = -48;
    longint segment_origin = 0;
    int     segment = 0;
    longint core_release_cycle = 0;
    bit     core_reset_scripted = 1'b0;
    bit     core_reset_active = 1'b1;
    bit     reset_seen = 1'b0;
    longint scripted_release = -1;
    int     core_reset_left = 0;
    int     core_resets = 0;

    // SAMPLE DRIVER STATE
    bit          samples_on = 1'b0;
    longint      sample_index = 0;
    longint      sample_base = 0;
    int          strobe_offset = 0;
    bit          extra_strobe = 1'b0;
    logic [31:0] extra_strobe_word = '0;
    longint      strobes_sent = 0;

    // COMMAND DRIVER STATE
    logic [63:0] command_queue [0:EVENT_MAX-1];
    longint      command_stamp [0:EVENT_MAX-1];
    bit          command_strict [0:EVENT_MAX-1];
    int          command_head = 0;
    int          command_tail = 0;
    longint      commands_taken = 0;

    // RESULT MONITOR STATE
    int          ready_mode = READY_HIGH;
    int          ready_percent = 50;      // or hold cycles in READY_HOLD
    logic [3:0]  hold_positions = '0;
    int          hold_count = 0;
    int          held_beats [0:3] = '{default: 0};
    int          port_probes = 0;
    int          beat_pointer = 0;
    bit          held_valid = 1'b0;
    logic [63:0] held_data = '0;
    longint      beats_taken = 0;
    longint      worst_latency = -1;
    int          latency_count = 0;
    int          case_first_timed = 0;
    longint      batch_first_epoch = -1;
    longint      batch_last_cycle = -1;
    bit          beat_presented [0:BEAT_MAX-1];
    int          channel_results [0:31];
    int          channel_mismatches [0:31];
    int          mismatched_beats = 0;
    longint      ready_low_since = -1;
    int          exact_latencies = 0;
    longint      batch_span = 0;

    // Last header taken from each channel, for the epoch sequence
    bit          header_seen [0:31];
    logic [3:0]  header_start [0:31];
    logic [7:0]  header_epoch [0:31];
    logic [15:0] header_window [0:31];

    // Epochs delivered and lost since the last core reset
    localparam int KEPT_KEYS = 128;
    localparam logic [1:0] AHEAD_NONE  = 2'd0;
    localparam logic [1:0] AHEAD_GAP   = 2'd1;    // flag on a step of one, a gap must follow
    localparam logic [1:0] AHEAD_START = 2'd2;    // flag on epoch 0 of a start, a gap may follow
    bit          epoch_checks = 1'b0;
    logic [27:0] delivered_keys [0:31][0:KEPT_KEYS-1];
    int          delivered_count [0:31];
    bit          start_since_header [0:31];
    logic [1:0]  flag_ahead [0:31];
    longint      lost_epochs = 0;
    longint      lost_at_read = 0;
    logic [15:0] overruns_at_read = '0;
    int          overrun_reads = 0;
    int          witness_results = 0;
    int          checker_fault = 0;   // +checker_fault=N feeds the epoch checks a wrong header, to show that they fail
    int          bounded_results = 0;
    int          cleared_frequencies = 0;

    // APB STATE
    logic [127:0] apb_queue [0:EVENT_MAX-1];
    int           apb_head = 0;
    int           apb_tail = 0;
    bit           apb_manual = 1'b0;
    bit           apb_queue_busy = 1'b0;
    int           apb_reset_request = 0;
    int           probe_count = 0;
    logic [31:0]  probe_values [0:PROBE_MAX-1];
    logic [7:0]   probe_channels [0:PROBE_MAX-1];
    longint       apb_transfers = 0;

    // SCRIPT STATE
    int     event_pointer = 0;
    bit     end_seen = 1'b0;
    int     procedure_request = 0;

    // FILES
    // A name with a slash is a case folder from the repository root, so a
    // case kept outside tests/cases runs with no change here.
    function automatic bit has_slash(string name);
        for (int index = 0; index < name.len(); index++) begin
            if (name.getc(index) == "/") return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic load_case();
        string sample_file;
        string script_suffix;
        case_directory = has_slash(test_name) ? test_name : {"tests/cases/", test_name};
        for (int index = 0; index < PARAM_COUNT; index++) parameters[index] = '0;
        $readmemh({case_directory, "/parameters", case_suffix, ".hex"}, parameters);
        sample_count = int'(parameters[0]);
        event_count = int'(parameters[1]);
        beat_count = int'(parameters[2]);
        watchdog_cycles = longint'(parameters[3]);
        figure_flags = int'(parameters[4]);
        strobe_offset = int'(parameters[5]);
        batch_span = longint'(parameters[7]);
        if (sample_count > SAMPLE_MAX || event_count > EVENT_MAX || beat_count > BEAT_MAX) begin
            fail($sformatf("case %s is larger than the bench arrays", test_name));
            sample_count = 0;
            event_count = 0;
            beat_count = 0;
        end
        if (event_count == 0 || watchdog_cycles == 0) begin
            fail($sformatf("case %s has no script in %s", test_name, case_directory));
            watchdog_cycles = 1000;
        end
        // Word 6 bit 0 is set where the case has samples of its own, bit 1
        // where it reads the final revision's, and bit 2 where it reads the
        // base revision's events and expected beats
        sample_file = "/samples.hex";
        if (parameters[6][0]) sample_file = {"/samples", case_suffix, ".hex"};
        else if (parameters[6][1]) sample_file = "/samples_final.hex";
        script_suffix = parameters[6][2] ? "" : case_suffix;
        if (sample_count > 0) $readmemh({case_directory, sample_file}, sample_words, 0, sample_count - 1);
        if (event_count > 0) $readmemh({case_directory, "/events", script_suffix, ".hex"}, events, 0, event_count - 1);
        if (beat_count > 0) $readmemh({case_directory, "/expected", script_suffix, ".hex"}, expected, 0, beat_count - 1);
        for (int index = 0; index < BEAT_MAX; index++) beat_presented[index] = 1'b0;
        for (int channel = 0; channel < 32; channel++) begin
            channel_results[channel] = 0;
            channel_mismatches[channel] = 0;
            header_seen[channel] = 1'b0;
        end
        epoch_checks = figure_flags[RUN_EPOCH_CHECKS];
        clear_epoch_sequence();
        overrun_reads = 0;
        witness_results = 0;
        case_first_timed = latency_count;
        $display("case %s%s: %0d samples, %0d events, %0d expected beats, watchdog at cycle %0d",
                 test_name, case_suffix, sample_count, event_count, beat_count, watchdog_cycles);
    endtask

    // The file holds one word and may hold comment lines. A missing file or
    // one without exactly one known word leaves the word unknown and fails
    // the run, so that no ID read can pass by comparing with X.
    task automatic load_id_word();
        int          handle;
        int          words;
        string       line;
        logic [31:0] value;
        if (!$value$plusargs("id_file=%s", id_file)) id_file = {"tests/cases/id/id", CASE_SUFFIX, ".hex"};
        id_word = 'x;
        words = 0;
        handle = $fopen(id_file, "r");
        if (handle == 0) begin
            fail($sformatf("ID file %s cannot be read", id_file));
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if ($sscanf(line, "%h", value) == 1) begin
                words++;
                id_word = value;
            end
        end
        $fclose(handle);
        if (words != 1 || $isunknown(id_word)) begin
            fail($sformatf("ID file %s does not hold exactly one known word (%0d read)", id_file, words));
            id_word = 'x;
        end
    endtask

    // BEAT REPORTS
    function automatic string header_text(logic [63:0] beat);
        return $sformatf("channel %0d start %0d overrun %0d restart %0d limit %0d first %0d epoch %0d window %0d index %0d fraction 0x%04h discriminators %0d frequency valid %0d",
                         beat[63:59], beat[58:55], beat[54], beat[53], beat[52], beat[51],
                         beat[50:43], beat[42:27], beat[26:18], beat[17:2], beat[1], beat[0]);
    endfunction

    function automatic string values_text(int position, logic [63:0] beat);
        if (position == 1) begin
            return $sformatf("early %0d %0d prompt %0d %0d", $signed(beat[63:48]), $signed(beat[47:32]),
                             $signed(beat[31:16]), $signed(beat[15:0]));
        end
        if (position == 3) begin
            return $sformatf("code %0d phase %0d frequency %0d power 0x%04h", $signed(beat[63:48]),
                             $signed(beat[47:32]), $signed(beat[31:16]), beat[15:0]);
        end
        return $sformatf("late %0d %0d normalization %0d low 0x%04h", $signed(beat[63:48]),
                         $signed(beat[47:32]), $signed(beat[31:16]), beat[15:0]);
    endfunction

    function automatic int first_of(int pointer);
        int index = pointer;
        while (index > 0 && !expected[index][FLAG_FIRST]) index--;
        return index;
    endfunction

    // Position in its result of the beat that the port should be holding
    function automatic int port_position();
        if (beat_pointer >= beat_count) return 0;
        return beat_pointer - first_of(beat_pointer);
    endfunction

    // A probe from the case: the port holds the given beat of a result of
    // the given channel, with the expected data, in this cycle.
    function automatic void probe_port(int position, int channel);
        int first;
        port_probes++;
        if (res_valid !== 1'b1 || beat_pointer >= beat_count) begin
            fail($sformatf("probe at cycle %0d: no beat on the port, expected beat %0d of channel %0d",
                           cycle, position, channel));
            return;
        end
        first = first_of(beat_pointer);
        if (beat_pointer - first != position || int'(expected[first][63:59]) != channel) begin
            fail($sformatf("probe at cycle %0d: the port holds beat %0d of channel %0d, expected beat %0d of channel %0d",
                           cycle, beat_pointer - first, expected[first][63:59], position, channel));
        end else if (res_data !== expected[beat_pointer][63:0]) begin
            fail($sformatf("probe at cycle %0d: beat %0d of channel %0d is %016h, expected %016h",
                           cycle, position, channel, res_data, expected[beat_pointer][63:0]));
        end
    endfunction

    // EPOCH SEQUENCE
    // Checked on every header taken, apart from the model. No epoch of a
    // channel is delivered twice or out of window order. Every epoch of a
    // start that is not delivered sets the overrun flag of the channel's next
    // result, which counts it in lost_epochs. Across a START the number lost
    // from the earlier start is not known from the headers, and a flagged
    // first result of a start counts one. Where the flag may come ahead of
    // the gap, a flag on a step of one must be followed by a gap, and one on
    // epoch 0 of a start counts one only if no gap follows.
    function automatic void clear_epoch_sequence();
        for (int channel = 0; channel < 32; channel++) begin
            delivered_count[channel] = 0;
            start_since_header[channel] = 1'b0;
            flag_ahead[channel] = AHEAD_NONE;
        end
        lost_epochs = 0;
        lost_at_read = 0;
        overruns_at_read = '0;
    endfunction

    function automatic void check_epoch_sequence(logic [63:0] beat);
        int          channel;
        int          lost;
        bit          overrun;
        logic [1:0]  ahead;
        logic [3:0]  start;
        logic [7:0]  epoch;
        logic [7:0]  step;
        logic [15:0] window;
        logic [27:0] key;
        channel = int'(beat[63:59]);
        start = beat[58:55];
        epoch = beat[50:43];
        window = beat[42:27];
        overrun = (beat[54] && checker_fault != 1) || checker_fault == 4;
        key = {start, epoch, window};
        for (int index = 0; index < delivered_count[channel]; index++) begin
            if (delivered_keys[channel][index] == key) begin
                fail($sformatf("channel %0d: start %0d epoch %0d of window %0d delivered twice", channel, start, epoch,
                               window));
            end
        end
        if (header_seen[channel] && window <= header_window[channel]) begin
            fail($sformatf("channel %0d: epoch of window %0d delivered after that of window %0d", channel, window,
                           header_window[channel]));
        end

        step = epoch - header_epoch[channel];
        if (header_seen[channel] && start == header_start[channel]
                && (!start_since_header[channel] || (step != 8'd0 && step < 8'd128))) begin
            lost = 0;
            if (step == 8'd0 || step >= 8'd128) begin
                fail($sformatf("channel %0d: epoch %0d of start %0d follows epoch %0d", channel, epoch, start,
                               header_epoch[channel]));
            end else begin
                lost = int'(step) - 1;
            end
            ahead = flag_ahead[channel];
            flag_ahead[channel] = AHEAD_NONE;
            if (lost > 0 && !overrun && ahead == AHEAD_NONE) begin
                fail($sformatf("channel %0d: epoch %0d of start %0d follows epoch %0d without the overrun flag",
                               channel, epoch, start, header_epoch[channel]));
            end
            if (lost == 0 && ahead == AHEAD_GAP) begin
                fail($sformatf("channel %0d: epoch %0d of start %0d follows epoch %0d, whose result had the overrun flag",
                               channel, epoch, start, header_epoch[channel]));
            end
            if (lost == 0 && overrun && FLAG_AHEAD) flag_ahead[channel] = AHEAD_GAP;
            if (lost == 0 && overrun && !FLAG_AHEAD) begin
                fail($sformatf("channel %0d: epoch %0d of start %0d has the overrun flag and follows epoch %0d",
                               channel, epoch, start, header_epoch[channel]));
            end
            if (lost == 0 && ahead == AHEAD_START) lost = 1;
        end else begin
            lost = int'(epoch);
            flag_ahead[channel] = AHEAD_NONE;
            if (lost > 0 && !overrun) begin
                fail($sformatf("channel %0d: first result of start %0d is epoch %0d, without the overrun flag",
                               channel, start, epoch));
            end
            if (lost == 0 && overrun && FLAG_AHEAD) flag_ahead[channel] = AHEAD_START;
            else if (lost == 0 && overrun) lost = 1;
        end
        if (checker_fault == 3 && overrun) lost++;
        lost_epochs += lost;

        if (delivered_count[channel] < KEPT_KEYS) begin
            delivered_keys[channel][delivered_count[channel]] = key;
            delivered_count[channel]++;
        end
        header_window[channel] = window;
        start_since_header[channel] = 1'b0;
    endfunction

    // HEADER RULES
    // Checked on the header taken, beside the comparison with the model.
    // Within the receiver's res_ready bound every epoch of a channel comes
    // once and in order, with no overrun flag. A run that starts from the
    // reset covariance has no valid frequency.
    function automatic void check_header(logic [63:0] beat, logic [127:0] entry);
        int channel;
        channel = int'(beat[63:59]);
        if (epoch_checks) begin
            check_epoch_sequence(beat);
            if (checker_fault == 2) check_epoch_sequence(beat);
        end
        if (entry[FLAG_WITNESS]) witness_results++;
        if (entry[FLAG_BOUNDED]) begin
            bounded_results++;
            if (beat[54]) begin
                fail($sformatf("channel %0d epoch %0d: overrun flag within the res_ready bound", channel, beat[50:43]));
            end
            if (header_seen[channel] && beat[58:55] == header_start[channel]) begin
                if (beat[50:43] == header_epoch[channel]) begin
                    fail($sformatf("channel %0d: epoch %0d delivered twice within the res_ready bound",
                                   channel, beat[50:43]));
                end else if (beat[50:43] != header_epoch[channel] + 8'd1) begin
                    fail($sformatf("channel %0d: epoch %0d follows epoch %0d within the res_ready bound", channel,
                                   beat[50:43], header_epoch[channel]));
                end
            end
        end
        if (entry[FLAG_NO_FREQUENCY]) begin
            cleared_frequencies++;
            if (beat[0]) begin
                fail($sformatf("channel %0d epoch %0d: frequency valid in a run from the reset covariance",
                               channel, beat[50:43]));
            end
        end
        header_seen[channel] = 1'b1;
        header_start[channel] = beat[58:55];
        header_epoch[channel] = beat[50:43];
    endfunction

    // RESULT CHECK
    function automatic void compare_beat(logic [63:0] beat);
        logic [127:0] entry;
        int first;
        int position;
        int channel;
        if (beat_pointer >= beat_count) begin
            fail($sformatf("beat %0d not expected: %016h, as a header %s", beats_taken, beat, header_text(beat)));
            return;
        end
        entry = expected[beat_pointer];
        first = first_of(beat_pointer);
        position = beat_pointer - first;
        channel = int'(expected[first][63:59]);
        if (position == 0) begin
            channel_results[channel]++;
            check_header(beat, expected[first]);
        end
        if (position == 3 && expected[first][FLAG_NO_FREQUENCY] && beat[31:16] !== 16'd0) begin
            fail($sformatf("result %0d channel %0d: frequency %0d, expected 0 in a run from the reset covariance",
                           first / RESULT_BEATS, channel, $signed(beat[31:16])));
        end
        if (beat !== entry[63:0]) begin
            mismatched_beats++;
            channel_mismatches[channel]++;
            if (expected[first][FLAG_WITNESS] && position > 0) begin
                fail($sformatf("result %0d channel %0d beat %0d differs in a result that reads the covariance left by a lost epoch",
                               first / RESULT_BEATS, channel, position));
            end
            if (position == 0) begin
                fail($sformatf("result %0d header: expected %s, got %s",
                               first / RESULT_BEATS, header_text(entry[63:0]), header_text(beat)));
            end else begin
                fail($sformatf("result %0d channel %0d beat %0d: expected %s, got %s",
                               first / RESULT_BEATS, channel, position,
                               values_text(position, entry[63:0]), values_text(position, beat)));
            end
        end
        beat_pointer++;
    endfunction

    // Latency runs from the epoch cycle that the case gives to the cycle in
    // which the last beat of the result is first on res_data. A result counts
    // only where the case marks it free of contention and the receiver has
    // kept res_ready high since its epoch.
    function automatic void note_presented();
        int first;
        longint epoch_cycle;
        longint latency;
        if (beat_pointer >= beat_count || beat_presented[beat_pointer]) return;
        beat_presented[beat_pointer] = 1'b1;
        if (!expected[beat_pointer][FLAG_LAST]) return;
        first = first_of(beat_pointer);
        epoch_cycle = longint'(expected[first][111:64]);
        latency = cycle - epoch_cycle;
        if (expected[first][119:112] != 8'd0) begin
            exact_latencies++;
            if (latency != longint'(expected[first][119:112]) || latency > LATENCY_BOUND) begin
                fail($sformatf("result %0d channel %0d: last beat %0d cycles after its epoch at cycle %0d, the specification gives %0d",
                               first / RESULT_BEATS, expected[first][63:59], latency, epoch_cycle,
                               expected[first][119:112]));
            end
        end
        if (expected[first][FLAG_MEASURE] && ready_mode == READY_HIGH && ready_low_since < epoch_cycle) begin
            latency_count++;
            if (latency > worst_latency) worst_latency = latency;
            if (latency > LATENCY_BOUND) begin
                fail($sformatf("result %0d channel %0d: last beat %0d cycles after its epoch at cycle %0d, bound %0d",
                               first / RESULT_BEATS, expected[first][63:59], latency, epoch_cycle, LATENCY_BOUND));
            end
        end
        if (expected[first][FLAG_BATCH]) begin
            if (batch_first_epoch < 0 || epoch_cycle < batch_first_epoch) batch_first_epoch = epoch_cycle;
            if (cycle > batch_last_cycle) batch_last_cycle = cycle;
        end
    endfunction

    // A core reset ends every result in flight. Beats that the case marks as
    // possibly lost are skipped, and a result cut after its first beat is
    // skipped whole.
    function automatic void skip_lost_beats();
        int first;
        if (beat_pointer < beat_count && !expected[beat_pointer][FLAG_FIRST]) begin
            first = first_of(beat_pointer);
            if (!expected[first][FLAG_LOSSY]) begin
                fail($sformatf("result %0d was cut by a core reset after %0d beats", first / RESULT_BEATS,
                               beat_pointer - first));
            end
            while (beat_pointer < beat_count && !expected[beat_pointer][FLAG_FIRST]) beat_pointer++;
        end
        while (beat_pointer < beat_count && expected[beat_pointer][FLAG_LOSSY]) beat_pointer++;
    endfunction

    // EVENTS
    task automatic apply_events();
        logic [127:0] entry;
        while (event_pointer < event_count && longint'(events[event_pointer][127:96]) <= cycle) begin
            entry = events[event_pointer];
            event_pointer++;
            case (entry[95:88])
                EVENT_COMMAND: begin
                    command_queue[command_tail] = entry[63:0];
                    command_stamp[command_tail] = longint'(entry[127:96]);
                    command_strict[command_tail] = entry[64];
                    command_tail++;
                end
                EVENT_READY: begin
                    ready_mode = int'(entry[71:64]);
                    ready_percent = int'(entry[79:72]);
                    hold_positions = entry[83:80];
                    hold_count = 0;
                end
                EVENT_PROBE: begin
                    probe_port(int'(entry[66:64]), int'(entry[71:67]));
                end
                EVENT_CORE_RESET: begin
                    core_reset_left = int'(entry[79:64]);
                    core_reset_scripted = 1'b1;
                    sample_base = longint'(entry[31:0]);
                    strobe_offset = int'(entry[39:32]);
                    if (entry[80]) apb_reset_request = int'(entry[87:81]);
                end
                EVENT_APB_RESET: begin
                    apb_reset_request = int'(entry[79:64]);
                end
                EVENT_EXTRA_STROBE: begin
                    extra_strobe = 1'b1;
                    extra_strobe_word = entry[31:0];
                end
                EVENT_APB_WRITE, EVENT_APB_READ: begin
                    apb_queue[apb_tail] = entry;
                    apb_tail++;
                end
                EVENT_END: begin
                    end_seen = 1'b1;
                end
                EVENT_PROCEDURE: begin
                    procedure_request = int'(entry[87:64]);
                end
                default: fail($sformatf("unknown event kind %0d at cycle %0d", entry[95:88], cycle));
            endcase
        end
    endtask

    // CORE DOMAIN DRIVERS AND MONITORS

    always @(negedge clk) begin
        cycle = cycle + 1;

        // RESET
        // Both resets fall a few cycles into the run, so that every reset net
        // sees an edge as it would after power-up, and rst_n rises at cycle 0.
        if (cycle == -40) begin
            rst_n = 1'b0;
            presetn = 1'b0;
        end
        if (cycle == 0) rst_n = 1'b1;
        if (cycle >= 0) apply_events();
        if (core_reset_scripted && rst_n) begin
            rst_n = 1'b0;
            core_reset_scripted = 1'b0;
            scripted_release = cycle + core_reset_left;
        end
        if (scripted_release >= 0 && cycle == scripted_release) begin
            rst_n = 1'b1;
            scripted_release = -1;
        end
        if (!rst_n && !core_reset_active) begin
            core_reset_active = 1'b1;
            held_valid = 1'b0;
            skip_lost_beats();
            for (int channel = 0; channel < 32; channel++) header_seen[channel] = 1'b0;
            clear_epoch_sequence();
            command_head = command_tail;
            samples_on = 1'b0;
            core_resets++;
        end
        if (rst_n && core_reset_active && cycle >= 0) begin
            core_reset_active = 1'b0;
            core_release_cycle = cycle;
            segment_origin = cycle;
            samples_on = 1'b1;
            sample_index = sample_base;
            if (cycle != 0) begin
                segment = segment + 1;
                $display("core reset released at cycle %0d: segment %0d starts with sample %0d", cycle, segment, sample_base);
            end
        end

        // SAMPLES
        smp_valid = 1'b0;
        if (samples_on && rst_n && cycle >= segment_origin + strobe_offset
                && ((cycle - segment_origin - strobe_offset) % 8) == 0 && sample_index < sample_count) begin
            smp_valid = 1'b1;
            smp_data = sample_words[sample_index];
            sample_index = sample_index + 1;
            strobes_sent = strobes_sent + 1;
        end
        if (extra_strobe) begin
            if (smp_valid) fail($sformatf("scripted extra strobe at cycle %0d meets a regular one", cycle));
            smp_valid = 1'b1;
            smp_data = extra_strobe_word;
            extra_strobe = 1'b0;
        end

        // COMMANDS
        if (!rst_n && reset_seen && cmd_ready !== 1'b0) fail($sformatf("cmd_ready high during core reset at cycle %0d", cycle));
        if (rst_n && cycle >= core_release_cycle && cycle < core_release_cycle + CORE_RELEASE_CYCLES
                && cmd_ready !== 1'b0) begin
            fail($sformatf("cmd_ready high at cycle %0d, before the core reset has ended", cycle));
        end
        if (rst_n && cycle == core_release_cycle + CORE_RELEASE_CYCLES && cmd_ready !== 1'b0) begin
            fail($sformatf("cmd_ready high in the first cycle after rst_n ends (cycle %0d)", cycle));
        end
        if (rst_n && cycle == core_release_cycle + CORE_RELEASE_CYCLES + 1 && cmd_ready !== 1'b1) begin
            fail($sformatf("cmd_ready low in the second cycle after rst_n ends (cycle %0d)", cycle));
        end
        cmd_valid = 1'b0;
        if (rst_n && cycle >= 0 && command_head < command_tail && command_stamp[command_head] <= cycle) begin
            cmd_valid = 1'b1;
            cmd_data = command_queue[command_head];
            if (cmd_ready === 1'b1) begin
                if (command_strict[command_head] && command_stamp[command_head] != cycle) begin
                    fail($sformatf("command %016h taken at cycle %0d, the case needs it at cycle %0d",
                                   command_queue[command_head], cycle, command_stamp[command_head]));
                end
                if (cmd_data[63:60] == 4'd1) start_since_header[cmd_data[59:55]] = 1'b1;
                command_head = command_head + 1;
                commands_taken = commands_taken + 1;
            end
        end

        // RESULTS
        if (!rst_n && reset_seen && res_valid !== 1'b0) fail($sformatf("res_valid high during core reset at cycle %0d", cycle));
        if (held_valid) begin
            if (res_valid !== 1'b1) fail($sformatf("res_valid fell at cycle %0d before the beat was taken", cycle));
            else if (res_data !== held_data) begin
                fail($sformatf("res_data changed at cycle %0d before the beat was taken: %016h to %016h",
                               cycle, held_data, res_data));
            end
        end
        // READY_HOLD keeps res_ready low for a number of cycles on each beat
        // whose position in its result is in the mask, then takes it.
        case (ready_mode)
            READY_HIGH:   res_ready = 1'b1;
            READY_LOW:    res_ready = 1'b0;
            READY_HOLD:   res_ready = !(rst_n && cycle >= 0 && res_valid === 1'b1 && hold_count < ready_percent
                                        && hold_positions[port_position()]);
            default:      res_ready = (next_random() % 100) < ready_percent;
        endcase
        if (!res_ready) ready_low_since = cycle;
        if (!res_ready && ready_mode == READY_HOLD) begin
            if (hold_count == 0) held_beats[port_position()]++;
            hold_count++;
        end
        if (rst_n && cycle >= 0 && res_valid === 1'b1) begin
            note_presented();
            if (res_ready) begin
                compare_beat(res_data);
                beats_taken = beats_taken + 1;
                hold_count = 0;
            end
        end
        held_valid = rst_n && cycle >= 0 && res_valid === 1'b1 && !res_ready;
        held_data = res_data;

        reset_seen = !rst_n;

        // WATCHDOG
        if (cycle >= watchdog_cycles && !finished) begin
            fail($sformatf("watchdog at cycle %0d: %0d of %0d beats, %0d of %0d events, %0d commands waiting, %0d APB transfers waiting",
                           cycle, beat_pointer, beat_count, event_pointer, event_count,
                           command_tail - command_head, apb_tail - apb_head));
            finish_case();
        end
    end

    // APB MASTER
    // The caller is at a falling edge of the APB clock, which starts the
    // setup phase. A transfer cut by presetn is abandoned, as the interface
    // has it. With test_mode high the APB domain runs on clk.
    int     apb_reset_left = 0;

    realtime apb_completion_time = 0;

    task automatic apb_falling_edge();
        if (test_mode) @(negedge clk);
        else @(negedge pclk);
    endtask

    task automatic apb_rising_edge();
        if (test_mode) @(posedge clk);
        else @(posedge pclk);
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output int wait_cycles,
                                output bit completed);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        completed = 1'b0;
        error = 1'b0;
        read_data = '0;
        wait_cycles = 0;
        apb_falling_edge();
        if (presetn) begin
            apb_penable = 1'b1;
            while (presetn && apb_pready !== 1'b1 && wait_cycles < APB_TIMEOUT) begin
                apb_falling_edge();
                if (presetn) wait_cycles++;
            end
            if (presetn && apb_pready === 1'b1) begin
                completed = 1'b1;
                read_data = apb_prdata;
                error = apb_pslverr;
                apb_rising_edge();
                apb_completion_time = $realtime;
                apb_falling_edge();
            end else if (presetn) begin
                fail($sformatf("APB %s of 0x%03h: no pready in %0d cycles", write ? "write" : "read",
                               address, APB_TIMEOUT));
            end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        if (completed) apb_transfers++;
    endtask

    task automatic run_apb_entry(logic [127:0] entry);
        logic [31:0] read_data;
        bit error;
        bit completed;
        int wait_cycles;
        bit write;
        logic [11:0] address;
        logic [31:0] mask;
        write = entry[95:88] == EVENT_APB_WRITE;
        address = entry[75:64];
        apb_transfer(write, address, entry[31:0], read_data, error, wait_cycles, completed);
        if (!completed) begin
            fail($sformatf("APB %s of 0x%03h at cycle %0d was cut by presetn", write ? "write" : "read",
                           address, cycle));
            return;
        end
        if (error !== entry[APB_EXPECT_ERROR]) begin
            fail($sformatf("APB %s of 0x%03h at cycle %0d: pslverr %0d, expected %0d", write ? "write" : "read",
                           address, cycle, error, entry[APB_EXPECT_ERROR]));
        end
        if (entry[APB_NO_WAIT] && wait_cycles != 0) begin
            fail($sformatf("APB %s of 0x%03h at cycle %0d: %0d wait states, expected none",
                           write ? "write" : "read", address, cycle, wait_cycles));
        end
        mask = entry[63:32];
        if (!write && entry[APB_CHECK_ID] && !entry[APB_PROBE]) begin
            if (((read_data ^ id_word) & mask) !== 0) begin
                fail($sformatf("ID read at cycle %0d: 0x%08h, expected 0x%08h from %s under mask 0x%08h",
                               cycle, read_data, id_word, id_file, mask));
            end
        end else if (!write && entry[APB_CHECK_DATA] && ((read_data ^ entry[31:0]) & mask) != 0) begin
            fail($sformatf("APB read of 0x%03h at cycle %0d: 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, cycle, read_data, entry[31:0], mask));
        end
        // RESULT_OVERRUNS rises by exactly the epochs that the headers taken
        // since the last such read have shown lost.
        if (!write && entry[APB_LOST_EPOCHS] && !entry[APB_PROBE]) begin
            overrun_reads++;
            if (read_data[15:0] - overruns_at_read != 16'(lost_epochs - lost_at_read)) begin
                fail($sformatf("RESULT_OVERRUNS read %0d at cycle %0d, %0d before, while the headers lost %0d epochs",
                               read_data[15:0], cycle, overruns_at_read, lost_epochs - lost_at_read));
            end
            overruns_at_read = read_data[15:0];
            lost_at_read = lost_epochs;
        end
        if (!write && entry[APB_PROBE] && probe_count < PROBE_MAX) begin
            probe_values[probe_count] = read_data;
            probe_channels[probe_count] = entry[87:80];
            probe_count++;
        end
    endtask

    initial begin
        @(negedge pclk);
        forever begin
            if (!apb_manual && apb_head < apb_tail && longint'(apb_queue[apb_head][127:96]) <= cycle && presetn
                    && apb_reset_request == 0) begin
                apb_queue_busy = 1'b1;
                run_apb_entry(apb_queue[apb_head]);
                apb_head++;
                apb_queue_busy = 1'b0;
            end else begin
                @(negedge pclk);
            end
        end
    end

    // APB RESET
    always @(negedge pclk) begin
        if (apb_reset_request > 0 && presetn) begin
            presetn = 1'b0;
            apb_reset_left = apb_reset_request;
            apb_reset_request = 0;
        end else if (!presetn && apb_reset_left > 0) begin
            apb_reset_left--;
            if (apb_reset_left == 0) presetn = 1'b1;
        end
    end

    // DIRECTED PROCEDURES
    // Each sweeps one reset across an APB transfer in steps that fall on
    // every phase of both clocks, then checks the register and the next
    // access. Offsets run past the end of the transfer.
    localparam int PROCEDURE_PRESET_WRITE   = 1;
    localparam int PROCEDURE_CORE_READ      = 2;
    localparam int PROCEDURE_CORE_WRITE     = 3;
    localparam int PROCEDURE_BOTH_WRITE     = 4;
    localparam int PROCEDURE_FIRST_ACCESSES = 5;
    localparam int PROCEDURE_TEST_CLOCK     = 6;
    localparam real SWEEP_STEP_NS = 3.37;
    localparam int  SWEEP_TRIALS  = 80;

    // A transfer may complete without pslverr after rst_n falls only if its
    // acknowledge had left the core, which is at most one crossing delay and
    // five pclk edges before completion.
    localparam real ACKNOWLEDGE_LEAD_NS = 12.218 + 5 * 20.0;

    // The request rises at the end of the setup phase, half a pclk period
    // after the sweep starts the transfer, and the core needs two of its own
    // edges to see it. rst_n falling within one core period of that edge
    // therefore always comes before the acknowledge.
    localparam real REQUEST_LAUNCH_NS = 10.0;

    // The slave sees a core release within this time, so a later access is
    // served.
    localparam real CORE_RELEASE_SEEN_NS = 72.2;

    task automatic core_reset_now(input int cycles);
        // Asserted where the caller stands, released just after a rising edge
        // once the pin has been low for that many full periods.
        rst_n = 1'b0;
        #(period_ns * cycles);
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;
    endtask

    task automatic apb_reset_now(input int cycles);
        presetn = 1'b0;
        #(20.0 * cycles);
        @(posedge pclk);
        #0.5;
        presetn = 1'b1;
    endtask

    task automatic wait_apb_domain_ready();
        repeat (APB_RELEASE_CYCLES) @(negedge pclk);
    endtask

    task automatic wait_core_ready();
        wait (rst_n && !core_reset_active);
        repeat (CORE_RELEASE_CYCLES + 4) @(negedge clk);
        repeat (4) @(negedge pclk);
    endtask

    task automatic apb_simple(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
        int wait_cycles;
        bit completed;
        apb_transfer(write, address, data, read_data, error, wait_cycles, completed);
        if (!completed) fail($sformatf("APB access to 0x%03h did not complete", address));
    endtask

    task automatic sweep(input int procedure_number);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] reset_value;
        logic [11:0] address;
        bit error;
        bit completed;
        bit write;
        int wait_cycles;
        int kept_old;
        int took_new;
        int refused;
        int finished_first;
        int acknowledged;
        real offset_ns;
        realtime reset_time;
        realtime done_time;
        string name;
        kept_old = 0;
        took_new = 0;
        refused = 0;
        finished_first = 0;
        acknowledged = 0;
        write = procedure_number != PROCEDURE_CORE_READ;
        address = procedure_number == PROCEDURE_PRESET_WRITE ? 12'h024 : 12'h020;
        reset_value = address == 12'h020 ? 32'h0000_FD71 : 32'h4780_0000;
        old_value = address == 12'h020 ? 32'h0000_5A5A : 32'h1234_5678;
        @(negedge pclk);
        apb_simple(1'b1, address, old_value, read_data, error);
        for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
            new_value = address == 12'h020 ? (~old_value & 32'h0000_FFFF) : ~old_value;
            offset_ns = SWEEP_STEP_NS * trial;
            @(negedge pclk);
            reset_time = $realtime + offset_ns;
            done_time = 0;
            fork
                begin
                    apb_transfer(write, address, new_value, read_data, error, wait_cycles, completed);
                    if (completed) done_time = apb_completion_time;
                end
                begin
                    #(offset_ns);
                    case (procedure_number)
                        PROCEDURE_PRESET_WRITE: apb_reset_now(APB_RESET_MIN_CYCLES);
                        PROCEDURE_BOTH_WRITE: fork
                            apb_reset_now(APB_RESET_MIN_CYCLES);
                            core_reset_now(CORE_RESET_MIN_CYCLES);
                        join
                        default: core_reset_now(CORE_RESET_MIN_CYCLES);
                    endcase
                end
            join

            // The transfer and the reset
            if (procedure_number == PROCEDURE_CORE_READ || procedure_number == PROCEDURE_CORE_WRITE) begin
                if (!completed) begin
                    fail($sformatf("%s trial %0d: the transfer never completed", write ? "write" : "read", trial));
                end else if (error) begin
                    refused++;
                end else if (offset_ns < REQUEST_LAUNCH_NS + period_ns) begin
                    fail($sformatf("%s trial %0d: rst_n fell %0.2f ns into the transfer, before the core could acknowledge, and it completed without pslverr",
                                   write ? "write" : "read", trial, offset_ns));
                end else if (reset_time < done_time - ACKNOWLEDGE_LEAD_NS) begin
                    fail($sformatf("%s trial %0d: rst_n fell %0.2f ns into the transfer, which completed %0.2f ns later without pslverr",
                                   write ? "write" : "read", trial, offset_ns, done_time - reset_time));
                end else if (reset_time < done_time) begin
                    acknowledged++;
                end else begin
                    finished_first++;
                    if (!write && read_data !== old_value) begin
                        fail($sformatf("read trial %0d: 0x%08h read, 0x%08h held", trial, read_data, old_value));
                    end
                end
            end else if (completed && !error) begin
                finished_first++;
            end

            // An access in the first cycle after presetn ends, or once the
            // core is out of reset, and the register's value
            if (procedure_number == PROCEDURE_PRESET_WRITE || procedure_number == PROCEDURE_BOTH_WRITE) begin
                wait (presetn);
                @(negedge pclk);
                wait_apb_domain_ready();
            end
            if (procedure_number != PROCEDURE_PRESET_WRITE) wait_core_ready();
            apb_transfer(1'b0, address, 0, read_data, error, wait_cycles, completed);
            if (!completed || error) begin
                fail($sformatf("procedure %0d trial %0d: the first access after the reset was refused", procedure_number, trial));
            end
            if (procedure_number == PROCEDURE_PRESET_WRITE) begin
                if (read_data === old_value) kept_old++;
                else if (read_data === new_value) took_new++;
                else fail($sformatf("presetn trial %0d at %0.2f ns: register holds 0x%08h, neither 0x%08h nor 0x%08h",
                                    trial, offset_ns, read_data, old_value, new_value));
                if (done_time > 0 && done_time < reset_time && read_data !== new_value) begin
                    fail($sformatf("presetn trial %0d: a write completed before the reset was lost", trial));
                end
                old_value = read_data;
            end else begin
                if (read_data !== reset_value) begin
                    fail($sformatf("procedure %0d trial %0d: register 0x%03h holds 0x%08h after the core reset, reset value 0x%08h",
                                   procedure_number, trial, address, read_data, reset_value));
                end
                apb_simple(1'b1, address, old_value, read_data, error);
            end
        end
        case (procedure_number)
            PROCEDURE_PRESET_WRITE: name = "presetn during a write";
            PROCEDURE_CORE_READ: name = "rst_n during a read";
            PROCEDURE_CORE_WRITE: name = "rst_n during a write";
            default: name = "both resets during a write";
        endcase
        $display("%s: %0d trials, %0d completed before the reset, %0d already acknowledged, %0d refused, %0d kept the old value, %0d took the new one",
                 name, SWEEP_TRIALS, finished_first, acknowledged, refused, kept_old, took_new);
    endtask

    // An access whose setup phase begins in the first core cycle after rst_n
    // ends is refused; one that begins after the slave can have seen the
    // release is served; between the two it is one or the other, whole.
    task automatic first_accesses();
        logic [31:0] read_data;
        logic [31:0] value;
        bit error;
        bit read_error;
        bit completed;
        int wait_cycles;
        int served;
        int refused;
        realtime release_time;
        real begin_ns;
        served = 0;
        refused = 0;
        for (int trial = 0; trial < 24; trial++) begin
            value = 32'h0000_1200 + trial;
            @(negedge pclk);
            #(1.3 * trial);
            core_reset_now(CORE_RESET_MIN_CYCLES);
            repeat (CORE_RELEASE_CYCLES) @(posedge clk);
            release_time = $realtime;
            #(4.1 * trial);
            @(negedge pclk);
            begin_ns = $realtime - 10.0 - release_time;
            apb_transfer(1'b1, 12'h020, value, read_data, error, wait_cycles, completed);
            wait_core_ready();
            apb_simple(1'b0, 12'h020, 0, read_data, read_error);
            if (read_error) fail($sformatf("first-access trial %0d: the read back was refused", trial));
            if (!completed) begin
                fail($sformatf("first-access trial %0d: the write did not complete", trial));
                continue;
            end
            if (error) refused++;
            else served++;
            if (error && wait_cycles != 0) begin
                fail($sformatf("first-access trial %0d: refused after %0d wait states", trial, wait_cycles));
            end
            if (begin_ns >= 0.0 && begin_ns < period_ns && !error) begin
                fail($sformatf("first-access trial %0d: setup %0.2f ns into the first core cycle, served instead of refused",
                               trial, begin_ns));
            end
            if (begin_ns > CORE_RELEASE_SEEN_NS && error) begin
                fail($sformatf("first-access trial %0d: setup %0.2f ns after release, refused", trial, begin_ns));
            end
            if (error && read_data !== 32'h0000_FD71) begin
                fail($sformatf("first-access trial %0d: a refused write left 0x%08h", trial, read_data));
            end
            if (!error && read_data !== value) begin
                fail($sformatf("first-access trial %0d: setup %0.2f ns after release, served, but the register holds 0x%08h, not 0x%08h",
                               trial, begin_ns, read_data, value));
            end
        end
        $display("access right after rst_n ends: 24 trials, %0d served, %0d refused", served, refused);
    endtask

    // Scan capture setting: with test_mode high and scan_en low the APB
    // domain runs on clk, so transfers complete with pclk stopped. The
    // multiplexer switches while both clocks are low, so the domain sees no
    // extra edge.
    task automatic test_clock_accesses();
        logic [31:0] read_data;
        logic [31:0] saved;
        bit error;
        @(negedge pclk);
        apb_simple(1'b0, 12'h020, 0, saved, error);
        pclk_held = 1'b1;
        @(negedge clk);
        test_mode = 1'b1;
        repeat (4) @(negedge clk);

        apb_simple(1'b0, 12'h000, 0, read_data, error);
        if (error || read_data !== id_word) begin
            fail($sformatf("test mode: ID read 0x%08h, pslverr %0d", read_data, error));
        end
        apb_simple(1'b1, 12'h020, 32'h0000_9ABC, read_data, error);
        if (error) fail("test mode: write of FORGETTING_FACTOR refused");
        apb_simple(1'b0, 12'h020, 0, read_data, error);
        if (error || read_data !== 32'h0000_9ABC) begin
            fail($sformatf("test mode: FORGETTING_FACTOR read 0x%08h, pslverr %0d, after writing 0x00009abc",
                           read_data, error));
        end
        apb_simple(1'b1, 12'h020, saved, read_data, error);
        repeat (8) @(negedge clk);

        test_mode = 1'b0;
        pclk_held = 1'b0;
        @(negedge pclk);
        apb_simple(1'b0, 12'h020, 0, read_data, error);
        if (error || read_data !== saved) begin
            fail($sformatf("after test mode: FORGETTING_FACTOR read 0x%08h, pslverr %0d, expected 0x%08h",
                           read_data, error, saved));
        end
        $display("test mode: four transfers on clk with pclk stopped");
    endtask

    task automatic run_procedures();
        int number;
        forever begin
            wait (procedure_request != 0);
            number = procedure_request;
            wait (apb_head >= apb_tail && !apb_queue_busy);
            apb_manual = 1'b1;
            for (int bit_number = 1; bit_number < 8; bit_number++) begin
                if (number[bit_number] && bit_number == PROCEDURE_FIRST_ACCESSES) first_accesses();
                else if (number[bit_number] && bit_number == PROCEDURE_TEST_CLOCK) test_clock_accesses();
                else if (number[bit_number]) sweep(bit_number);
            end
            apb_manual = 1'b0;
            procedure_request = 0;
        end
    endtask

    // A run may name several cases, separated by commas. Each starts as the
    // first does, from both resets, with the bench's state cleared. The
    // memories keep what the last case left, as after any core reset.
    string test_names [0:7];
    int    test_count = 0;

    // FIGURES AND VERDICT
    task automatic finish_case();
        int matched_channels;
        int accepted_channels;
        int samples_per_cycle;
        if (finished) return;
        finished = 1'b1;
        if (beat_pointer < beat_count) begin
            fail($sformatf("%0d of %0d expected beats received", beat_pointer, beat_count));
        end
        if (command_head < command_tail) fail($sformatf("%0d commands never taken", command_tail - command_head));
        if (apb_head < apb_tail) fail($sformatf("%0d APB transfers never made", apb_tail - apb_head));
        $display("beats taken %0d (%0d mismatched), commands taken %0d, APB transfers %0d, strobes %0d, core resets %0d, results timed %0d",
                 beats_taken, mismatched_beats, commands_taken, apb_transfers, strobes_sent, core_resets,
                 latency_count - case_first_timed);
        if (held_beats[0] + held_beats[1] + held_beats[2] + held_beats[3] > 0) begin
            $display("beats held on the port by position %0d %0d %0d %0d, port probes %0d", held_beats[0],
                     held_beats[1], held_beats[2], held_beats[3], port_probes);
        end
        if (exact_latencies > 0) $display("results at the specification's latency %0d", exact_latencies);
        if (bounded_results > 0) $display("results within the res_ready bound %0d", bounded_results);
        if (cleared_frequencies > 0) $display("results with the frequency cleared by a reset %0d", cleared_frequencies);
        if (epoch_checks) begin
            $display("epochs lost by the headers %0d since the last core reset, RESULT_OVERRUNS read against them %0d times",
                     lost_epochs, overrun_reads);
        end
        if (witness_results > 0) $display("results read from the covariance after a lost epoch %0d", witness_results);
        if (batch_span > 0) begin
            if (batch_last_cycle < 0) begin
                fail("no aligned batch was seen");
            end else begin
                $display("aligned batch: last result %0d cycles after the first epoch", batch_last_cycle - batch_first_epoch);
                if (batch_last_cycle - batch_first_epoch != batch_span) begin
                    fail($sformatf("the aligned batch took %0d cycles, the specification gives %0d",
                                   batch_last_cycle - batch_first_epoch, batch_span));
                end
            end
        end

        if (figure_flags[RUN_WORKLOAD_FIGURES]) begin
            matched_channels = 0;
            for (int channel = 0; channel < 32; channel++) begin
                if (channel_results[channel] >= 2 && channel_mismatches[channel] == 0) matched_channels++;
            end
            // Channel numbers are accepted from 0 up, with no gap.
            accepted_channels = 0;
            for (int probe = 1; probe < probe_count; probe++) begin
                if (probe_values[probe][15:0] == probe_values[probe - 1][15:0]) begin
                    if (int'(probe_channels[probe]) != accepted_channels) begin
                        fail($sformatf("channel %0d accepted after a refused channel number", probe_channels[probe]));
                    end
                    accepted_channels++;
                end
            end
            samples_per_cycle = accepted_channels / 6;
            $display("channel probes %0d, accepted %0d", probe_count - 1, accepted_channels);
            $display("FIGURE channels_per_window %0d", matched_channels);
            $display("FIGURE samples_per_cycle %0d", samples_per_cycle);
            if (batch_last_cycle >= 0) $display("FIGURE aligned_batch_cycles %0d", batch_last_cycle - batch_first_epoch);
            if (accepted_channels != 6 * samples_per_cycle) begin
                fail($sformatf("%0d channel numbers accepted, not a multiple of six", accepted_channels));
            end
            if (matched_channels != 6 * samples_per_cycle) begin
                fail($sformatf("%0d channels matched the model, expected 6 x %0d", matched_channels, samples_per_cycle));
            end
            if (batch_last_cycle < 0) fail("no aligned batch was seen");
            else if (batch_last_cycle - batch_first_epoch > BATCH_BOUND) begin
                fail($sformatf("the aligned batch took %0d cycles, bound %0d", batch_last_cycle - batch_first_epoch,
                               BATCH_BOUND));
            end
        end

    endtask

    // The worst latency is taken over every case of the run.
    task automatic finish_run();
        finish_case();
        if (test_count > 1) $display("%0d cases run", test_count);
        if (latency_count > 0) $display("FIGURE engine_latency_cycles %0d", worst_latency);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    endtask

    task automatic split_tests(input string list);
        int first;
        first = 0;
        test_count = 0;
        for (int index = 0; index <= list.len(); index++) begin
            if ((index == list.len() || list.getc(index) == ",") && index > first && test_count < 8) begin
                test_names[test_count] = list.substr(first, index - 1);
                test_count++;
            end
            if (index < list.len() && list.getc(index) == ",") first = index + 1;
        end
    endtask

    task automatic restart_bench();
        @(posedge clk);
        #1;
        cycle = -48;
        segment_origin = 0;
        segment = 0;
        core_release_cycle = 0;
        core_reset_scripted = 1'b0;
        core_reset_active = 1'b1;
        reset_seen = 1'b0;
        scripted_release = -1;
        core_reset_left = 0;
        core_resets = 0;
        samples_on = 1'b0;
        sample_index = 0;
        sample_base = 0;
        extra_strobe = 1'b0;
        strobes_sent = 0;
        command_head = 0;
        command_tail = 0;
        commands_taken = 0;
        ready_mode = READY_HIGH;
        ready_percent = 50;
        hold_positions = '0;
        hold_count = 0;
        held_beats = '{default: 0};
        port_probes = 0;
        beat_pointer = 0;
        held_valid = 1'b0;
        beats_taken = 0;
        batch_first_epoch = -1;
        batch_last_cycle = -1;
        mismatched_beats = 0;
        ready_low_since = -1;
        exact_latencies = 0;
        bounded_results = 0;
        cleared_frequencies = 0;
        apb_head = 0;
        apb_tail = 0;
        apb_reset_request = 0;
        probe_count = 0;
        apb_transfers = 0;
        event_pointer = 0;
        end_seen = 1'b0;
        procedure_request = 0;
        finished = 1'b0;
    endtask

    // RUN DISPATCH
    initial begin
        string list;
        if (!$value$plusargs("test=%s", list)) list = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("checker_fault=%d", checker_fault)) checker_fault = 0;
        if (!$value$plusargs("case_suffix=%s", case_suffix)) case_suffix = CASE_SUFFIX;
        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        if (random_state == 0) random_state = 1;
        split_tests(list);
        load_id_word();
        fork
            run_procedures();
        join_none
        for (int number = 0; number < test_count; number++) begin
            test_name = test_names[number];
            if (number > 0) restart_bench();
            load_case();
            apb_reset_left = 0;
            wait (cycle >= 0);
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
            wait (end_seen);
            wait ((beat_pointer >= beat_count && apb_head >= apb_tail && command_head >= command_tail
                   && procedure_request == 0) || finished);
            repeat (8) @(negedge clk);
            finish_case();
        end
        finish_run();
    end

    // Sim-time guard in case a clock stops
    initial begin
        #(1.0e9);
        fail("simulated time limit");
        finish_run();
    end

endmodule
