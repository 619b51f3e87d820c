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
