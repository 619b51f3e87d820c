// Beam-steering correlator and RLS weight engine of a four-element GPS L1 C/A receiver.
module atwater_bf #(
    parameter SAMPLES_PER_CYCLE = 4,
    parameter CHANNELS          = 6 * SAMPLES_PER_CYCLE
) (
    // CORE CLOCK AND RESET
    input  wire        clk,
    input  wire        rst_n,

    // RESULTS
    output wire        res_valid,
    output wire [63:0] res_data,
    input  wire        res_ready,

    // SAMPLES
    input  wire [31:0] smp_data,
    input  wire        smp_valid,

    // COMMANDS
    input  wire        cmd_valid,
    input  wire [63:0] cmd_data,
    output wire        cmd_ready,

    // APB
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // TEST
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // REVISION
    // FINAL_REVISION builds the final revision: discriminators in a fourth
    // result beat, a 16-beat result FIFO and revision 2 in ID.
`ifdef FINAL_REVISION
    localparam FINAL = 1;
`else
    localparam FINAL = 0;
`endif
    // BASE_STEPPING_1 builds stepping 1 of the base revision (base_s1): the
    // base RTL with the stepping's epoch guard, made in the metal layers
    // alone. Its changes stand between `ifdef BASE_STEPPING_1 lines, so the
    // base and final revisions read the same text as in release 1.2.

    localparam RESULT_DEPTH = FINAL ? 16 : 12;
    localparam [15:0] REVISION = FINAL ? 16'd2 : 16'd1;

    // CLOCKS AND RESETS
    wire apb_clk;
    wire core_rst_n;
    wire apb_rst_n;

    // In test mode the APB domain runs on the core clock, so that every
    // register shifts on one clock.
    clock_mux u_apb_clock_mux (
        .functional_clk (pclk),
        .test_clk       (clk),
        .select_test    (test_mode),
        .clk_out        (apb_clk)
    );

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk         (apb_clk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (apb_rst_n)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 8'd0;

    // SAMPLE INPUT AND BUFFERS
    wire         buffer_write;
    wire [7:0]   buffer_address;
    wire [127:0] buffer_data;
    wire         window_done;
    wire         window_bank;
    wire [15:0]  window_count;
    wire [15:0]  dropped_count;
    wire         sample_read;
    wire [7:0]   sample_address;
    wire [127:0] sample_data;

    sample_input u_sample_input (
        .clk            (clk),
`ifdef FINAL_REVISION
        .scan_en        (scan_en),
`endif
        .rst_n          (core_rst_n),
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

    sample_buffer u_sample_buffer_0 (
        .clk           (clk),
`ifdef FINAL_REVISION
        .scan_en       (scan_en),
`endif
        .write         (buffer_write),
        .write_address (buffer_address),
        .write_data    (buffer_data[31:0]),
        .read          (sample_read),
        .read_address  (sample_address),
        .read_data     (sample_data[31:0])
    );

    sample_buffer u_sample_buffer_1 (
        .clk           (clk),
`ifdef FINAL_REVISION
        .scan_en       (scan_en),
`endif
        .write         (buffer_write),
        .write_address (buffer_address),
        .write_data    (buffer_data[63:32]),
        .read          (sample_read),
        .read_address  (sample_address),
        .read_data     (sample_data[63:32])
    );

    sample_buffer u_sample_buffer_2 (
        .clk           (clk),
`ifdef FINAL_REVISION
        .scan_en       (scan_en),
`endif
        .write         (buffer_write),
        .write_address (buffer_address),
        .write_data    (buffer_data[95:64]),
        .read          (sample_read),
        .read_address  (sample_address),
        .read_data     (sample_data[95:64])
    );

    sample_buffer u_sample_buffer_3 (
        .clk           (clk),
`ifdef FINAL_REVISION
        .scan_en       (scan_en),
`endif
        .write         (buffer_write),
        .write_address (buffer_address),
        .write_data    (buffer_data[127:96]),
        .read          (sample_read),
        .read_address  (sample_address),
        .read_data     (sample_data[127:96])
    );

    // CHANNEL STATE
    wire        corr_state_request;
    wire        corr_state_write;
    wire [8:0]  corr_state_address;
    wire [31:0] corr_state_write_data;
    wire        engine_state_request;
    wire        engine_state_write;
    wire [8:0]  engine_state_address;
    wire [31:0] engine_state_write_data;
    wire        engine_state_grant;
    wire        steer_state_request;
    wire [8:0]  steer_state_address;
    wire        steer_state_grant;
    wire        command_state_request;
    wire [8:0]  command_state_address;
    wire [31:0] command_state_write_data;
    wire        command_state_grant;
    wire [31:0] state_read_data;

    channel_state u_channel_state (
        .clk                (clk),
`ifdef FINAL_REVISION
        .scan_en            (scan_en),
`endif
        .rst_n              (core_rst_n),
        .corr_request       (corr_state_request),
        .corr_write         (corr_state_write),
        .corr_address       (corr_state_address),
        .corr_write_data    (corr_state_write_data),
        .engine_request     (engine_state_request),
        .engine_write       (engine_state_write),
        .engine_address     (engine_state_address),
        .engine_write_data  (engine_state_write_data),
        .engine_grant       (engine_state_grant),
        .steer_request      (steer_state_request),
        .steer_address      (steer_state_address),
        .steer_grant        (steer_state_grant),
        .command_request    (command_state_request),
        .command_address    (command_state_address),
        .command_write_data (command_state_write_data),
        .command_grant      (command_state_grant),
        .read_data          (state_read_data)
    );

    // COMMAND INPUT
    wire [31:0] start_pending;
    wire [31:0] stop_pending;
    wire [31:0] covariance_reset_pending;
    wire        start_taken;
    wire        stop_taken;
    wire [4:0]  taken_channel;
    wire        covariance_reset_taken;
    wire        covariance_reset_restore;
    wire [4:0]  covariance_reset_channel;
    wire        attitude_write;
    wire [1:0]  attitude_row;
    wire [47:0] attitude_data;
    wire        attitude_commit;
    wire [15:0] command_error_count;
`ifdef BASE_STEPPING_1
    wire        command_busy;
`endif

    command_input #(
        .CHANNELS (CHANNELS)
    ) u_command_input (
        .clk                      (clk),
`ifdef FINAL_REVISION
        .scan_en                  (scan_en),
`endif
        .rst_n                    (core_rst_n),
        .cmd_valid                (cmd_valid),
        .cmd_data                 (cmd_data),
        .cmd_ready                (cmd_ready),
        .state_request            (command_state_request),
        .state_address            (command_state_address),
        .state_write_data         (command_state_write_data),
        .state_grant              (command_state_grant),
        .start_pending            (start_pending),
        .stop_pending             (stop_pending),
        .covariance_reset_pending (covariance_reset_pending),
        .start_taken              (start_taken),
        .stop_taken               (stop_taken),
        .taken_channel            (taken_channel),
        .covariance_reset_taken   (covariance_reset_taken),
        .covariance_reset_restore (covariance_reset_restore),
        .covariance_reset_channel (covariance_reset_channel),
`ifdef BASE_STEPPING_1
        .busy                     (command_busy),
`endif
        .attitude_write           (attitude_write),
        .attitude_row             (attitude_row),
        .attitude_data            (attitude_data),
        .attitude_commit          (attitude_commit),
        .error_count              (command_error_count)
    );

    // CORRELATOR AND TAP ACCESS
    wire         close_valid;
    wire [4:0]   close_channel;
    wire         close_restart;
    wire [383:0] close_sums;
    wire         close_done;
    wire         dump_valid;
    wire [4:0]   dump_channel;
    wire         dump_restart;
    wire [383:0] dump_sums;
    wire         dump_done;
    wire         start_written;
    wire         count_written;

    correlator #(
        .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE),
        .CHANNELS          (CHANNELS)
    ) u_correlator (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .window_done      (window_done),
        .window_bank      (window_bank),
        .window_count     (window_count),
        .sample_read      (sample_read),
        .sample_address   (sample_address),
        .sample_data      (sample_data),
        .state_request    (corr_state_request),
        .state_write      (corr_state_write),
        .state_address    (corr_state_address),
        .state_write_data (corr_state_write_data),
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

    wire        tap_enable;
    wire        tap_write;
    wire [8:0]  tap_address;
    wire [95:0] tap_write_data;
    wire [95:0] tap_read_data;
    wire        engine_tap_read;
    wire [8:0]  engine_tap_address;
    wire        engine_tap_grant;
    wire        epoch_valid;
    wire [4:0]  epoch_channel;

    tap_access u_tap_access (
        .clk                (clk),
`ifdef FINAL_REVISION
        .scan_en            (scan_en),
`endif
        .rst_n              (core_rst_n),
        .close_valid        (close_valid),
        .close_channel      (close_channel),
        .close_restart      (close_restart),
        .close_sums         (close_sums),
        .close_done         (close_done),
        .dump_valid         (dump_valid),
        .dump_channel       (dump_channel),
        .dump_restart       (dump_restart),
        .dump_sums          (dump_sums),
        .dump_done          (dump_done),
        .memory_enable      (tap_enable),
        .memory_write       (tap_write),
        .memory_address     (tap_address),
        .memory_write_data  (tap_write_data),
        .memory_read_data   (tap_read_data),
        .engine_read        (engine_tap_read),
        .engine_address     (engine_tap_address),
        .engine_grant       (engine_tap_grant),
        .epoch_valid        (epoch_valid),
        .epoch_channel      (epoch_channel)
    );

    // TAP MEMORIES
    sram_512x32 u_tap_early (
        .clk        (clk),
`ifdef FINAL_REVISION
        .scan_en    (scan_en),
`endif
        .enable     (tap_enable),
        .write      (tap_write),
        .address    (tap_address),
        .write_data (tap_write_data[31:0]),
        .read_data  (tap_read_data[31:0])
    );

    sram_512x32 u_tap_prompt (
        .clk        (clk),
`ifdef FINAL_REVISION
        .scan_en    (scan_en),
`endif
        .enable     (tap_enable),
        .write      (tap_write),
        .address    (tap_address),
        .write_data (tap_write_data[63:32]),
        .read_data  (tap_read_data[63:32])
    );

    sram_512x32 u_tap_late (
        .clk        (clk),
`ifdef FINAL_REVISION
        .scan_en    (scan_en),
`endif
        .enable     (tap_enable),
        .write      (tap_write),
        .address    (tap_address),
        .write_data (tap_write_data[95:64]),
        .read_data  (tap_read_data[95:64])
    );

    // CONFIGURATION
    wire [191:0] lever_arms;
    wire [15:0]  forgetting_factor;
    wire [31:0]  initial_covariance;
    wire [31:0]  covariance_limit;
    wire [15:0]  overrun_count;

    apb_config #(
        .REVISION (REVISION)
    ) u_apb_config (
        .pclk                (apb_clk),
        .presetn             (apb_rst_n),
        .clk                 (clk),
`ifdef FINAL_REVISION
        .scan_en             (scan_en),
`endif
        .rst_n               (core_rst_n),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .lever_arms          (lever_arms),
        .forgetting_factor   (forgetting_factor),
        .initial_covariance  (initial_covariance),
        .covariance_limit    (covariance_limit),
        .dropped_count       (dropped_count),
        .overrun_count       (overrun_count),
        .command_error_count (command_error_count),
        .window_count        (window_count)
    );

    // STEERING
    wire         steer_request;
    wire [4:0]   steer_channel;
    wire [16:0]  steer_tag;
    wire         steer_valid;
    wire [16:0]  steer_vector_tag;
    wire [127:0] steer_vector;
    wire         steer_taken;

    steering u_steering (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .request         (steer_request),
        .request_channel (steer_channel),
        .request_tag     (steer_tag),
        .state_request   (steer_state_request),
        .state_address   (steer_state_address),
        .state_grant     (steer_state_grant),
        .state_read_data (state_read_data),
        .attitude_write  (attitude_write),
        .attitude_row    (attitude_row),
        .attitude_data   (attitude_data),
        .attitude_commit (attitude_commit),
        .lever_arms      (lever_arms),
        .vector_valid    (steer_valid),
        .vector_tag      (steer_vector_tag),
        .vector          (steer_vector),
        .vector_taken    (steer_taken)
    );

    // RLS ENGINE AND COVARIANCE MEMORY
    wire        covariance_enable;
    wire        covariance_write;
    wire [8:0]  covariance_address;
    wire [31:0] covariance_write_data;
    wire [31:0] covariance_read_data;
    wire        result_push;
    wire [63:0] result_beat;
    wire [4:0]  result_space;

    rls_engine #(
        .CHANNELS (CHANNELS),
        .FINAL    (FINAL)
    ) u_rls_engine (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .epoch_valid              (epoch_valid),
        .epoch_channel            (epoch_channel),
        .closing_valid            (close_valid),
        .closing_channel          (close_channel),
`ifdef BASE_STEPPING_1
        .epoch_valid_next         (close_done),
        .command_busy             (command_busy),
`endif
        .tap_read                 (engine_tap_read),
        .tap_address              (engine_tap_address),
        .tap_grant                (engine_tap_grant),
        .tap_read_data            (tap_read_data),
        .covariance_enable        (covariance_enable),
        .covariance_write         (covariance_write),
        .covariance_address       (covariance_address),
        .covariance_write_data    (covariance_write_data),
        .covariance_read_data     (covariance_read_data),
        .state_request            (engine_state_request),
        .state_write              (engine_state_write),
        .state_address            (engine_state_address),
        .state_write_data         (engine_state_write_data),
        .state_grant              (engine_state_grant),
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
        .covariance_reset_restore (covariance_reset_restore),
        .covariance_reset_channel (covariance_reset_channel),
        .start_taken              (start_taken),
        .start_channel            (taken_channel),
        .start_written            (start_written),
        .count_written            (count_written),
        .written_channel          (corr_state_address[8:4]),
        .forgetting_factor        (forgetting_factor),
        .initial_covariance       (initial_covariance),
        .covariance_limit         (covariance_limit),
        .result_push              (result_push),
        .result_beat              (result_beat),
        .result_space             (result_space),
        .overrun_count            (overrun_count)
    );

    sram_512x32 u_covariance (
        .clk        (clk),
`ifdef FINAL_REVISION
        .scan_en    (scan_en),
`endif
        .enable     (covariance_enable),
        .write      (covariance_write),
        .address    (covariance_address),
        .write_data (covariance_write_data),
        .read_data  (covariance_read_data)
    );

    // RESULT OUTPUT
    result_output #(
        .DEPTH (RESULT_DEPTH)
    ) u_result_output (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .push      (result_push),
        .beat      (result_beat),
        .space     (result_space),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_ready (res_ready)
    );

endmodule
