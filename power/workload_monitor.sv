`timescale 1ns/1ps

module workload_monitor;

    atwater_bf_tb bench ();

    // COUNTING WINDOW
    // Every count below is taken at a rising edge of clk from values before
    // the edge, from the end of the first core reset on. The synchronizer
    // holds its power-up value until rst_n first falls, so counting waits
    // for that fall and the release after it.
    bit  reset_released;
    wire counting = reset_released && bench.dut.core_rst_n === 1'b1;

    initial begin
        wait (bench.dut.core_rst_n === 1'b0);
        wait (bench.dut.core_rst_n === 1'b1);
        reset_released = 1'b1;
    end

    int sram_probes;
    int gate_probes;
    int toggle_probes;

    // UNIT CLASSES
    // Each toggle probe reads the flags of its class: used when the stage's
    // output is taken, active when its unit has work in progress. Classes 0
    // to 4 are the engine's multipliers, its reciprocal, the correlator's
    // datapath, the steering multiplier and the steering registers.
    wire correlator_busy = bench.dut.u_correlator.round_active && bench.dut.u_correlator.busy;
    wire correlator_datapath = correlator_busy && bench.dut.u_correlator.slot_cycle >= 8'd16
                               && bench.dut.u_correlator.slot_cycle <= 8'd148;
    wire steering_busy = bench.dut.u_steering.busy;
    wire engine_busy = bench.dut.u_rls_engine.u_sequencer.busy;
    wire reciprocal_used = bench.dut.u_rls_engine.u_reciprocal.start_quadratic
                           || bench.dut.u_rls_engine.u_reciprocal.start_constraint
                           || bench.dut.u_rls_engine.u_reciprocal.normalize_valid
                           || bench.dut.u_rls_engine.u_reciprocal.add_valid;

    wire [4:0] unit_used = {
        bench.dut.u_steering.computing || bench.dut.u_steering.xy_arrives || bench.dut.u_steering.z_arrives,
        bench.dut.u_steering.computing,
        correlator_datapath,
        reciprocal_used,
        bench.dut.u_rls_engine.u_datapath.valid_multiply
    };

    wire [4:0] unit_active = {steering_busy, steering_busy, correlator_busy, engine_busy, engine_busy};

    // CONDITIONS
    longint cycles;
    longint core_reset_cycles;
    real    start_ns;
    real    end_ns;
    bit     started;
    longint windows;
    longint samples;
    longint dropped_strobes;
    longint commands;
    longint result_beats;
    longint epochs_closed;
    longint engine_runs;
    longint results_delivered;
    longint runs_dropped;
    longint steering_runs;
    longint correlator_busy_cycles;
    longint steering_busy_cycles;
    longint engine_busy_cycles;
    longint slots_start;
    longint slots_run;
    longint slots_stop;
    longint slots_idle;
    longint windows_discarded;
    longint rounds;
    longint rounds_full;
    int     round_busy_slots;
    longint round_start_cycle;
    longint first_window_cycle = -1;
    longint first_full_round_cycle = -1;
    longint first_epoch_cycle = -1;
    longint last_epoch_cycle = -1;
    longint last_beat_cycle = -1;
    longint last_engine_cycle = -1;
    int     channels_enabled_max;

    always @(posedge bench.clk) begin
        if (counting) begin
            if (!started) start_ns = $realtime;
            started = 1'b1;
            end_ns = $realtime;
            cycles++;

            if (bench.dut.u_sample_input.window_done) begin
                windows++;
                if (first_window_cycle < 0) first_window_cycle = cycles - 1;
                round_start_cycle = cycles;
                round_busy_slots = 0;
            end
            if (bench.dut.u_sample_input.accept) samples++;
            if (bench.dut.u_sample_input.drop) dropped_strobes++;
            if (bench.dut.cmd_valid === 1'b1 && bench.dut.cmd_ready === 1'b1) commands++;
            if (bench.dut.res_valid === 1'b1 && bench.dut.res_ready === 1'b1) begin
                result_beats++;
                last_beat_cycle = cycles - 1;
            end
            if (bench.dut.epoch_valid) begin
                epochs_closed++;
                if (first_epoch_cycle < 0) first_epoch_cycle = cycles - 1;
                last_epoch_cycle = cycles - 1;
            end
            if (bench.dut.u_rls_engine.queue_take) engine_runs++;
            if (bench.dut.u_rls_engine.deliver) results_delivered++;
            if (bench.dut.u_rls_engine.run_dropped || bench.dut.u_rls_engine.epoch_lost) runs_dropped++;
            if (bench.dut.u_steering.accept) steering_runs++;

            if (correlator_busy) correlator_busy_cycles++;
            if (steering_busy) steering_busy_cycles++;
            if (engine_busy) begin
                engine_busy_cycles++;
                last_engine_cycle = cycles - 1;
            end

            // SLOTS AND ROUNDS
            // The slot's mode registers are valid from slot cycle 1.
            if (bench.dut.u_correlator.round_active && bench.dut.u_correlator.slot_cycle == 8'd1) begin
                if (bench.dut.u_correlator.mode_start) slots_start++;
                else if (bench.dut.u_correlator.mode_run) slots_run++;
                else if (bench.dut.u_correlator.mode_stop) slots_stop++;
                else slots_idle++;
                if (bench.dut.u_correlator.busy) round_busy_slots++;
                if (bench.dut.u_correlator.slot_channel == 5'd23) begin
                    rounds++;
                    if (round_busy_slots == 24) begin
                        rounds_full++;
                        if (first_full_round_cycle < 0) first_full_round_cycle = round_start_cycle;
                    end
                end
            end
            if (bench.dut.u_correlator.writeback_check && bench.dut.u_correlator.discard_seen) windows_discarded++;

            if ($countones(bench.dut.u_correlator.enabled) > channels_enabled_max) begin
                channels_enabled_max = $countones(bench.dut.u_correlator.enabled);
            end
        end else if (reset_released) begin
            core_reset_cycles++;
        end
    end

    // READ USE
    // A read is used when its consumer takes the data from the wrapper
    // register two cycles after the request. The correlator's sample words
    // are checked four cycles after the read, in the accumulate stage of
    // their group. Each pipeline bit is one read waiting for that check.
    // An engine run that is dropped, or that starts from a covariance reset,
    // discards what it loaded, so those reads are taken back as unused.
    bit [3:0] sample_pipe [4];
    longint   sample_reads [4];
    longint   sample_used [4];
    bit [1:0] tap_engine_pipe;
    bit [1:0] tap_access_pipe;
    longint   tap_reads;
    longint   tap_used;
    bit [1:0] state_correlator_pipe;
    bit [1:0] state_engine_pipe;
    bit [1:0] state_steering_pipe;
    longint   state_reads;
    longint   state_used;
    bit [1:0] covariance_pipe;
    longint   covariance_reads;
    longint   covariance_used;
    longint   run_tap_used;                // this engine run's loads so far
    longint   run_state_used;
    longint   run_covariance_used;
    bit       run_discarded;

    wire [3:0] sample_csb = {bench.dut.u_sample_buffer_3.u_memory.u_macro.csb1,
                             bench.dut.u_sample_buffer_2.u_memory.u_macro.csb1,
                             bench.dut.u_sample_buffer_1.u_memory.u_macro.csb1,
                             bench.dut.u_sample_buffer_0.u_memory.u_macro.csb1};

    wire correlator_capture = bench.dut.u_correlator.capture_start || bench.dut.u_correlator.capture_word0
                              || bench.dut.u_correlator.capture_word5 || bench.dut.u_correlator.capture_word3
                              || bench.dut.u_correlator.capture_phase || bench.dut.u_correlator.capture_rate
                              || bench.dut.u_correlator.capture_code;
    wire engine_state_capture = bench.dut.u_rls_engine.u_sequencer.state_capture
                                && (bench.dut.u_rls_engine.u_sequencer.state_index_second != 2'd3
                                    || bench.dut.u_rls_engine.scale_capture);
    wire steering_capture = bench.dut.u_steering.xy_arrives || bench.dut.u_steering.z_arrives;
    wire tap_access_read = bench.dut.u_tap_access.port_read;
    wire tap_access_capture = bench.dut.u_tap_access.port_write && bench.dut.u_tap_access.current_reads;

`ifdef FINAL_REVISION
    wire prompt_capture = bench.dut.u_rls_engine.g_discriminator.u_discriminator.read_pipe[2]
                          && bench.dut.u_rls_engine.g_discriminator.u_discriminator.stored_pipe[2];
`else
    wire prompt_capture = 1'b0;
`endif
    wire covariance_capture = bench.dut.u_rls_engine.covariance_capture || prompt_capture;

    wire state_read = bench.dut.u_channel_state.memory_enable && !bench.dut.u_channel_state.memory_write;
    wire covariance_read = bench.dut.u_covariance.u_macro.csb0 === 1'b0 && bench.dut.u_covariance.u_macro.web0 === 1'b1;

    always @(posedge bench.clk) begin
        if (counting) begin
            for (int buffer = 0; buffer < 4; buffer++) begin
                if (sample_pipe[buffer][3] && bench.dut.u_correlator.accumulate) sample_used[buffer]++;
                sample_pipe[buffer] = {sample_pipe[buffer][2:0], sample_csb[buffer] === 1'b0};
                if (sample_csb[buffer] === 1'b0) sample_reads[buffer]++;
            end

            // ENGINE RUNS
            if (bench.dut.u_rls_engine.queue_take) begin
                run_tap_used = 0;
                run_state_used = 0;
                run_covariance_used = 0;
                run_discarded = 1'b0;
            end
            if (bench.dut.u_rls_engine.u_sequencer.reset_now) begin
                covariance_used -= run_covariance_used;
                run_covariance_used = 0;
            end
            if (bench.dut.u_rls_engine.run_dropped || bench.dut.u_rls_engine.epoch_lost) begin
                tap_used -= run_tap_used;
                state_used -= run_state_used;
                covariance_used -= run_covariance_used;
                run_tap_used = 0;
                run_state_used = 0;
                run_covariance_used = 0;
                run_discarded = 1'b1;
            end

            if (tap_engine_pipe[1] && bench.dut.u_rls_engine.u_sequencer.tap_capture && !run_discarded) begin
                tap_used++;
                run_tap_used++;
            end
            if (tap_access_pipe[1] && tap_access_capture) tap_used++;
            tap_engine_pipe = {tap_engine_pipe[0], bench.dut.u_tap_access.engine_grant};
            tap_access_pipe = {tap_access_pipe[0], tap_access_read};
            if (bench.dut.u_tap_access.engine_grant || tap_access_read) tap_reads++;

            if (state_correlator_pipe[1] && correlator_capture) state_used++;
            if (state_engine_pipe[1] && engine_state_capture && !run_discarded) begin
                state_used++;
                run_state_used++;
            end
            if (state_steering_pipe[1] && steering_capture) state_used++;
            state_correlator_pipe = {state_correlator_pipe[0], state_read && bench.dut.u_channel_state.corr_request};
            state_engine_pipe = {state_engine_pipe[0], state_read && bench.dut.u_channel_state.engine_grant};
            state_steering_pipe = {state_steering_pipe[0], state_read && bench.dut.u_channel_state.steer_grant};
            if (state_read) state_reads++;

            if (covariance_pipe[1] && covariance_capture && !run_discarded) begin
                covariance_used++;
                run_covariance_used++;
            end
            covariance_pipe = {covariance_pipe[0], covariance_read};
            if (covariance_read) covariance_reads++;
        end
    end

    // PRINTOUT
    final begin
        $display("ACTIVITY probes sram=%0d gate=%0d toggle=%0d", sram_probes, gate_probes, toggle_probes);
        $display("ACTIVITY condition cycles %0d", cycles);
        $display("ACTIVITY condition start_ns %0.3f", start_ns);
        $display("ACTIVITY condition end_ns %0.3f", end_ns);
        $display("ACTIVITY condition core_reset_cycles %0d", core_reset_cycles);
        $display("ACTIVITY condition windows %0d", windows);
        $display("ACTIVITY condition samples %0d", samples);
        $display("ACTIVITY condition dropped_strobes %0d", dropped_strobes);
        $display("ACTIVITY condition commands %0d", commands);
        $display("ACTIVITY condition result_beats %0d", result_beats);
        $display("ACTIVITY condition epochs_closed %0d", epochs_closed);
        $display("ACTIVITY condition engine_runs %0d", engine_runs);
        $display("ACTIVITY condition results_delivered %0d", results_delivered);
        $display("ACTIVITY condition runs_dropped %0d", runs_dropped);
        $display("ACTIVITY condition steering_runs %0d", steering_runs);
        $display("ACTIVITY condition correlator_busy_cycles %0d", correlator_busy_cycles);
        $display("ACTIVITY condition steering_busy_cycles %0d", steering_busy_cycles);
        $display("ACTIVITY condition engine_busy_cycles %0d", engine_busy_cycles);
        $display("ACTIVITY condition slots_start %0d", slots_start);
        $display("ACTIVITY condition slots_run %0d", slots_run);
        $display("ACTIVITY condition slots_stop %0d", slots_stop);
        $display("ACTIVITY condition slots_idle %0d", slots_idle);
        $display("ACTIVITY condition windows_discarded %0d", windows_discarded);
        $display("ACTIVITY condition rounds %0d", rounds);
        $display("ACTIVITY condition rounds_full %0d", rounds_full);
        $display("ACTIVITY condition first_window_cycle %0d", first_window_cycle);
        $display("ACTIVITY condition first_full_round_cycle %0d", first_full_round_cycle);
        $display("ACTIVITY condition first_epoch_cycle %0d", first_epoch_cycle);
        $display("ACTIVITY condition last_epoch_cycle %0d", last_epoch_cycle);
        $display("ACTIVITY condition last_beat_cycle %0d", last_beat_cycle);
        $display("ACTIVITY condition last_engine_cycle %0d", last_engine_cycle);
        $display("ACTIVITY condition channels_enabled_max %0d", channels_enabled_max);
        $display("ACTIVITY condition channels_enabled_end %0d", $countones(bench.dut.u_correlator.enabled));

        $display("ACTIVITY consumer %m.bench.dut.u_sample_buffer_0.u_memory.u_macro port=1 reads=%0d used=%0d pending=%0d",
                 sample_reads[0], sample_used[0], $countones(sample_pipe[0]));
        $display("ACTIVITY consumer %m.bench.dut.u_sample_buffer_1.u_memory.u_macro port=1 reads=%0d used=%0d pending=%0d",
                 sample_reads[1], sample_used[1], $countones(sample_pipe[1]));
        $display("ACTIVITY consumer %m.bench.dut.u_sample_buffer_2.u_memory.u_macro port=1 reads=%0d used=%0d pending=%0d",
                 sample_reads[2], sample_used[2], $countones(sample_pipe[2]));
        $display("ACTIVITY consumer %m.bench.dut.u_sample_buffer_3.u_memory.u_macro port=1 reads=%0d used=%0d pending=%0d",
                 sample_reads[3], sample_used[3], $countones(sample_pipe[3]));
        $display("ACTIVITY consumer %m.bench.dut.u_tap_early.u_macro port=0 reads=%0d used=%0d pending=%0d",
                 tap_reads, tap_used, $countones({tap_engine_pipe, tap_access_pipe}));
        $display("ACTIVITY consumer %m.bench.dut.u_tap_prompt.u_macro port=0 reads=%0d used=%0d pending=%0d",
                 tap_reads, tap_used, $countones({tap_engine_pipe, tap_access_pipe}));
        $display("ACTIVITY consumer %m.bench.dut.u_tap_late.u_macro port=0 reads=%0d used=%0d pending=%0d",
                 tap_reads, tap_used, $countones({tap_engine_pipe, tap_access_pipe}));
        $display("ACTIVITY consumer %m.bench.dut.u_channel_state.u_memory.u_macro port=0 reads=%0d used=%0d pending=%0d",
                 state_reads, state_used, $countones({state_correlator_pipe, state_engine_pipe, state_steering_pipe}));
        $display("ACTIVITY consumer %m.bench.dut.u_covariance.u_macro port=0 reads=%0d used=%0d pending=%0d",
                 covariance_reads, covariance_used, $countones(covariance_pipe));
    end

endmodule

module sram_activity_probe (
    input wire clk0,
    input wire csb0,
    input wire web0,
    input wire clk1,
    input wire csb1
);

    longint cycles;
    longint edges [2];
    longint reads [2];
    longint writes [2];
    longint deselected [2];
    longint unknown [2];
    longint select_high [2];
    longint select_toggles [2];
    logic   select_last [2];
    bit     sampled;

    initial workload_monitor.sram_probes++;

    // PIN DUTY
    always @(posedge workload_monitor.bench.clk) begin
        if (workload_monitor.counting) begin
            cycles++;
            if (csb0 === 1'b1) select_high[0]++;
            if (csb1 === 1'b1) select_high[1]++;
            if (sampled && csb0 !== select_last[0]) select_toggles[0]++;
            if (sampled && csb1 !== select_last[1]) select_toggles[1]++;
            select_last[0] = csb0;
            select_last[1] = csb1;
            sampled = 1'b1;
        end
    end

    // ACCESSES AT THE MACRO'S OWN CLOCK PINS
    // A cycle without an edge on a port's clock pin is a stopped cycle.
    always @(posedge clk0) begin
        if (workload_monitor.counting) begin
            edges[0]++;
            if (csb0 === 1'b1) deselected[0]++;
            else if (csb0 === 1'b0 && web0 === 1'b0) writes[0]++;
            else if (csb0 === 1'b0 && web0 === 1'b1) reads[0]++;
            else unknown[0]++;
        end
    end

    // Port 1 reads only.
    always @(posedge clk1) begin
        if (workload_monitor.counting) begin
            edges[1]++;
            if (csb1 === 1'b1) deselected[1]++;
            else if (csb1 === 1'b0) reads[1]++;
            else unknown[1]++;
        end
    end

    final begin
        for (int port = 0; port < 2; port++) begin
            $display("ACTIVITY sram %m port=%0d cycles=%0d edges=%0d reads=%0d writes=%0d deselected=%0d unknown=%0d csb_high=%0d csb_toggles=%0d",
                     port, cycles, edges[port], reads[port], writes[port], deselected[port], unknown[port],
                     select_high[port], select_toggles[port]);
        end
    end

endmodule

module gate_activity_probe (
    input wire enable,
    input wire test_enable,
    input wire gated_clk
);

    longint cycles;
    longint enabled;
    longint gated_edges;

    initial workload_monitor.gate_probes++;

    // The latch is open while clk is low, so the enable just before the
    // rising edge decides whether that edge passes.
    always @(posedge workload_monitor.bench.clk) begin
        if (workload_monitor.counting) begin
            cycles++;
            if ((enable | test_enable) === 1'b1) enabled++;
        end
    end

    always @(posedge gated_clk) begin
        if (workload_monitor.counting) gated_edges++;
    end

    final begin
        $display("ACTIVITY gate %m cycles=%0d enabled=%0d gclk_edges=%0d", cycles, enabled, gated_edges);
    end

endmodule

module toggle_activity_probe #(
    parameter string MODULE        = "",
    parameter int    CLASS         = 0,
    parameter int    INPUT_BITS    = 1,
    parameter int    REGISTER_BITS = 1
) (
    input wire [INPUT_BITS-1:0]    inputs,
    input wire [REGISTER_BITS-1:0] registers
);

    // Cycle kinds: 0 used, 1 idle while the unit is active, 2 idle while it is not.
    longint cycles [3];
    longint input_toggles [3];
    longint register_toggles [3];
    logic [INPUT_BITS-1:0]    inputs_last;
    logic [REGISTER_BITS-1:0] registers_last;
    int kind;
    int kind_last;
    bit sampled;

    initial workload_monitor.toggle_probes++;

    // An input change is charged to the cycle that sees it, and a register
    // change to the cycle whose edge loaded it, the one before. Bits going
    // to or from X are not counted.
    always @(posedge workload_monitor.bench.clk) begin
        if (workload_monitor.counting) begin
            kind = workload_monitor.unit_used[CLASS] ? 0 : (workload_monitor.unit_active[CLASS] ? 1 : 2);
            cycles[kind]++;
            if (sampled) begin
                input_toggles[kind] += $countones(inputs ^ inputs_last);
                register_toggles[kind_last] += $countones(registers ^ registers_last);
            end
            inputs_last = inputs;
            registers_last = registers;
            kind_last = kind;
            sampled = 1'b1;
        end
    end

    final begin
        $display("ACTIVITY toggle %s %m cycles=%0d,%0d,%0d input_bits=%0d inputs=%0d,%0d,%0d register_bits=%0d registers=%0d,%0d,%0d",
                 MODULE, cycles[0], cycles[1], cycles[2], INPUT_BITS, input_toggles[0], input_toggles[1],
                 input_toggles[2], REGISTER_BITS, register_toggles[0], register_toggles[1], register_toggles[2]);
    end

endmodule

// PROBES BY MODULE NAME
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_activity_probe u_activity_probe (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .clk1 (clk1), .csb1 (csb1));

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_activity_probe u_activity_probe (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .clk1 (clk1), .csb1 (csb1));

bind clock_gate gate_activity_probe u_activity_probe (
    .enable (enable), .test_enable (test_enable), .gated_clk (gated_clk));

bind engine_multiplier toggle_activity_probe #(
    .MODULE ("engine_multiplier"), .CLASS (0), .INPUT_BITS (50), .REGISTER_BITS (100)
) u_activity_probe (
    .inputs ({a, b}), .registers ({sum, carry}));

bind engine_reciprocal toggle_activity_probe #(
    .MODULE ("engine_reciprocal"), .CLASS (1), .INPUT_BITS (93), .REGISTER_BITS (107)
) u_activity_probe (
    .inputs ({value, vector_shift, prior_mantissa, prior_exponent}),
    .registers ({normalize_valid, add_valid, quadratic_mode, has_quadratic, value_mantissa, value_exponent,
                 total, total_exponent, denominator, denominator_exponent}));

bind correlator_wipeoff toggle_activity_probe #(
    .MODULE ("correlator_wipeoff"), .CLASS (2), .INPUT_BITS (140), .REGISTER_BITS (196)
) u_activity_probe (
    .inputs ({sample_data, lane_octants}), .registers ({wiped, negate_lanes}));

bind correlator_despread toggle_activity_probe #(
    .MODULE ("correlator_despread"), .CLASS (2), .INPUT_BITS (211), .REGISTER_BITS (403)
) u_activity_probe (
    .inputs ({wiped, negate_lanes, early_chips, prompt_chips, late_chips, wrap_point}),
    .registers ({sums, held_wiped, held_negate, held_chips, held_point}));

bind correlator_accumulators toggle_activity_probe #(
    .MODULE ("correlator_accumulators"), .CLASS (2), .INPUT_BITS (192), .REGISTER_BITS (1152)
) u_activity_probe (
    .inputs (sums), .registers ({accumulators, close_sums, dump_sums}));

bind steering_multiplier toggle_activity_probe #(
    .MODULE ("steering_multiplier"), .CLASS (3), .INPUT_BITS (48), .REGISTER_BITS (110)
) u_activity_probe (
    .inputs ({operand_a, operand_b, first, preload}),
    .registers ({product_sum, product_carry, product_carry_4, product_carry_2, first_delayed, preload_delayed,
                 accumulator}));

bind steering toggle_activity_probe #(
    .MODULE ("steering"), .CLASS (4), .INPUT_BITS (16), .REGISTER_BITS (342)
) u_activity_probe (
    .inputs (table_offset),
    .registers ({line_of_sight, body, phase, table_value, table_difference, table_fraction, sine, vector}));
