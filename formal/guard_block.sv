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

    // SLOT WRAPS
    // The code advances at most 4 chips a cycle, 512 in a slot, against
    // 1,023 chips in an epoch, so a slot holds at most one code wrap. The
    // wrap lemma proves it on the code NCO.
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
