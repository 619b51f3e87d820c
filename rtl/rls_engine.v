// RLS weight engine: inverse covariance update, minimum-variance weights and beam combination per epoch.
module rls_engine #(
    parameter CHANNELS = 24,
    parameter FINAL    = 0      // 1 adds the discriminators and their fourth beat
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // EPOCHS
    input  wire         epoch_valid,
    input  wire [4:0]   epoch_channel,
    input  wire         closing_valid,     // a closing is writing its epoch
    input  wire [4:0]   closing_channel,
`ifdef BASE_STEPPING_1
    input  wire         epoch_valid_next,      // epoch_valid of the next cycle
    input  wire         command_busy,          // a command waits or writes channel state
`endif

    // TAP MEMORIES
    output wire         tap_read,
    output wire [8:0]   tap_address,
    input  wire         tap_grant,
    input  wire [95:0]  tap_read_data,

    // COVARIANCE MEMORY
    output wire         covariance_enable,
    output wire         covariance_write,
    output wire [8:0]   covariance_address,
    output wire [31:0]  covariance_write_data,
    input  wire [31:0]  covariance_read_data,

    // CHANNEL STATE
    output wire         state_request,
    output wire         state_write,
    output wire [8:0]   state_address,
    output wire [31:0]  state_write_data,
    input  wire         state_grant,
    input  wire [31:0]  state_read_data,

    // STEERING
    output wire         steer_request,
    output wire [4:0]   steer_channel,
    output wire [16:0]  steer_tag,
    input  wire         steer_valid,
    input  wire [16:0]  steer_vector_tag,
    input  wire [127:0] steer_vector,
    output wire         steer_taken,

    // COVARIANCE RESET
    input  wire [31:0]  covariance_reset_pending,
    output wire         covariance_reset_taken,
    output wire         covariance_reset_restore,
    output wire [4:0]   covariance_reset_channel,

    // STARTS TAKEN BY THE CORRELATOR
    input  wire         start_taken,
    input  wire [4:0]   start_channel,

    // CHANNEL-STATE WRITES OF THE CORRELATOR
    input  wire         start_written,
    input  wire         count_written,
    input  wire [4:0]   written_channel,

    // CONFIGURATION
    input  wire [15:0]  forgetting_factor,
    input  wire [31:0]  initial_covariance,
    input  wire [31:0]  covariance_limit,

    // RESULTS
    output wire         result_push,
    output wire [63:0]  result_beat,
    input  wire [4:0]   result_space,
    output wire [15:0]  overrun_count
);

    `include "engine_codes.vh"

    // DATAPATH CLOCK
    wire datapath_enable;
    wire datapath_clk;

    clock_gate u_datapath_clock_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // EPOCH QUEUE
    wire       queue_available;
    wire [4:0] queue_channel;
    wire       queue_take;
    wire [4:0] run_channel;
    wire       restart_set;
    wire       deliver;
    wire       deliver_current;
    wire       overrun_flag;
    wire       restart_flag;
    wire       restarted_flag;
    wire       delivered_flag;
    wire       take_collision;
    wire       epoch_lost;
    wire       run_dropped;
`ifdef BASE_STEPPING_1
    wire       queue_occupied;

    // Base stepping 1: the lost epoch of a dropped run enters the queue as an
    // epoch of the run's channel, in a cycle without epoch_valid. It counts
    // and flags an overrun if the channel is queued, and queues the channel
    // otherwise (specification, Epoch guard of base stepping 1).
    wire       queue_epoch_valid   = epoch_valid | epoch_lost;
    wire [4:0] queue_epoch_channel = epoch_lost ? run_channel : epoch_channel;
`endif

    engine_epoch_queue #(
        .CHANNELS (CHANNELS),
        .GUARD    (FINAL)
    ) u_epoch_queue (
        .clk                 (clk),
`ifdef FINAL_REVISION
        .scan_en             (scan_en),
`endif
        .rst_n               (rst_n),
`ifdef BASE_STEPPING_1
        .epoch_valid         (queue_epoch_valid),
        .epoch_channel       (queue_epoch_channel),
        .occupied            (queue_occupied),
`else
        .epoch_valid         (epoch_valid),
        .epoch_channel       (epoch_channel),
`endif
        .available           (queue_available),
        .head_channel        (queue_channel),
        .take                (queue_take),
        .take_collision      (take_collision),
        .run_channel         (run_channel),
        .restart_set         (restart_set),
        .deliver             (deliver),
        .deliver_current     (deliver_current),
        .lost                (epoch_lost),
        .dropped             (run_dropped),
        .overrun_flag        (overrun_flag),
        .restart_flag        (restart_flag),
        .restarted_flag      (restarted_flag),
        .delivered_flag      (delivered_flag),
        .start_written       (start_written),
        .count_written       (count_written),
        .written_channel     (written_channel),
        .overrun_count       (overrun_count)
    );

    // SEQUENCER
    wire        tap_capture;
    wire [2:0]  tap_index;
    wire        covariance_capture;
    wire [3:0]  covariance_index;
    wire        scale_capture;
    wire        reset_load;
    wire        snapshot_update;
    wire        renormalize;
    wire [3:0]  writeback_index;
    wire [1:0]  weight_index;
    wire        limit;
    wire        state_write_weight;
    wire        issue;
    wire [3:0]  a_source;
    wire [3:0]  a_index;
    wire [2:0]  b_source;
    wire [1:0]  b_index;
    wire        b_conjugate;
    wire        acc_first;
    wire        acc_last;
    wire        acc_subtract;
    wire        acc_conjugate;
    wire [1:0]  preload_select;
    wire [3:0]  dest;
    wire [3:0]  dest_index;
    wire [1:0]  beat_select;
    wire [63:0] header;
    wire        prompt_stored;
    wire        prompt_read;
    wire        prompt_write;
    wire        reset_applied;
    wire        start_delivered;

    engine_sequencer #(
        .FINAL (FINAL)
    ) u_sequencer (
        .clk                      (clk),
`ifdef FINAL_REVISION
        .scan_en                  (scan_en),
`endif
        .rst_n                    (rst_n),
        .queue_available          (queue_available),
        .queue_channel            (queue_channel),
        .queue_take               (queue_take),
        .channel                  (run_channel),
        .restart_set              (restart_set),
        .deliver                  (deliver),
        .deliver_current          (deliver_current),
        .overrun_flag             (overrun_flag),
        .restart_flag             (restart_flag),
        .restarted_flag           (restarted_flag),
        .delivered_flag           (delivered_flag),
        .start_written            (start_written),
        .written_channel          (written_channel),
        .queue_collision          (take_collision),
`ifdef BASE_STEPPING_1
        .queue_occupied           (queue_occupied),
        .epoch_valid_next         (epoch_valid_next),
        .command_busy             (command_busy),
`endif
        .closing_valid            (closing_valid),
        .closing_channel          (closing_channel),
        .epoch_valid              (epoch_valid),
        .epoch_channel            (epoch_channel),
        .epoch_lost               (epoch_lost),
        .run_dropped              (run_dropped),
        .tap_read                 (tap_read),
        .tap_address              (tap_address),
        .tap_grant                (tap_grant),
        .covariance_enable        (covariance_enable),
        .covariance_write         (covariance_write),
        .covariance_address       (covariance_address),
        .prompt_stored            (prompt_stored),
        .prompt_read              (prompt_read),
        .prompt_write             (prompt_write),
        .start_delivered          (start_delivered),
        .state_request            (state_request),
        .state_write              (state_write),
        .state_address            (state_address),
        .state_write_weight       (state_write_weight),
        .state_grant              (state_grant),
        .state_read_data          (state_read_data),
        .steer_request            (steer_request),
        .steer_tag                (steer_tag),
        .steer_valid              (steer_valid),
        .steer_vector_tag         (steer_vector_tag),
        .steer_taken              (steer_taken),
        .covariance_reset_pending (covariance_reset_pending),
        .covariance_reset_taken   (covariance_reset_taken),
        .covariance_reset_restore (covariance_reset_restore),
        .reset_applied            (reset_applied),
        .tap_capture              (tap_capture),
        .tap_index                (tap_index),
        .covariance_capture       (covariance_capture),
        .covariance_index         (covariance_index),
        .scale_capture            (scale_capture),
        .reset_load               (reset_load),
        .snapshot_update          (snapshot_update),
        .renormalize              (renormalize),
        .writeback_index          (writeback_index),
        .weight_index             (weight_index),
        .limit                    (limit),
        .issue                    (issue),
        .a_source                 (a_source),
        .a_index                  (a_index),
        .b_source                 (b_source),
        .b_index                  (b_index),
        .b_conjugate              (b_conjugate),
        .acc_first                (acc_first),
        .acc_last                 (acc_last),
        .acc_subtract             (acc_subtract),
        .acc_conjugate            (acc_conjugate),
        .preload_select           (preload_select),
        .dest                     (dest),
        .dest_index               (dest_index),
        .result_push              (result_push),
        .beat_select              (beat_select),
        .header                   (header),
        .result_space             (result_space),
        .datapath_enable          (datapath_enable)
    );

    assign steer_channel            = run_channel;
    assign covariance_reset_channel = run_channel;

    // REGISTER FILE
    wire [31:0] a_re;
    wire [31:0] a_im;
    wire [17:0] b_re;
    wire [17:0] b_im;
    wire [3:0]  preload_index;
    wire [31:0] preload_re;
    wire [31:0] preload_im;
    wire        out_valid;
    wire [3:0]  out_dest;
    wire [3:0]  out_index;
    wire [31:0] out_re;
    wire [31:0] out_im;
    wire [51:0] out_acc_re;
    wire [51:0] out_acc_im;
    wire        out_high;
    wire [31:0] newton_error;
    wire [17:0] newton_estimate;
    wire [23:0] denominator;
    wire [9:0]  denominator_exponent;
    wire        seed_write;
    wire [17:0] seed;
    wire [6:0]  vector_shift;
    wire [23:0] prior_mantissa;
    wire [9:0]  prior_exponent;
    wire [5:0]  gain_shift;
    wire [5:0]  weight_shift;
    wire [31:0] scale_word;
    wire [31:0] weight_word;
    wire [63:0] early_prompt_beat;
    wire [31:0] late_combined;
    wire [31:0] normalization;
    wire [31:0] writeback_data;

    engine_register_file u_register_file (
        .clk                  (datapath_clk),
        .rst_n                (rst_n),
        .tap_capture          (tap_capture),
        .tap_index            (tap_index),
        .tap_read_data        (tap_read_data),
        .covariance_capture   (covariance_capture),
        .covariance_index     (covariance_index),
        .covariance_read_data (covariance_read_data),
        .scale_capture        (scale_capture),
        .state_read_data      (state_read_data),
        .reset_load           (reset_load),
        .snapshot_update      (snapshot_update),
        .renormalize          (renormalize),
        .forgetting_factor    (forgetting_factor),
        .initial_covariance   (initial_covariance),
        .covariance_limit     (covariance_limit),
        .steer_vector         (steer_vector),
        .a_source             (a_source),
        .a_index              (a_index),
        .b_source             (b_source),
        .b_index              (b_index),
        .b_conjugate          (b_conjugate),
        .a_re                 (a_re),
        .a_im                 (a_im),
        .b_re                 (b_re),
        .b_im                 (b_im),
        .preload_index        (preload_index),
        .preload_re           (preload_re),
        .preload_im           (preload_im),
        .out_valid            (out_valid),
        .out_dest             (out_dest),
        .out_index            (out_index),
        .out_re               (out_re),
        .out_im               (out_im),
        .out_acc_re           (out_acc_re),
        .out_acc_im           (out_acc_im),
        .out_high             (out_high),
        .newton_error         (newton_error),
        .newton_estimate      (newton_estimate),
        .denominator          (denominator),
        .denominator_exponent (denominator_exponent),
        .seed_write           (seed_write),
        .seed                 (seed),
        .vector_shift         (vector_shift),
        .prior_mantissa       (prior_mantissa),
        .prior_exponent       (prior_exponent),
        .gain_shift           (gain_shift),
        .weight_shift         (weight_shift),
        .writeback_index      (writeback_index),
        .writeback_data       (writeback_data),
        .scale_word           (scale_word),
        .limit                (limit),
        .weight_index         (weight_index),
        .weight_word          (weight_word),
        .early_prompt_beat    (early_prompt_beat),
        .late_combined        (late_combined),
        .normalization        (normalization)
    );

    // DATAPATH
    wire        datapath_issue;
    wire [31:0] datapath_a_re;
    wire [31:0] datapath_a_im;
    wire [17:0] datapath_b_re;
    wire [17:0] datapath_b_im;
    wire        datapath_acc_first;
    wire        datapath_acc_last;
    wire        datapath_acc_subtract;
    wire        datapath_acc_conjugate;
    wire [1:0]  datapath_preload_select;
    wire [3:0]  datapath_dest;
    wire [3:0]  datapath_dest_index;

    engine_datapath u_datapath (
        .clk             (datapath_clk),
        .rst_n           (rst_n),
        .issue           (datapath_issue),
        .a_re            (datapath_a_re),
        .a_im            (datapath_a_im),
        .b_re            (datapath_b_re),
        .b_im            (datapath_b_im),
        .acc_first       (datapath_acc_first),
        .acc_last        (datapath_acc_last),
        .acc_subtract    (datapath_acc_subtract),
        .acc_conjugate   (datapath_acc_conjugate),
        .preload_select  (datapath_preload_select),
        .dest            (datapath_dest),
        .dest_index      (datapath_dest_index),
        .preload_index   (preload_index),
        .preload_re      (preload_re),
        .preload_im      (preload_im),
        .gain_shift      (gain_shift),
        .weight_shift    (weight_shift),
        .out_valid       (out_valid),
        .out_dest        (out_dest),
        .out_index       (out_index),
        .out_re          (out_re),
        .out_im          (out_im),
        .out_acc_re      (out_acc_re),
        .out_acc_im      (out_acc_im),
        .out_high        (out_high),
        .newton_error    (newton_error),
        .newton_estimate (newton_estimate)
    );

    // RECIPROCAL
    engine_reciprocal u_reciprocal (
        .clk                  (datapath_clk),
        .rst_n                (rst_n),
        .start_quadratic      (out_valid & (out_dest == DEST_QUADRATIC)),
        .start_constraint     (out_valid & (out_dest == DEST_CONSTRAINT)),
        .value                (out_acc_re),
        .vector_shift         (vector_shift),
        .prior_mantissa       (prior_mantissa),
        .prior_exponent       (prior_exponent),
        .denominator          (denominator),
        .denominator_exponent (denominator_exponent),
        .seed_write           (seed_write),
        .seed                 (seed)
    );

    // OUTPUTS
    assign state_write_data = state_write_weight ? weight_word : scale_word;

    reg [63:0] base_beat;

    always @(*) begin
        case (beat_select)
            2'd0:    base_beat = header;
            2'd1:    base_beat = early_prompt_beat;
            default: base_beat = {late_combined, normalization};
        endcase
    end

    // DISCRIMINATORS
    generate
        if (FINAL) begin : g_discriminator
            wire        power_issue;
            wire [17:0] power_conjugate;
            wire [31:0] prompt_word;
            wire        frequency_valid;
            wire [63:0] discriminator_beat;
            reg         prompt_port;

`ifdef FINAL_REVISION
            // CHANNEL FLAGS
            // Their gates take clk, not the datapath clock, because a start
            // can be taken while the engine is idle.
`else
            // CHANNEL FLAGS
            // They run on the ungated clock, because a start can be taken
            // while the engine is idle.
`endif
            reg  [CHANNELS-1:0] stored;         // prompt word holds the last result's prompt
            reg  [CHANNELS-1:0] limit_reset;    // last result reached the covariance limit
            reg                 start_in_run;   // a start of the run's channel was taken
            wire [31:0]         stored_all      = {{(32 - CHANNELS){1'b0}}, stored};
            wire [31:0]         limit_reset_all = {{(32 - CHANNELS){1'b0}}, limit_reset};
            integer             slot;

`ifdef FINAL_REVISION
            wire stored_load      = start_taken || (deliver && !start_in_run);
            wire limit_reset_load = deliver;
            wire stored_clk;
            wire limit_reset_clk;

            clock_gate u_stored_gate (
                .clk         (clk),
                .enable      (stored_load),
                .test_enable (scan_en),
                .gated_clk   (stored_clk)
            );

            clock_gate u_limit_reset_gate (
                .clk         (clk),
                .enable      (limit_reset_load),
                .test_enable (scan_en),
                .gated_clk   (limit_reset_clk)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    start_in_run <= 1'b0;
                else if (queue_take)
                    start_in_run <= start_taken & (start_channel == queue_channel);
                else if (start_taken && start_channel == run_channel)
                    start_in_run <= 1'b1;
            end

            // A run that sees a start of its channel belongs to the old start,
            // so its header leaves the stored flag clear.
            always @(posedge stored_clk or negedge rst_n) begin
                if (!rst_n) begin
                    stored <= {CHANNELS{1'b0}};
                end else begin
                    for (slot = 0; slot < CHANNELS; slot = slot + 1) begin
                        if (start_taken && start_channel == slot[4:0])
                            stored[slot] <= 1'b0;
                        else if (deliver && run_channel == slot[4:0] && !start_in_run)
                            stored[slot] <= 1'b1;
                    end
                end
            end

            always @(posedge limit_reset_clk or negedge rst_n) begin
                if (!rst_n) begin
                    limit_reset <= {CHANNELS{1'b0}};
                end else begin
                    for (slot = 0; slot < CHANNELS; slot = slot + 1) begin
                        if (run_channel == slot[4:0])
                            limit_reset[slot] <= limit;
                    end
                end
            end
`else
            // A run that sees a start of its channel belongs to the old start,
            // so its header leaves the stored flag clear.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stored       <= {CHANNELS{1'b0}};
                    limit_reset  <= {CHANNELS{1'b0}};
                    start_in_run <= 1'b0;
                end else begin
                    if (queue_take)
                        start_in_run <= start_taken & (start_channel == queue_channel);
                    else if (start_taken && start_channel == run_channel)
                        start_in_run <= 1'b1;

                    for (slot = 0; slot < CHANNELS; slot = slot + 1) begin
                        if (start_taken && start_channel == slot[4:0])
                            stored[slot] <= 1'b0;
                        else if (deliver && run_channel == slot[4:0] && !start_in_run)
                            stored[slot] <= 1'b1;

                        if (deliver && run_channel == slot[4:0])
                            limit_reset[slot] <= limit;
                    end
                end
            end
`endif

            assign prompt_stored = stored_all[run_channel];

            engine_discriminator u_discriminator (
                .clk                  (datapath_clk),
                .rst_n                (rst_n),
                .prompt_stored        (prompt_stored),
                .fresh_covariance     (reset_applied | limit_reset_all[run_channel]),
                .prompt_read          (prompt_read),
                .covariance_read_data (covariance_read_data),
                .prompt_word          (prompt_word),
                .out_valid            (out_valid),
                .out_dest             (out_dest),
                .out_index            (out_index[1:0]),
                .out_re               (out_re[15:0]),
                .out_im               (out_im[15:0]),
                .out_acc_re           (out_acc_re[31:0]),
                .power_issue          (power_issue),
                .power_conjugate      (power_conjugate),
                .deliver              (deliver),
                .start_delivered      (start_delivered),
                .overrun_flag         (overrun_flag),
                .frequency_valid      (frequency_valid),
                .beat                 (discriminator_beat)
            );

            // The power product P P* goes two cycles after the combine's last
            // issue, when the sequencer issues nothing. Its operands come from
            // registers, so only the last mux level is added to the operand
            // paths.
            assign datapath_issue          = issue | power_issue;
            assign datapath_a_re           = power_issue ? {{16{prompt_word[31]}}, prompt_word[31:16]} : a_re;
            assign datapath_a_im           = power_issue ? {{16{prompt_word[15]}}, prompt_word[15:0]} : a_im;
            assign datapath_b_re           = power_issue ? {{2{prompt_word[31]}}, prompt_word[31:16]} : b_re;
            assign datapath_b_im           = power_issue ? power_conjugate : b_im;
            assign datapath_acc_first      = acc_first | power_issue;
            assign datapath_acc_last       = acc_last | power_issue;
            assign datapath_acc_subtract   = acc_subtract & ~power_issue;
            assign datapath_acc_conjugate  = acc_conjugate & ~power_issue;
            assign datapath_preload_select = power_issue ? 2'd0 : preload_select;
            assign datapath_dest           = power_issue ? DEST_POWER : dest;
            assign datapath_dest_index     = power_issue ? 4'd0 : dest_index;

            // The prompt write follows the sequencer's registered port by one
            // cycle, so its data select is registered beside it.
            always @(posedge datapath_clk or negedge rst_n) begin
                if (!rst_n)
                    prompt_port <= 1'b0;
                else
                    prompt_port <= prompt_write;
            end

            assign covariance_write_data = prompt_port ? prompt_word : writeback_data;

            assign result_beat = (beat_select == 2'd0) ? {header[63:2], 1'b1, frequency_valid}
                               : (beat_select == 2'd3) ? discriminator_beat
                               : base_beat;
        end else begin : g_base
            assign prompt_stored           = 1'b0;
            assign datapath_issue          = issue;
            assign datapath_a_re           = a_re;
            assign datapath_a_im           = a_im;
            assign datapath_b_re           = b_re;
            assign datapath_b_im           = b_im;
            assign datapath_acc_first      = acc_first;
            assign datapath_acc_last       = acc_last;
            assign datapath_acc_subtract   = acc_subtract;
            assign datapath_acc_conjugate  = acc_conjugate;
            assign datapath_preload_select = preload_select;
            assign datapath_dest           = dest;
            assign datapath_dest_index     = dest_index;
            assign covariance_write_data   = writeback_data;
            assign result_beat             = base_beat;
        end
    endgenerate

endmodule
