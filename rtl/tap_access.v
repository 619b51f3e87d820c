// Read-modify-write of the three tap memories for closings and dumps, and the engine's read port.
module tap_access (
    input  wire         clk,
`ifdef FINAL_REVISION
    input  wire         scan_en,
`endif
    input  wire         rst_n,

    // CORRELATOR
    input  wire         close_valid,
    input  wire [4:0]   close_channel,
    input  wire         close_restart,
    input  wire [383:0] close_sums,
    output wire         close_done,
    input  wire         dump_valid,
    input  wire [4:0]   dump_channel,
    input  wire         dump_restart,
    input  wire [383:0] dump_sums,
    output wire         dump_done,

    // TAP MEMORIES
    output wire         memory_enable,
    output wire         memory_write,
    output wire [8:0]   memory_address,
    output wire [95:0]  memory_write_data,
    input  wire [95:0]  memory_read_data,

    // ENGINE
    input  wire         engine_read,
    input  wire [8:0]   engine_address,
    output wire         engine_grant,
    output reg          epoch_valid,
    output reg  [4:0]   epoch_channel
);

    // SEQUENCE STATE
    reg        active;
    reg        job_close;
    reg        job_reads;
    reg  [4:0] job_channel;
    reg  [3:0] step;
    reg        closed_valid;    // the last sequence was a closing
    reg  [4:0] closed_channel;

    // START
    // A sequence starts in the cycle a request is seen, so a closing's first
    // read needs no extra cycle; a closing goes before a dump.
    wire       start          = !active && (close_valid || dump_valid);
    wire       dump_replaces  = dump_restart || (closed_valid && (closed_channel == dump_channel));
    wire       start_reads    = close_valid ? !close_restart : !dump_replaces;
    wire       current_close  = active ? job_close : close_valid;
    wire       current_reads  = active ? job_reads : start_reads;
    wire [4:0] current_channel = active ? job_channel : (close_valid ? close_channel : dump_channel);
    wire [3:0] current_step   = active ? step : 4'd0;
    wire       in_sequence    = active || start;

    // SCHEDULE
    // With reads, each pair of words takes four cycles: read, read, write,
    // write, each write in its read's third cycle. Without reads, word m is
    // written in step m + 1.
    wire       pair_read     = current_reads && !current_step[1];
    wire       pair_write    = current_reads && current_step[1];
    wire       single_write  = !current_reads && (current_step != 4'd0);
    wire       port_read     = in_sequence && pair_read;
    wire       port_write    = in_sequence && (pair_write || single_write);
    wire [2:0] pair_word     = {current_step[3:2], current_step[0]};
    wire [3:0] single_word   = current_step - 4'd1;
    wire [2:0] port_word     = current_reads ? pair_word : single_word[2:0];
    wire       last_step     = current_reads ? (current_step == 4'd15) : (current_step == 4'd8);
    wire       finish        = active && last_step;

    // OPERAND
    // The sums of the next word written are registered a cycle ahead, so the
    // add sees only registers.
    wire       pair_load     = current_reads && ((current_step[1:0] == 2'd1) || (current_step[1:0] == 2'd2));
    wire [2:0] pair_load_word = {current_step[3:2], current_step[1]};
    wire       single_load   = !current_reads && (current_step <= 4'd7);
    wire [2:0] load_word     = current_reads ? pair_load_word : current_step[2:0];
    wire       operand_load  = in_sequence && (pair_load || single_load);

    reg  [47:0]  operand;
    reg  [47:0]  operand_next;
    wire [383:0] source_sums = current_close ? close_sums : dump_sums;

    integer tap;
    always @(*) begin
        for (tap = 0; tap < 3; tap = tap + 1) begin
            operand_next[16 * tap +: 16] = source_sums[16 * (8 * tap + load_word) +: 16];
        end
    end

`ifdef FINAL_REVISION
    wire operand_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand <= operand_next;
    end
`else
    always @(posedge clk) begin
        if (operand_load) begin
            operand <= operand_next;
        end
    end
`endif

    // ADD
    reg  [95:0] write_sums;

    integer sum_tap;
    always @(*) begin
        for (sum_tap = 0; sum_tap < 3; sum_tap = sum_tap + 1) begin
            write_sums[32 * sum_tap +: 32] = (current_reads ? memory_read_data[32 * sum_tap +: 32] : 32'd0)
                                             + {{16{operand[16 * sum_tap + 15]}}, operand[16 * sum_tap +: 16]};
        end
    end

    // SEQUENCE REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            job_close      <= 1'b0;
            job_reads      <= 1'b0;
            job_channel    <= 5'd0;
            step           <= 4'd0;
            closed_valid   <= 1'b0;
            closed_channel <= 5'd0;
            epoch_valid    <= 1'b0;
            epoch_channel  <= 5'd0;
        end else begin
            epoch_valid <= finish && job_close;
            if (finish && job_close) begin
                epoch_channel <= job_channel;
            end
            if (start) begin
                active       <= 1'b1;
                job_close    <= close_valid;
                job_reads    <= start_reads;
                job_channel  <= current_channel;
                step         <= 4'd1;
                closed_valid <= close_valid;
                if (close_valid) begin
                    closed_channel <= close_channel;
                end
            end else if (finish) begin
                active <= 1'b0;
                step   <= 4'd0;
            end else if (active) begin
                step <= step + 4'd1;
            end
        end
    end

    assign close_done = finish && job_close;
    assign dump_done  = finish && !job_close;

    // PORT
    // The engine is served in every cycle that the sequence leaves free.
    wire tap_port = port_read || port_write;

    assign engine_grant      = engine_read && !tap_port;
    assign memory_enable     = tap_port || engine_read;
    assign memory_write      = port_write;
    assign memory_address    = tap_port ? {current_channel, port_write && current_close, port_word}
                                        : engine_address;
    assign memory_write_data = write_sums;

endmodule
