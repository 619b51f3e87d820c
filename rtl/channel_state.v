// Channel-state memory with its fixed-priority arbiter.
module channel_state (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        rst_n,

    // CORRELATOR, ALWAYS SERVED
    input  wire        corr_request,
    input  wire        corr_write,
    input  wire [8:0]  corr_address,
    input  wire [31:0] corr_write_data,

    // ENGINE
    input  wire        engine_request,
    input  wire        engine_write,
    input  wire [8:0]  engine_address,
    input  wire [31:0] engine_write_data,
    output wire        engine_grant,

    // STEERING, READ ONLY
    input  wire        steer_request,
    input  wire [8:0]  steer_address,
    output wire        steer_grant,

    // COMMAND INPUT, WRITE ONLY
    input  wire        command_request,
    input  wire [8:0]  command_address,
    input  wire [31:0] command_write_data,
    output wire        command_grant,

    output wire [31:0] read_data          // two cycles after the granted cycle
);

    // LINE-OF-SIGHT PAIRS
    // The line of sight spans words 7 and 8. Once steering has read word 7, or
    // the command input has written it, the other side waits until word 8 is
    // done too, so that steering never sees half of a new line of sight.
    localparam WORD_SIGHT_XY = 4'd7;
    localparam WORD_SIGHT_Z  = 4'd8;

    reg steer_pair_open;
    reg command_pair_open;

    // PRIORITY
    assign engine_grant  = engine_request && !corr_request;
    assign steer_grant   = steer_request && !corr_request && !engine_request && !command_pair_open;
    assign command_grant = command_request && !corr_request && !engine_request && !steer_pair_open &&
                           (command_pair_open || !steer_request);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_pair_open   <= 1'b0;
            command_pair_open <= 1'b0;
        end else begin
            if (steer_grant && steer_address[3:0] == WORD_SIGHT_XY)
                steer_pair_open <= 1'b1;
            else if (steer_grant && steer_address[3:0] == WORD_SIGHT_Z)
                steer_pair_open <= 1'b0;

            if (command_grant && command_address[3:0] == WORD_SIGHT_XY)
                command_pair_open <= 1'b1;
            else if (command_grant && command_address[3:0] == WORD_SIGHT_Z)
                command_pair_open <= 1'b0;
        end
    end

    // SELECTED ACCESS
    reg        memory_write;
    reg [8:0]  memory_address;
    reg [31:0] memory_write_data;
    wire       memory_enable = corr_request || engine_grant || steer_grant || command_grant;

    always @(*) begin
        if (corr_request) begin
            memory_write = corr_write;
            memory_address = corr_address;
            memory_write_data = corr_write_data;
        end else if (engine_request) begin
            memory_write = engine_write;
            memory_address = engine_address;
            memory_write_data = engine_write_data;
        end else if (steer_grant) begin
            memory_write = 1'b0;
            memory_address = steer_address;
            memory_write_data = command_write_data;
        end else begin
            memory_write = 1'b1;
            memory_address = command_address;
            memory_write_data = command_write_data;
        end
    end

    // MEMORY
    sram_512x32 u_memory (
        .clk        (clk),
`ifdef FINAL_REVISION
        .scan_en    (scan_en),
`endif
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (read_data)
    );

endmodule
