// Functional-mode wrapper of the stepping's block for the guard's property proofs.
module guard_block (
    input wire        clk,
    input wire        rst_n,
    input wire        res_ready,
    input wire [31:0] smp_data,
    input wire        smp_valid,
    input wire        cmd_valid,
    input wire [63:0] cmd_data,
    input wire        presetn,
    input wire        apb_psel,
    input wire        apb_penable,
    input wire        apb_pwrite,
    input wire [11:0] apb_paddr,
    input wire [31:0] apb_pwdata,
    input wire [7:0]  scan_in
);

    // RESET
    // Both resets are held for the first three cycles, which also flushes
    // the pipelines without a reset. After that they are free.
    reg  [1:0] start_cycle = 2'd0;
    wire       settled     = (start_cycle == 2'd3);

    always @(posedge clk) begin
        if (!settled)
            start_cycle <= start_cycle + 2'd1;
    end

    // BLOCK
    wire        res_valid;
    wire [63:0] res_data;
    wire        cmd_ready;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [7:0]  scan_out;

    atwater_bf dut (
        .clk         (clk),
        .rst_n       (settled ? rst_n : 1'b0),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .res_ready   (res_ready),
        .smp_data    (smp_data),
        .smp_valid   (smp_valid),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_ready   (cmd_ready),
        .pclk        (clk),
        .presetn     (settled ? presetn : 1'b0),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // WINDOW AND ROUND
    // A window takes at least 4,096 cycles (512 samples, one in eight
    // cycles) and a round 4,080 (24 slots of 170), so a window never ends
    // in a round. The lemma proves it by induction with the sample count
    // held against the cycles of the round. The guard proofs cut
    // window_done free and assume the lemma instead.
    wire        window_done  = dut.u_correlator.window_done;
    wire        round_active = dut.u_correlator.round_active;
    wire [15:0] round_cycles = dut.u_correlator.slot_channel * 16'd170 + dut.u_correlator.slot_cycle;
    wire [15:0] sample_time  = {4'd0, dut.u_sample_input.sample_index, 3'b000} + 16'd6;

`ifdef WINDOW_LEMMA
    always @* begin
        if (settled) begin
            assert (!dut.u_sample_input.window_done
                    || (dut.u_sample_input.sample_index == 9'd0 && dut.u_sample_input.holdoff == 3'd7));
            assert (!round_active || (dut.u_correlator.slot_channel <= 5'd23 && dut.u_correlator.slot_cycle <= 8'd169));
            assert (!round_active || (sample_time <= round_cycles + dut.u_sample_input.holdoff));
            assert (!window_done || !round_active);
        end
    end
`else
    always @* begin
        if (window_done)
            assume (!round_active);
    end
`endif

    // Close_valid proof and its covers
`ifdef CLOSE_VALID
    `define CLOSE_VALID_MODEL
`endif
`ifdef CLOSE_VALID_REACH
    `define CLOSE_VALID_MODEL
`endif
`ifdef CLOSE_VALID_PARTING
    `define CLOSE_VALID_MODEL
`endif

    // SLOT WRAPS
    // The code advances at most 4 chips a cycle, 512 in a slot, against
    // 1,023 chips in an epoch, so a slot holds at most one code wrap. The
    // wrap lemma proves it on the code NCO, and the proofs that cut the wrap
    // free assume it.
    wire code_wrap = dut.u_correlator.code_wrap;
    wire decide    = round_active && (dut.u_correlator.slot_cycle == 8'd0);
    reg  slot_wrapped = 1'b0;

    always @(posedge clk) begin
        if (decide)
            slot_wrapped <= 1'b0;
        else if (code_wrap)
            slot_wrapped <= 1'b1;
    end

`ifdef WRAP_LEMMA
    // Each group's chip is tied to the chip of the group before, the top
    // lane's offset and the new-chip flag. The tie is exact because the
    // rate is below one chip a sample. After a wrap the chip stays below
    // four chips a slot cycle, far from the next wrap.
    wire        slot_busy   = round_active && dut.u_correlator.busy;
    wire [7:0]  slot_cycle  = dut.u_correlator.slot_cycle;
    wire [9:0]  chip        = dut.u_correlator.u_code_nco.chip;
    wire        new_chip    = dut.u_correlator.u_code_nco.new_chip;
    wire [9:0]  chip_1      = dut.u_correlator.u_code_nco.chip_1;
    wire [4:0]  offsets_1   = dut.u_correlator.u_code_nco.offsets_1;
    wire [31:0] rate        = dut.u_correlator.u_code_nco.rate;
    wire [33:0] rate_triple = dut.u_correlator.u_code_nco.rate_triple;
    wire [10:0] chip_sum    = {1'b0, chip_1} + {9'd0, offsets_1[4:3]} + {10'd0, new_chip};
    wire [9:0]  chip_after  = (chip_sum >= 11'd1023) ? chip_sum[9:0] - 10'd1023 : chip_sum[9:0];
    wire [9:0]  chip_limit  = {slot_cycle, 2'b00};

    always @* begin
        if (settled) begin
            assert (!(code_wrap && slot_wrapped));
            assert (!code_wrap || !round_active || (slot_busy && slot_cycle >= 8'd19 && slot_cycle <= 8'd146));
            assert (!(slot_busy && slot_cycle >= 8'd11) || rate_triple == {2'b00, rate} + {1'b0, rate, 1'b0});
            assert (!(slot_busy && slot_cycle >= 8'd12)
                    || ({1'b0, offsets_1[0]} <= offsets_1[2:1] && offsets_1[2:1] <= offsets_1[4:3]));
            assert (!(slot_busy && slot_cycle >= 8'd18 && slot_cycle <= 8'd145) || chip == chip_after);
            assert (!(slot_wrapped && round_active) || slot_cycle == 8'd0 || slot_cycle >= 8'd20);
            assert (!(slot_wrapped && round_active && slot_cycle >= 8'd20) || (chip <= chip_limit && chip_1 <= chip_limit));
        end
    end
`elsif CLOSE_VALID_MODEL
    always @* begin
        if (settled)
            assume (!(code_wrap && slot_wrapped));
    end
`endif

    // MARK WITHOUT CLOSE_VALID
    // The mutant marks a run only for an epoch_valid or take_epoch of its
    // channel. Its mark register is modelled beside the stepping's, from
    // the stepping's own signals. A mark is read only by a run that has its
    // tap words and passed its start check (the program start and
    // lost_ready), so while the two marks agree in such cycles, the
    // mutant's registers and outputs follow the stepping's.
`ifdef CLOSE_VALID_MODEL
    wire       engine_reset_n  = dut.u_rls_engine.u_sequencer.rst_n;
    wire       run_busy        = dut.u_rls_engine.u_sequencer.busy;
    wire       loading         = dut.u_rls_engine.u_sequencer.loading;
    wire       running         = dut.u_rls_engine.u_sequencer.running;
    wire       checked         = dut.u_rls_engine.u_sequencer.checked;
    wire       proceed         = dut.u_rls_engine.u_sequencer.proceed;
    wire       restart_seen    = dut.u_rls_engine.u_sequencer.restart_seen;
    wire [4:0] run_channel     = dut.u_rls_engine.u_sequencer.channel;
    wire [3:0] tap_requests    = dut.u_rls_engine.u_sequencer.tap_requests;
    wire [3:0] tap_captures    = dut.u_rls_engine.u_sequencer.tap_captures;
    wire [1:0] tap_pipe        = dut.u_rls_engine.u_sequencer.tap_valid_pipe;
    wire [2:0] state_requests  = dut.u_rls_engine.u_sequencer.state_requests;
    wire [2:0] state_captures  = dut.u_rls_engine.u_sequencer.state_captures;
    wire [1:0] state_pipe      = dut.u_rls_engine.u_sequencer.state_valid_pipe;
    wire       state_reading   = dut.u_rls_engine.u_sequencer.state_reading;
    wire       tap_read        = dut.u_rls_engine.u_sequencer.tap_read;
    wire       scale_pending   = dut.u_rls_engine.u_sequencer.scale_pending;
    wire       weight_pending  = dut.u_rls_engine.u_sequencer.weight_pending;
    wire       epoch_valid     = dut.u_rls_engine.u_sequencer.epoch_valid;
    wire [4:0] epoch_channel   = dut.u_rls_engine.u_sequencer.epoch_channel;
    wire       reads_open      = dut.u_rls_engine.u_sequencer.g_stepping_guard.reads_open;
    wire       take_epoch      = dut.u_rls_engine.u_sequencer.g_stepping_guard.take_epoch;
    wire       closing_match   = dut.u_rls_engine.u_sequencer.g_stepping_guard.closing_match;
    wire       marked          = dut.u_rls_engine.u_sequencer.g_stepping_guard.marked;
    wire       epoch_match     = (epoch_valid | take_epoch) & (epoch_channel == run_channel);

    wire [7:0] slot_cycle      = dut.u_correlator.slot_cycle;
    wire [4:0] slot_channel    = dut.u_correlator.slot_channel;
    wire       mode_start      = dut.u_correlator.mode_start;
    wire       close           = dut.u_correlator.close;
    wire       close_valid     = dut.u_correlator.close_valid;
    wire [4:0] close_channel   = dut.u_correlator.close_channel;
    wire       close_restart   = dut.u_correlator.close_restart;
    wire       record_write    = dut.u_correlator.record_write;
    wire       dump_valid      = dut.u_correlator.dump_valid;
    wire [4:0] dump_channel    = dut.u_correlator.dump_channel;

    wire       tap_active      = dut.u_tap_access.active;
    wire       job_close       = dut.u_tap_access.job_close;
    wire       job_reads       = dut.u_tap_access.job_reads;
    wire [4:0] job_channel     = dut.u_tap_access.job_channel;
    wire [3:0] tap_step        = dut.u_tap_access.step;
    wire       closed_valid    = dut.u_tap_access.closed_valid;
    wire [4:0] closed_channel  = dut.u_tap_access.closed_channel;

    wire       slot_restarted  = dut.u_rls_engine.u_epoch_queue.restarted[slot_channel];

    // Mutant mark
    reg mutant_marked;

    always @(posedge clk or negedge engine_reset_n) begin
        if (!engine_reset_n)
            mutant_marked <= 1'b0;
        else
            mutant_marked <= run_busy & (mutant_marked | (reads_open & epoch_match));
    end

    // Closing in this slot
    reg slot_closed = 1'b0;

    always @(posedge clk) begin
        if (decide)
            slot_closed <= 1'b0;
        else if (close)
            slot_closed <= 1'b1;
    end

`endif

`ifdef CLOSE_VALID
    // One closing a slot
    always @* begin
        if (settled) begin
            assert (!slot_closed || slot_wrapped);
            assert (!(dut.u_correlator.wrap_accumulate && slot_cycle >= 8'd2) || slot_wrapped);
        end
    end

    // Run counters
    always @* begin
        if (settled) begin
            assert (tap_requests <= 4'd8);
            assert (tap_requests == tap_captures + tap_pipe[0] + tap_pipe[1]);
            assert (state_requests <= 3'd4);
            assert (state_requests == state_captures + state_pipe[0] + state_pipe[1]);
            assert (run_busy || (tap_pipe == 2'b00 && state_pipe == 2'b00));
            assert (!checked || state_captures >= 3'd2);
            assert (checked || !proceed);
            assert (!(run_busy && checked) || proceed == !restart_seen);
            assert (!running || (checked && proceed && tap_captures == 4'd8 && state_captures == 3'd4));
            assert (running || (!scale_pending && !weight_pending));
            assert (!running || run_busy);
        end
    end

    // Slot counters
    always @* begin
        if (settled) begin
            assert (slot_channel <= 5'd23);
            assert (slot_cycle <= 8'd169);
            assert (round_active || slot_cycle == 8'd0);
        end
    end

    // Tap port schedule
    // A closing holds the port from its close_valid, at slot cycle 21 to
    // 149, for 16 cycles (9 for a restart), and the dump follows from slot
    // cycle 150. Only a dump without reads behind a late closing runs into
    // the next slot, and it ends by slot cycle 3.
    always @* begin
        if (settled) begin
            if (close_valid) begin
                assert (round_active && close_channel == slot_channel && slot_cycle >= 8'd21);
                assert (close_restart == mode_start);
                if (tap_active) begin
                    assert (job_close && job_channel == close_channel && job_reads == !close_restart);
                    assert (slot_cycle >= 8'd21 + tap_step && slot_cycle <= 8'd149 + tap_step);
                end else begin
                    assert (record_write && slot_cycle <= 8'd149);
                end
            end
            if (tap_active && job_close)
                assert (close_valid);
            if (tap_active)
                assert (job_reads ? tap_step <= 4'd15 : tap_step <= 4'd8);
            if (tap_active && !job_close) begin
                assert ((round_active && slot_cycle >= 8'd150 + tap_step
                         && (job_reads ? slot_cycle == 8'd150 + tap_step : slot_cycle <= 8'd165 + tap_step))
                        || (!job_reads && slot_cycle + 8'd5 <= tap_step));
                assert (!dump_valid || dump_channel == job_channel);
            end
            if (dump_valid && !(tap_active && !job_close)) begin
                assert (round_active && dump_channel == slot_channel);
                assert (slot_cycle >= 8'd150 && slot_cycle <= 8'd165);
                assert (slot_cycle == 8'd150 || (closed_valid && closed_channel == dump_channel));
            end
        end
    end

    // Runs in a start slot
    // From the start's word-0 write at slot cycle 9 up to the first cycle of
    // the restart closing, a run of the slot's channel either saw the start
    // or read word 0 before it, and then its tap reads end by slot cycle 13.
    wire start_window = round_active && mode_start && slot_cycle >= 8'd10 && slot_cycle <= 8'd149
                      && (!slot_closed || record_write);
    wire slot_run     = run_busy && loading && run_channel == slot_channel;

    always @* begin
        if (settled && start_window) begin
            assert (slot_restarted);
            if (slot_run) begin
                assert (!(slot_cycle >= 8'd11 && state_requests == 3'd0) || tap_requests == 4'd0);
                assert (!(state_requests != 3'd0 && !restart_seen)
                        || tap_requests == 4'd8 || {4'd0, tap_requests} + 8'd5 >= slot_cycle);
            end
        end
    end

    // Marks that part
    // A run that the close_valid term alone marks either meets its
    // closing's epoch_valid with a tap read still open, where the mutant
    // marks it too, or has failed its start check and never starts.
    wire catching_up = tap_read
                     && ((close_valid && close_channel == run_channel && (tap_active || !close_restart || tap_requests <= 4'd6))
                         || (epoch_valid && epoch_channel == run_channel));
    wire doomed      = restart_seen && state_requests != 3'd0;

    always @* begin
        if (settled) begin
            assert (!(run_busy && !marked && state_reading && !tap_read && closing_match));
            assert (!mutant_marked || marked);
            assert (!(run_busy && marked && !mutant_marked) || catching_up || doomed);
            assert (!(run_busy && proceed && tap_captures[3] && marked && !mutant_marked));
        end
    end
`endif

    // REACH OF THE CLOSE_VALID PROOF
    // The close_valid term alone marks runs under these assumptions, among
    // them a run whose eighth tap grant falls in the first cycle of a
    // restart closing, and a run that is dropped at its start check while
    // the two marks differ.
`ifdef CLOSE_VALID_REACH
    wire parting = run_busy && !marked && reads_open && close_valid && close_channel == run_channel && !epoch_match;

    always @* begin
        if (settled) begin
            cover (parting);
            cover (parting && close_restart && !tap_active && tap_requests == 4'd7);
            cover (run_busy && marked && !mutant_marked && checked && !proceed);
        end
    end
`endif

    // PARTING OF THE TWO MARKS
    // A run that has its taps, passed its start check and is marked by the
    // stepping alone starts its program in the mutant and not in the
    // stepping. The proof above shows that no such cycle is reached, and a
    // copy of the RTL that breaks it must reach one.
`ifdef CLOSE_VALID_PARTING
    always @* begin
        if (settled)
            cover (run_busy && proceed && tap_captures[3] && marked && !mutant_marked);
    end
`endif

    // MARK WITHOUT THE STATE READS
    // The mutant marks a run only while its tap reads are open. The two
    // marks can part only in a cycle in which an unmarked run still reads
    // channel state, has granted all its tap reads and meets a closing or
    // an epoch of its channel. Where that never happens, the mutant's
    // registers follow the stepping's in every cycle.
`ifdef STATE_READS
    wire run_busy      = dut.u_rls_engine.u_sequencer.busy;
    wire state_reading = dut.u_rls_engine.u_sequencer.state_reading;
    wire tap_read      = dut.u_rls_engine.u_sequencer.tap_read;
    wire closing_match = dut.u_rls_engine.u_sequencer.g_stepping_guard.closing_match;
    wire marked        = dut.u_rls_engine.u_sequencer.g_stepping_guard.marked;

    always @* begin
        if (settled)
            assert (!(run_busy && !marked && state_reading && !tap_read && closing_match));
    end
`endif

    // REACH OF THE MARK PROOF
    // A run can still read channel state after its last tap grant, and meet
    // a closing of its channel while it reads, so the proof above is not
    // empty and its assumption leaves such runs.
`ifdef STATE_READS_REACH
    wire run_busy      = dut.u_rls_engine.u_sequencer.busy;
    wire state_reading = dut.u_rls_engine.u_sequencer.state_reading;
    wire tap_read      = dut.u_rls_engine.u_sequencer.tap_read;
    wire closing_match = dut.u_rls_engine.u_sequencer.g_stepping_guard.closing_match;

    always @* begin
        if (settled) begin
            cover (run_busy && state_reading && !tap_read);
            cover (run_busy && state_reading && closing_match);
        end
    end
`endif

endmodule
