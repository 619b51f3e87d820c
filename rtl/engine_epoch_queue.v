// Queue of channels whose epochs wait for the engine, with their overrun and restart flags.
module engine_epoch_queue #(
    parameter CHANNELS = 24,
    parameter GUARD    = 0      // 1 takes the epochs lost by the final revision's guard
) (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        rst_n,

    // EPOCHS
    input  wire        epoch_valid,
    input  wire [4:0]  epoch_channel,

    // ENGINE
    output wire        available,
`ifdef BASE_STEPPING_1
    output wire        occupied,        // a channel waits in the queue
`endif
    output wire [4:0]  head_channel,
    input  wire        take,
    output wire        take_collision,  // the taken channel's next epoch_valid comes in the same cycle
    input  wire [4:0]  run_channel,
    input  wire        restart_set,
    input  wire        deliver,
    input  wire        deliver_current,   // no start of the run's channel was written after its word-0 read
    input  wire        lost,
    input  wire        dropped,         // the run ends without a result
    output wire        overrun_flag,
    output wire        restart_flag,
    output wire        restarted_flag,    // a start of the run's channel was written after its last word-10 write
    output wire        delivered_flag,    // the run's channel delivered a result of its present start

    // CHANNEL-STATE WRITES OF THE CORRELATOR
    input  wire        start_written,
    input  wire        count_written,
    input  wire [4:0]  written_channel,

    // STATUS
    output reg  [15:0] overrun_count
);

    // One slot for each channel. The pointers wrap at the last channel, so
    // they never leave 0 to CHANNELS - 1. A channel number read from outside
    // that range finds no slot and reads as a slot at its reset value.
    localparam POINTER_WIDTH = 5;
    localparam SLOTS = CHANNELS;
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = CHANNELS - 1;

    wire epoch_in_slot = (epoch_channel < CHANNELS);
    wire head_in_slot  = (head_channel < CHANNELS);
    wire run_in_slot   = (run_channel < CHANNELS);

    // ORDER
    reg [4:0]               entry [0:SLOTS-1];
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH:0]   count;
    reg [SLOTS-1:0]         queued;

    wire empty  = (count == 0);
    wire bypass = take & empty;
    wire pop    = take & ~empty;

    assign available    = ~empty | epoch_valid;
`ifdef BASE_STEPPING_1
    assign occupied     = ~empty;
`endif
    assign head_channel = empty ? epoch_channel : entry[read_pointer];

    // A channel that leaves the queue in this cycle may enter it again.
    wire already_queued = epoch_in_slot & queued[epoch_channel] & ~(pop && head_channel == epoch_channel);
    wire push    = epoch_valid & ~bypass & ~already_queued;
    wire overrun = epoch_valid & already_queued;

    assign take_collision = pop & epoch_valid & (head_channel == epoch_channel);

    wire [POINTER_WIDTH-1:0] write_next = (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}}
                                                                         : write_pointer + 1'b1;
    wire [POINTER_WIDTH-1:0] read_next  = (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}}
                                                                       : read_pointer + 1'b1;

`ifdef FINAL_REVISION
    wire entry_load = push;
    wire entry_clk;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry[write_pointer] <= epoch_channel;
    end
`else
    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= epoch_channel;
    end
`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= {POINTER_WIDTH{1'b0}};
            write_pointer <= {POINTER_WIDTH{1'b0}};
            count         <= {(POINTER_WIDTH + 1){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_next;
            if (pop)
                read_pointer <= read_next;
            count <= count + push - pop;
        end
    end

    // FLAGS
    reg [SLOTS-1:0] overrun_flags;
    reg             run_overrun;
    reg [SLOTS-1:0] restart_flags;
    reg [SLOTS-1:0] restarted;
    reg [SLOTS-1:0] delivered;
    integer            channel;

`ifdef FINAL_REVISION
    wire queued_load        = push || pop;
    wire overrun_flags_load = overrun || (GUARD && (lost || (dropped && run_overrun))) || (GUARD ? take : deliver);
    wire restart_flags_load = restart_set || deliver;
    wire restarted_load     = start_written || count_written;
    wire delivered_load     = start_written || deliver;
    wire queued_clk;
    wire overrun_flags_clk;
    wire restart_flags_clk;
    wire restarted_clk;
    wire delivered_clk;

    clock_gate u_queued_gate (
        .clk         (clk),
        .enable      (queued_load),
        .test_enable (scan_en),
        .gated_clk   (queued_clk)
    );

    clock_gate u_overrun_flags_gate (
        .clk         (clk),
        .enable      (overrun_flags_load),
        .test_enable (scan_en),
        .gated_clk   (overrun_flags_clk)
    );

    clock_gate u_restart_flags_gate (
        .clk         (clk),
        .enable      (restart_flags_load),
        .test_enable (scan_en),
        .gated_clk   (restart_flags_clk)
    );

    clock_gate u_restarted_gate (
        .clk         (clk),
        .enable      (restarted_load),
        .test_enable (scan_en),
        .gated_clk   (restarted_clk)
    );

    clock_gate u_delivered_gate (
        .clk         (clk),
        .enable      (delivered_load),
        .test_enable (scan_en),
        .gated_clk   (delivered_clk)
    );

    always @(posedge queued_clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= {SLOTS{1'b0}};
        end else begin
            for (channel = 0; channel < SLOTS; channel = channel + 1) begin
                if (push && epoch_channel == channel[4:0])
                    queued[channel] <= 1'b1;
                else if (pop && head_channel == channel[4:0])
                    queued[channel] <= 1'b0;
            end
        end
    end

    // A new overrun wins over the clearing by a delivered result. With the
    // guard, the run takes its channel's flag when it takes the channel, and
    // gives it back if it ends without a result, so an overrun during the run
    // goes to the next one.
    always @(posedge overrun_flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_flags <= {SLOTS{1'b0}};
        end else begin
            for (channel = 0; channel < SLOTS; channel = channel + 1) begin
                if ((overrun && epoch_channel == channel[4:0])
                    || (GUARD && (lost || (dropped && run_overrun)) && run_channel == channel[4:0]))
                    overrun_flags[channel] <= 1'b1;
                else if (GUARD ? (take && head_channel == channel[4:0]) : (deliver && run_channel == channel[4:0]))
                    overrun_flags[channel] <= 1'b0;
            end
        end
    end

    always @(posedge restart_flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_flags <= {SLOTS{1'b0}};
        end else begin
            for (channel = 0; channel < SLOTS; channel = channel + 1) begin
                if (restart_set && run_channel == channel[4:0])
                    restart_flags[channel] <= 1'b1;
                else if (deliver && run_channel == channel[4:0])
                    restart_flags[channel] <= 1'b0;
            end
        end
    end

    always @(posedge restarted_clk or negedge rst_n) begin
        if (!rst_n) begin
            restarted <= {SLOTS{1'b0}};
        end else begin
            for (channel = 0; channel < SLOTS; channel = channel + 1) begin
                if (written_channel == channel[4:0])
                    restarted[channel] <= start_written;
            end
        end
    end

    always @(posedge delivered_clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= {SLOTS{1'b0}};
        end else begin
            for (channel = 0; channel < SLOTS; channel = channel + 1) begin
                if (start_written && written_channel == channel[4:0])
                    delivered[channel] <= 1'b0;
                else if (deliver && run_channel == channel[4:0])
                    delivered[channel] <= deliver_current;
            end
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued        <= {SLOTS{1'b0}};
            overrun_flags <= {SLOTS{1'b0}};
            restart_flags <= {SLOTS{1'b0}};
            restarted     <= {SLOTS{1'b0}};
            delivered     <= {SLOTS{1'b0}};
        end else begin
            for (channel = 0; channel < SLOTS; channel = channel + 1) begin
                if (push && epoch_channel == channel[4:0])
                    queued[channel] <= 1'b1;
                else if (pop && head_channel == channel[4:0])
                    queued[channel] <= 1'b0;

                // A new overrun wins over the clearing by a delivered result.
                // With the guard, the run takes its channel's flag when it
                // takes the channel, and gives it back if it ends without a
                // result, so an overrun during the run goes to the next one.
                if ((overrun && epoch_channel == channel[4:0])
                    || (GUARD && (lost || (dropped && run_overrun)) && run_channel == channel[4:0]))
                    overrun_flags[channel] <= 1'b1;
                else if (GUARD ? (take && head_channel == channel[4:0]) : (deliver && run_channel == channel[4:0]))
                    overrun_flags[channel] <= 1'b0;

                if (restart_set && run_channel == channel[4:0])
                    restart_flags[channel] <= 1'b1;
                else if (deliver && run_channel == channel[4:0])
                    restart_flags[channel] <= 1'b0;

                if ((start_written || count_written) && written_channel == channel[4:0])
                    restarted[channel] <= start_written;

                if (start_written && written_channel == channel[4:0])
                    delivered[channel] <= 1'b0;
                else if (deliver && run_channel == channel[4:0])
                    delivered[channel] <= deliver_current;
            end
        end
    end
`endif

    // RUN FLAG
    generate
        if (GUARD) begin : g_run_flag
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    run_overrun <= 1'b0;
                else if (take)
                    run_overrun <= head_in_slot & overrun_flags[head_channel];
            end

            assign overrun_flag = run_overrun;
        end else begin : g_queue_flag
            always @(*) run_overrun = 1'b0;

            assign overrun_flag = run_in_slot & overrun_flags[run_channel];
        end
    endgenerate
    assign restart_flag     = run_in_slot & restart_flags[run_channel];
    assign restarted_flag   = run_in_slot & restarted[run_channel];
    assign delivered_flag   = run_in_slot & delivered[run_channel];

    // OVERRUN COUNT
    // With the guard, an overrun and a lost epoch of another channel can
    // count in the same cycle.
`ifdef FINAL_REVISION
    wire overrun_count_load = GUARD ? (overrun || lost) : (overrun && overrun_count != 16'hFFFF);
    wire overrun_count_clk;

    clock_gate u_overrun_count_gate (
        .clk         (clk),
        .enable      (overrun_count_load),
        .test_enable (scan_en),
        .gated_clk   (overrun_count_clk)
    );

`endif
    generate
        if (GUARD) begin : g_lost_count
            wire [16:0] count_sum = {1'b0, overrun_count} + overrun + lost;

`ifdef FINAL_REVISION
            always @(posedge overrun_count_clk or negedge rst_n) begin
`else
            always @(posedge clk or negedge rst_n) begin
`endif
                if (!rst_n)
                    overrun_count <= 16'd0;
                else
                    overrun_count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
            end
        end else begin : g_count
`ifdef FINAL_REVISION
            always @(posedge overrun_count_clk or negedge rst_n) begin
                if (!rst_n)
                    overrun_count <= 16'd0;
                else
                    overrun_count <= overrun_count + 16'd1;
            end
`else
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    overrun_count <= 16'd0;
                else if (overrun && overrun_count != 16'hFFFF)
                    overrun_count <= overrun_count + 16'd1;
            end
`endif
        end
    endgenerate

endmodule
