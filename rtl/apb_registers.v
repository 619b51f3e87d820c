// Configuration and status registers in the core domain, the acknowledge side of the handshake.
module apb_registers #(
    parameter [15:0] REVISION = 16'd1
) (
    input  wire         clk,
`ifdef FINAL_REVISION
    input  wire         scan_en,
`endif
    input  wire         rst_n,

    // HANDSHAKE
    input  wire         request,            // pclk domain
    input  wire         request_write,      // pclk domain, held while request is high
    input  wire [4:0]   request_address,
    input  wire [31:0]  request_data,
    output reg          acknowledge,
    output reg  [31:0]  response_data,

    // CONFIGURATION
    output wire [191:0] lever_arms,
    output reg  [15:0]  forgetting_factor,
    output reg  [31:0]  initial_covariance,
    output reg  [31:0]  covariance_limit,

    // STATUS
    input  wire [15:0]  dropped_count,
    input  wire [15:0]  overrun_count,
    input  wire [15:0]  command_error_count,
    input  wire [15:0]  window_count
);

    // ID: block code, revision, design release and stepping. The design
    // release of the full mask set is in BCD (0x15 for release 1.5). The
    // stepping comes from four tie cells, 0 as laid out, and only a change in
    // the metal layers moves it.
    localparam [15:0] BLOCK_CODE               = 16'h4142;
    localparam [7:0]  DESIGN_RELEASE           = 8'h15;
`ifdef BASE_STEPPING_1
    // Stepping 1 of the base revision (base_s1), on the base revision's layers.
    localparam [3:0]  STEPPING                 = 4'h1;
`else
    localparam [3:0]  STEPPING                 = 4'h0;
`endif
    localparam [15:0] FORGETTING_FACTOR_RESET  = 16'hFD71;       // 0.99
    localparam [31:0] INITIAL_COVARIANCE_RESET = 32'h4780_0000;  // 65536.0
    localparam [31:0] COVARIANCE_LIMIT_RESET   = 32'h3F80_0000;  // 1.0

    localparam WORD_ID                 = 5'd0;
    localparam WORD_SAMPLE_DROPS       = 5'd1;
    localparam WORD_RESULT_OVERRUNS    = 5'd2;
    localparam WORD_COMMAND_ERRORS     = 5'd3;
    localparam WORD_WINDOW_COUNT       = 5'd4;
    localparam WORD_FORGETTING_FACTOR  = 5'd8;
    localparam WORD_INITIAL_COVARIANCE = 5'd9;
    localparam WORD_COVARIANCE_LIMIT   = 5'd10;
    localparam WORD_LEVER_ARM          = 5'd16;

    // STEPPING
    wire [3:0] stepping;

    stepping_tie #(.VALUE(STEPPING[0])) u_stepping_0 (.value(stepping[0]));
    stepping_tie #(.VALUE(STEPPING[1])) u_stepping_1 (.value(stepping[1]));
    stepping_tie #(.VALUE(STEPPING[2])) u_stepping_2 (.value(stepping[2]));
    stepping_tie #(.VALUE(STEPPING[3])) u_stepping_3 (.value(stepping[3]));

    // HANDSHAKE
    wire requested;

    sync_cell u_request_sync (
        .clk      (clk),
        .clear_n  (rst_n),
        .data_in  (request),
        .data_out (requested)
    );

    // The request payload has been stable for at least one core period when
    // the synchronized request is seen, so it is used here directly.
    wire serve = requested && !acknowledge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else if (serve)
            acknowledge <= 1'b1;
        else if (!requested)
            acknowledge <= 1'b0;
    end

    // CONFIGURATION REGISTERS
    wire write = serve && request_write;

`ifdef FINAL_REVISION
    // The address and data are pclk registers, held since before the
    // synchronized request rose, so they are settled at every gate below.
    wire forgetting_factor_load  = write && request_address == WORD_FORGETTING_FACTOR;
    wire initial_covariance_load = write && request_address == WORD_INITIAL_COVARIANCE;
    wire covariance_limit_load   = write && request_address == WORD_COVARIANCE_LIMIT;
    wire forgetting_factor_clk;
    wire initial_covariance_clk;
    wire covariance_limit_clk;

    clock_gate u_forgetting_factor_gate (
        .clk         (clk),
        .enable      (forgetting_factor_load),
        .test_enable (scan_en),
        .gated_clk   (forgetting_factor_clk)
    );

    clock_gate u_initial_covariance_gate (
        .clk         (clk),
        .enable      (initial_covariance_load),
        .test_enable (scan_en),
        .gated_clk   (initial_covariance_clk)
    );

    clock_gate u_covariance_limit_gate (
        .clk         (clk),
        .enable      (covariance_limit_load),
        .test_enable (scan_en),
        .gated_clk   (covariance_limit_clk)
    );

    always @(posedge forgetting_factor_clk or negedge rst_n) begin
        if (!rst_n)
            forgetting_factor <= FORGETTING_FACTOR_RESET;
        else
            forgetting_factor <= request_data[15:0];
    end

    always @(posedge initial_covariance_clk or negedge rst_n) begin
        if (!rst_n)
            initial_covariance <= INITIAL_COVARIANCE_RESET;
        else
            initial_covariance <= request_data;
    end

    always @(posedge covariance_limit_clk or negedge rst_n) begin
        if (!rst_n)
            covariance_limit <= COVARIANCE_LIMIT_RESET;
        else
            covariance_limit <= request_data;
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forgetting_factor  <= FORGETTING_FACTOR_RESET;
            initial_covariance <= INITIAL_COVARIANCE_RESET;
            covariance_limit   <= COVARIANCE_LIMIT_RESET;
        end else if (write) begin
            if (request_address == WORD_FORGETTING_FACTOR)
                forgetting_factor <= request_data[15:0];
            if (request_address == WORD_INITIAL_COVARIANCE)
                initial_covariance <= request_data;
            if (request_address == WORD_COVARIANCE_LIMIT)
                covariance_limit <= request_data;
        end
    end
`endif

    reg [191:0] lever_arm_fields;
    integer     field;

`ifdef FINAL_REVISION
    // LEVER-ARM FIELD GATES
    reg  [11:0] lever_arm_load;
    wire [11:0] lever_arm_clk;

    always @(*) begin
        for (field = 0; field < 12; field = field + 1)
            lever_arm_load[field] = write && request_address == WORD_LEVER_ARM + field[4:0];
    end

    clock_gate u_lever_arm_0_gate (
        .clk         (clk),
        .enable      (lever_arm_load[0]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[0])
    );

    clock_gate u_lever_arm_1_gate (
        .clk         (clk),
        .enable      (lever_arm_load[1]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[1])
    );

    clock_gate u_lever_arm_2_gate (
        .clk         (clk),
        .enable      (lever_arm_load[2]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[2])
    );

    clock_gate u_lever_arm_3_gate (
        .clk         (clk),
        .enable      (lever_arm_load[3]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[3])
    );

    clock_gate u_lever_arm_4_gate (
        .clk         (clk),
        .enable      (lever_arm_load[4]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[4])
    );

    clock_gate u_lever_arm_5_gate (
        .clk         (clk),
        .enable      (lever_arm_load[5]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[5])
    );

    clock_gate u_lever_arm_6_gate (
        .clk         (clk),
        .enable      (lever_arm_load[6]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[6])
    );

    clock_gate u_lever_arm_7_gate (
        .clk         (clk),
        .enable      (lever_arm_load[7]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[7])
    );

    clock_gate u_lever_arm_8_gate (
        .clk         (clk),
        .enable      (lever_arm_load[8]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[8])
    );

    clock_gate u_lever_arm_9_gate (
        .clk         (clk),
        .enable      (lever_arm_load[9]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[9])
    );

    clock_gate u_lever_arm_10_gate (
        .clk         (clk),
        .enable      (lever_arm_load[10]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[10])
    );

    clock_gate u_lever_arm_11_gate (
        .clk         (clk),
        .enable      (lever_arm_load[11]),
        .test_enable (scan_en),
        .gated_clk   (lever_arm_clk[11])
    );

    always @(posedge lever_arm_clk[0] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[15:0] <= 16'd0;
        else
            lever_arm_fields[15:0] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[1] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[31:16] <= 16'd0;
        else
            lever_arm_fields[31:16] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[2] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[47:32] <= 16'd0;
        else
            lever_arm_fields[47:32] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[3] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[63:48] <= 16'd0;
        else
            lever_arm_fields[63:48] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[4] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[79:64] <= 16'd0;
        else
            lever_arm_fields[79:64] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[5] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[95:80] <= 16'd0;
        else
            lever_arm_fields[95:80] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[6] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[111:96] <= 16'd0;
        else
            lever_arm_fields[111:96] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[7] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[127:112] <= 16'd0;
        else
            lever_arm_fields[127:112] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[8] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[143:128] <= 16'd0;
        else
            lever_arm_fields[143:128] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[9] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[159:144] <= 16'd0;
        else
            lever_arm_fields[159:144] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[10] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[175:160] <= 16'd0;
        else
            lever_arm_fields[175:160] <= request_data[15:0];
    end

    always @(posedge lever_arm_clk[11] or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields[191:176] <= 16'd0;
        else
            lever_arm_fields[191:176] <= request_data[15:0];
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lever_arm_fields <= 192'd0;
        else if (write)
            for (field = 0; field < 12; field = field + 1)
                if (request_address == WORD_LEVER_ARM + field[4:0])
                    lever_arm_fields[16 * field +: 16] <= request_data[15:0];
    end
`endif

    assign lever_arms = lever_arm_fields;

    // READ DATA
    reg [31:0] read_value;
    integer    lever;

    always @(*) begin
        case (request_address)
            WORD_ID:                 read_value = {BLOCK_CODE, REVISION[3:0], DESIGN_RELEASE, stepping};
            WORD_SAMPLE_DROPS:       read_value = {16'd0, dropped_count};
            WORD_RESULT_OVERRUNS:    read_value = {16'd0, overrun_count};
            WORD_COMMAND_ERRORS:     read_value = {16'd0, command_error_count};
            WORD_WINDOW_COUNT:       read_value = {16'd0, window_count};
            WORD_FORGETTING_FACTOR:  read_value = {16'd0, forgetting_factor};
            WORD_INITIAL_COVARIANCE: read_value = initial_covariance;
            WORD_COVARIANCE_LIMIT:   read_value = covariance_limit;
            default: begin
                read_value = 32'd0;
                for (lever = 0; lever < 12; lever = lever + 1)
                    if (request_address == WORD_LEVER_ARM + lever[4:0])
                        read_value = {16'd0, lever_arm_fields[16 * lever +: 16]};
            end
        endcase
    end

    // No reset: the pclk domain may be capturing it when rst_n is asserted.
`ifdef FINAL_REVISION
    wire response_data_load = serve && !request_write;
    wire response_data_clk;

    clock_gate u_response_data_gate (
        .clk         (clk),
        .enable      (response_data_load),
        .test_enable (scan_en),
        .gated_clk   (response_data_clk)
    );

    always @(posedge response_data_clk) begin
        response_data <= read_value;
    end
`else
    always @(posedge clk) begin
        if (serve && !request_write)
            response_data <= read_value;
    end
`endif

endmodule
