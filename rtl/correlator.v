// Correlator: channel round, state fetch and write-back, and the correlation datapath.
module correlator #(
    parameter SAMPLES_PER_CYCLE = 4,
    parameter CHANNELS          = 6 * SAMPLES_PER_CYCLE
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // SAMPLE BUFFERS
    input  wire         window_done,
    input  wire         window_bank,
    input  wire [15:0]  window_count,
    output reg          sample_read,
    output reg  [7:0]   sample_address,
    input  wire [127:0] sample_data,

    // CHANNEL STATE
    output reg          state_request,
    output reg          state_write,
    output reg  [8:0]   state_address,
    output reg  [31:0]  state_write_data,
    input  wire [31:0]  state_read_data,

    // PENDING MARKS
    input  wire [31:0]  start_pending,
    input  wire [31:0]  stop_pending,
    output reg          start_taken,
    output reg          stop_taken,
    output reg  [4:0]   taken_channel,
    output wire         start_written,     // word 0 takes a start's count in this cycle
    output wire         count_written,     // word 10 takes a closed epoch's count in this cycle

    // TAP ACCESS
    output reg          close_valid,
    output reg  [4:0]   close_channel,
    output reg          close_restart,
    output wire [383:0] close_sums,
    input  wire         close_done,
    output reg          dump_valid,
    output reg  [4:0]   dump_channel,
    output reg          dump_restart,
    output wire [383:0] dump_sums,
    input  wire         dump_done
);

    // SLOT SCHEDULE
    localparam [7:0] SLOT_LAST        = 8'd169;
    localparam [7:0] READ_FIRST       = 8'd16;
    localparam [7:0] READ_LAST        = 8'd143;
    localparam [7:0] STEP_FIRST       = 8'd17;
    localparam [7:0] STEP_LAST        = 8'd144;
    localparam [7:0] ACCUMULATE_FIRST = 8'd20;
    localparam [7:0] REPLAY           = 8'd148;
    localparam [7:0] WRITEBACK_CHECK  = 8'd149;

    // ROUND
    reg         round_active;
    reg  [7:0]  slot_cycle;
    reg  [4:0]  slot_channel;
    reg         bank;
    reg  [15:0] window_number;

`ifdef FINAL_REVISION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_active <= 1'b0;
            slot_cycle   <= 8'd0;
            slot_channel <= 5'd0;
        end else if (window_done) begin
            round_active <= 1'b1;
            slot_cycle   <= 8'd0;
            slot_channel <= 5'd0;
        end else if (round_active) begin
            if (slot_cycle == SLOT_LAST) begin
                slot_cycle <= 8'd0;
                if (slot_channel == CHANNELS - 1) begin
                    round_active <= 1'b0;
                end else begin
                    slot_channel <= slot_channel + 5'd1;
                end
            end else begin
                slot_cycle <= slot_cycle + 8'd1;
            end
        end
    end

    // WINDOW CLOCK
    wire window_load = window_done;
    wire window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank          <= 1'b0;
            window_number <= 16'd0;
        end else begin
            bank          <= window_bank;
            window_number <= window_count;
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_active  <= 1'b0;
            slot_cycle    <= 8'd0;
            slot_channel  <= 5'd0;
            bank          <= 1'b0;
            window_number <= 16'd0;
        end else if (window_done) begin
            round_active  <= 1'b1;
            slot_cycle    <= 8'd0;
            slot_channel  <= 5'd0;
            bank          <= window_bank;
            window_number <= window_count;
        end else if (round_active) begin
            if (slot_cycle == SLOT_LAST) begin
                slot_cycle <= 8'd0;
                if (slot_channel == CHANNELS - 1) begin
                    round_active <= 1'b0;
                end else begin
                    slot_channel <= slot_channel + 5'd1;
                end
            end else begin
                slot_cycle <= slot_cycle + 8'd1;
            end
        end
    end
`endif

    // MODE DECISION
    reg  [CHANNELS-1:0] enabled;
    reg  [CHANNELS-1:0] started;
    reg                 mode_start;
    reg                 mode_stop;
    reg                 mode_run;
    reg                 slot_started;

    wire decide    = round_active && (slot_cycle == 8'd0);
    wire start_now = start_pending[slot_channel];
    wire stop_now  = stop_pending[slot_channel];
    wire busy      = mode_start || mode_run;

    wire [31:0] enabled_flags = {{(32 - CHANNELS){1'b0}}, enabled};
    wire [31:0] started_flags = {{(32 - CHANNELS){1'b0}}, started};

`ifdef FINAL_REVISION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_taken <= 1'b0;
            stop_taken  <= 1'b0;
        end else begin
            start_taken <= decide && start_now;
            stop_taken  <= decide && !start_now && stop_now;
        end
    end

    // MODE CLOCKS
    wire mode_load    = decide;
    wire enabled_load = decide && (start_now || stop_now);
    wire started_load = decide && start_now;
    wire mode_clk;
    wire enabled_clk;
    wire started_clk;

    clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (mode_load),
        .test_enable (scan_en),
        .gated_clk   (mode_clk)
    );

    clock_gate u_enabled_gate (
        .clk         (clk),
        .enable      (enabled_load),
        .test_enable (scan_en),
        .gated_clk   (enabled_clk)
    );

    clock_gate u_started_gate (
        .clk         (clk),
        .enable      (started_load),
        .test_enable (scan_en),
        .gated_clk   (started_clk)
    );

    always @(posedge mode_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_start    <= 1'b0;
            mode_stop     <= 1'b0;
            mode_run      <= 1'b0;
            slot_started  <= 1'b0;
            taken_channel <= 5'd0;
        end else begin
            mode_start    <= start_now;
            mode_stop     <= !start_now && stop_now;
            mode_run      <= !start_now && !stop_now && enabled_flags[slot_channel];
            slot_started  <= started_flags[slot_channel];
            taken_channel <= slot_channel;
        end
    end

    always @(posedge enabled_clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= {CHANNELS{1'b0}};
        end else begin
            enabled[slot_channel] <= start_now;
        end
    end

    always @(posedge started_clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= {CHANNELS{1'b0}};
        end else begin
            started[slot_channel] <= 1'b1;
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled       <= {CHANNELS{1'b0}};
            started       <= {CHANNELS{1'b0}};
            mode_start    <= 1'b0;
            mode_stop     <= 1'b0;
            mode_run      <= 1'b0;
            slot_started  <= 1'b0;
            start_taken   <= 1'b0;
            stop_taken    <= 1'b0;
            taken_channel <= 5'd0;
        end else begin
            start_taken <= decide && start_now;
            stop_taken  <= decide && !start_now && stop_now;
            if (decide) begin
                mode_start    <= start_now;
                mode_stop     <= !start_now && stop_now;
                mode_run      <= !start_now && !stop_now && enabled_flags[slot_channel];
                slot_started  <= started_flags[slot_channel];
                taken_channel <= slot_channel;
                if (start_now) begin
                    enabled[slot_channel] <= 1'b1;
                    started[slot_channel] <= 1'b1;
                end else if (stop_now) begin
                    enabled[slot_channel] <= 1'b0;
                end
            end
        end
    end
`endif

    // DISCARD
    // A start that appears after the fetch discards the window: the mark is
    // watched from cycle 2, once the fetch's own start_taken has cleared it.
    reg discard_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_seen <= 1'b0;
        end else if (round_active && (slot_cycle == 8'd1)) begin
            discard_seen <= 1'b0;
        end else if (round_active && (slot_cycle >= 8'd2)) begin
            discard_seen <= discard_seen || start_now;
        end
    end

    // SAMPLE READS
    wire       read_next   = round_active && busy && (slot_cycle >= READ_FIRST - 8'd1)
                             && (slot_cycle <= READ_LAST - 8'd1);
    wire [6:0] read_offset = slot_cycle[6:0] - 7'd15;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read <= 1'b0;
        end else begin
            sample_read <= read_next;
        end
    end

    always @(posedge clk) begin
        sample_address <= {bank, read_offset};
    end

    // PIPELINE CONTROL
    // The replay select drives the input mux of every lane sum, so it comes
    // straight from a register.
    reg  replay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay <= 1'b0;
        end else begin
            replay <= round_active && busy && (slot_cycle == REPLAY - 8'd2);
        end
    end

    wire step_group  = round_active && busy && (slot_cycle >= STEP_FIRST) && (slot_cycle <= STEP_LAST);
    wire check_group = round_active && busy && (slot_cycle >= STEP_FIRST + 8'd1)
                       && (slot_cycle <= STEP_LAST + 8'd1);
    wire accumulate  = round_active && busy && (slot_cycle >= ACCUMULATE_FIRST)
                       && (slot_cycle <= REPLAY);
    wire first_group = slot_cycle == ACCUMULATE_FIRST;
    wire dump_load   = accumulate && (slot_cycle == REPLAY);

    // STATE CAPTURE
    wire capture_start  = round_active && mode_start && (slot_cycle == 8'd3);
    wire capture_word0  = round_active && (busy || mode_stop) && (slot_cycle == 8'd4);
    wire capture_word5  = round_active && mode_run && (slot_cycle == 8'd5);
    wire capture_word3  = round_active && mode_run && (slot_cycle == 8'd6);
    wire capture_phase  = round_active && busy && (slot_cycle == 8'd7);
    wire capture_rate   = round_active && busy && (slot_cycle == 8'd8);
    wire capture_code   = round_active && busy && (slot_cycle == 8'd9);
    wire triple_code    = round_active && busy && (slot_cycle == 8'd10);

    wire [9:0] start_chip = (state_read_data[25:16] == 10'd1023) ? 10'd0 : state_read_data[25:16];

    reg  [4:0] prn;
    reg  [3:0] start_count;
    reg  [7:0] epoch_count;
    reg        record_write;
    reg        count_write;

`ifdef FINAL_REVISION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prn         <= 5'd0;
            start_count <= 4'd0;
        end else begin
            if (capture_start) begin
                prn <= state_read_data[30:26];
            end
            if (capture_word0) begin
                if (mode_start) begin
                    start_count <= (slot_started ? state_read_data[25:22] : 4'd0) + 4'd1;
                end else if (slot_started) begin
                    prn         <= state_read_data[30:26];
                    start_count <= state_read_data[25:22];
                end
            end
        end
    end

    // EPOCH COUNT CLOCK
    wire epoch_count_load = (capture_word0 && (mode_start || slot_started)) || (!capture_word0 && count_write);
    wire epoch_count_clk;

    clock_gate u_epoch_count_gate (
        .clk         (clk),
        .enable      (epoch_count_load),
        .test_enable (scan_en),
        .gated_clk   (epoch_count_clk)
    );

    always @(posedge epoch_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_count <= 8'd0;
        end else if (!capture_word0) begin
            epoch_count <= epoch_count + 8'd1;
        end else if (mode_start) begin
            epoch_count <= 8'd0;
        end else begin
            epoch_count <= state_read_data[21:14];
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prn         <= 5'd0;
            start_count <= 4'd0;
            epoch_count <= 8'd0;
        end else begin
            if (capture_start) begin
                prn <= state_read_data[30:26];
            end
            if (capture_word0) begin
                if (mode_start) begin
                    start_count <= (slot_started ? state_read_data[25:22] : 4'd0) + 4'd1;
                    epoch_count <= 8'd0;
                end else if (slot_started) begin
                    prn         <= state_read_data[30:26];
                    start_count <= state_read_data[25:22];
                    epoch_count <= state_read_data[21:14];
                end
            end else if (count_write) begin
                epoch_count <= epoch_count + 8'd1;
            end
        end
    end
`endif

    // CARRIER NCO
    wire [31:0] carrier_phase;
    wire [11:0] lane_octants;

    correlator_carrier_nco u_carrier_nco (
        .clk          (clk),
`ifdef FINAL_REVISION
        .scan_en      (scan_en),
`endif
        .load_phase   (capture_phase),
        .phase_value  (mode_run ? state_read_data : 32'd0),
        .load_rate    (capture_rate),
        .rate_value   (state_read_data),
        .make_triple  (capture_code),
        .step         (step_group),
        .phase        (carrier_phase),
        .lane_octants (lane_octants)
    );

    // CODE GENERATOR AND JUMP
    wire [2:0]  jump_select;
    wire [2:0]  code_advance;
    wire [5:0]  code_window;
    wire [19:0] code_state_next;

    correlator_code_jump u_code_jump (
        .clk         (clk),
`ifdef FINAL_REVISION
        .scan_en     (scan_en),
`endif
        .rst_n       (rst_n),
        .load        (capture_start),
        .start_chip  (state_read_data[25:16]),
        .step_select (jump_select)
    );

    correlator_code_generator u_code_generator (
        .clk         (clk),
        .load_prn    (capture_start),
        .prn         (state_read_data[30:26]),
        .load_state  (capture_word5),
        .state_value (state_read_data[19:0]),
        .step_select (step_group ? code_advance : jump_select),
        .code_window (code_window),
        .next_state  (code_state_next)
    );

    // CODE NCO
    wire [31:0] code_fraction;
    wire [9:0]  code_chip;
    wire        code_new_chip;
    wire [3:0]  early_chips;
    wire [3:0]  prompt_chips;
    wire [3:0]  late_chips;
    wire [2:0]  wrap_point;
    wire        code_wrap;
    wire [1:0]  wrap_lane;
    wire [15:0] wrap_fraction;

    correlator_code_nco u_code_nco (
        .clk            (clk),
`ifdef FINAL_REVISION
        .scan_en        (scan_en),
`endif
        .load_fraction  (capture_start || capture_word3),
        .fraction_value (mode_start ? {state_read_data[15:0], 16'd0} : state_read_data),
        .load_chip      (capture_start || capture_word5),
        .chip_value     (mode_start ? start_chip : state_read_data[29:20]),
        .new_chip_value (mode_start ? 1'b0 : state_read_data[30]),
        .load_rate      (capture_code),
        .rate_value     (state_read_data),
        .make_triple    (triple_code),
        .step           (step_group),
        .code_window    (code_window),
        .check_wrap     (check_group),
        .advance        (code_advance),
        .fraction       (code_fraction),
        .chip           (code_chip),
        .new_chip       (code_new_chip),
        .early_chips    (early_chips),
        .prompt_chips   (prompt_chips),
        .late_chips     (late_chips),
        .wrap_point     (wrap_point),
        .wrap           (code_wrap),
        .wrap_lane      (wrap_lane),
        .wrap_fraction  (wrap_fraction)
    );

    // WIPE-OFF AND DESPREAD
    wire [191:0] wiped;
    wire [3:0]   negate_lanes;
    wire [191:0] lane_sums;
    reg          wrapped_window;
`ifdef FINAL_REVISION
    // The wipe-off and lane sum registers load only in the cycles whose
    // values reach the accumulators, and hold between channels.
    wire         wiped_load = check_group;
    wire         sums_load  = round_active && busy && (slot_cycle >= ACCUMULATE_FIRST - 8'd1)
                              && (slot_cycle <= REPLAY - 8'd1);
`endif

    correlator_wipeoff u_wipeoff (
        .clk          (clk),
`ifdef FINAL_REVISION
        .scan_en      (scan_en),
        .wiped_load   (wiped_load),
`endif
        .sample_data  (sample_data),
        .lane_octants (lane_octants),
        .wiped        (wiped),
        .negate_lanes (negate_lanes)
    );

    correlator_despread u_despread (
        .clk          (clk),
        .scan_en      (scan_en),
`ifdef FINAL_REVISION
        .sums_load    (sums_load),
`endif
        .wiped        (wiped),
        .negate_lanes (negate_lanes),
        .early_chips  (early_chips),
        .prompt_chips (prompt_chips),
        .late_chips   (late_chips),
        .wrap_point   (wrap_point),
        .hold         (code_wrap),
        .replay       (replay),
        .replay_valid (wrapped_window),
        .sums         (lane_sums)
    );

    // EPOCH WRAP
    reg        wrap_accumulate;
    reg  [6:0] record_group;
    wire [6:0] despread_group = slot_cycle[6:0] - 7'd19;
    wire       close = accumulate && wrap_accumulate && !discard_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wrap_accumulate <= 1'b0;
            wrapped_window  <= 1'b0;
            record_write    <= 1'b0;
            count_write     <= 1'b0;
        end else begin
            wrap_accumulate <= code_wrap;
            record_write    <= close;
            count_write     <= record_write;
            if (decide) begin
                wrapped_window <= 1'b0;
            end else if (code_wrap) begin
                wrapped_window <= 1'b1;
            end
        end
    end

`ifdef FINAL_REVISION
    wire record_group_load = code_wrap;
    wire record_group_clk;

    clock_gate u_record_group_gate (
        .clk         (clk),
        .enable      (record_group_load),
        .test_enable (scan_en),
        .gated_clk   (record_group_clk)
    );

    always @(posedge record_group_clk) begin
        record_group <= despread_group;
    end
`else
    always @(posedge clk) begin
        if (code_wrap) begin
            record_group <= despread_group;
        end
    end
`endif

    // ACCUMULATORS
    correlator_accumulators u_accumulators (
        .clk         (clk),
        .scan_en     (scan_en),
        .sums        (lane_sums),
        .accumulate  (accumulate),
        .first_group (first_group),
        .wrap        (wrap_accumulate),
        .close       (close),
        .dump        (dump_load),
        .close_sums  (close_sums),
        .dump_sums   (dump_sums)
    );

    // CLOSING AND DUMP HAND-OFF
    wire writeback_check = round_active && busy && (slot_cycle == WRITEBACK_CHECK);
    reg  writeback_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid   <= 1'b0;
            close_channel <= 5'd0;
            close_restart <= 1'b0;
            dump_valid    <= 1'b0;
            dump_channel  <= 5'd0;
            dump_restart  <= 1'b0;
            writeback_ok  <= 1'b0;
        end else begin
            if (close) begin
                close_valid   <= 1'b1;
                close_channel <= slot_channel;
                close_restart <= mode_start;
            end else if (close_done) begin
                close_valid <= 1'b0;
            end
            if (writeback_check && !discard_seen) begin
                dump_valid   <= 1'b1;
                dump_channel <= slot_channel;
                dump_restart <= mode_start;
            end else if (dump_done) begin
                dump_valid <= 1'b0;
            end
            if (writeback_check) begin
                writeback_ok <= !discard_seen;
            end else if (round_active && (slot_cycle == 8'd0)) begin
                writeback_ok <= 1'b0;
            end
        end
    end

    // STATE PORT
    wire read_cycle  = round_active && (slot_cycle >= 8'd1) && (slot_cycle <= 8'd7);
    wire write_back  = round_active && writeback_ok && (slot_cycle >= 8'd150) && (slot_cycle <= 8'd153);
    wire write_stop  = round_active && mode_stop && slot_started && (slot_cycle == 8'd153);

    // A start writes word 0 with its new start count before the first sample,
    // so that an epoch closed in the start window is not taken by the engine
    // for one from before the restart, and a start whose window is discarded
    // still counts.
    wire write_start = round_active && mode_start && (slot_cycle == 8'd9);

    assign start_written = write_start;
    assign count_written = state_write && (state_address[3:0] == 4'd10);

    always @(*) begin
        state_request    = 1'b0;
        state_write      = 1'b0;
        state_address    = {slot_channel, 4'd0};
        state_write_data = 32'd0;

        // Fetch
        if (read_cycle) begin
            case (slot_cycle[2:0])
                3'd1: begin
                    state_request = mode_start;
                    state_address = {slot_channel, 4'd6};
                end
                3'd2: begin
                    state_request = slot_started && (busy || mode_stop);
                    state_address = {slot_channel, 4'd0};
                end
                3'd3: begin
                    state_request = mode_run;
                    state_address = {slot_channel, 4'd5};
                end
                3'd4: begin
                    state_request = mode_run;
                    state_address = {slot_channel, 4'd3};
                end
                3'd5: begin
                    state_request = mode_run;
                    state_address = {slot_channel, 4'd1};
                end
                3'd6: begin
                    state_request = busy;
                    state_address = {slot_channel, 4'd2};
                end
                default: begin
                    state_request = busy;
                    state_address = {slot_channel, 4'd4};
                end
            endcase
        end

        // Epoch record
        if (record_write) begin
            state_request    = 1'b1;
            state_write      = 1'b1;
            state_address    = {slot_channel, 4'd9};
            state_write_data = {window_number, 7'd0, record_group, wrap_lane};
        end
        if (count_write) begin
            state_request    = 1'b1;
            state_write      = 1'b1;
            state_address    = {slot_channel, 4'd10};
            state_write_data = {wrap_fraction, epoch_count, 4'd0, start_count};
        end

        // Start count
        if (write_start) begin
            state_request    = 1'b1;
            state_write      = 1'b1;
            state_address    = {slot_channel, 4'd0};
            state_write_data = {1'b1, prn, start_count, 8'd0, 14'd0};
        end

        // Write-back
        if (write_back || write_stop) begin
            state_request = 1'b1;
            state_write   = 1'b1;
            case (slot_cycle[1:0])
                2'd2: begin
                    state_address    = {slot_channel, 4'd1};
                    state_write_data = carrier_phase;
                end
                2'd3: begin
                    state_address    = {slot_channel, 4'd3};
                    state_write_data = code_fraction;
                end
                2'd0: begin
                    state_address    = {slot_channel, 4'd5};
                    state_write_data = {1'b0, code_new_chip, code_chip, code_state_next};
                end
                default: begin
                    state_address    = {slot_channel, 4'd0};
                    state_write_data = {!mode_stop, prn, start_count, epoch_count, 14'd0};
                end
            endcase
        end
    end

endmodule
