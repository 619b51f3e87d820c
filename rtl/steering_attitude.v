// Shadow and active copies of the attitude matrix, with the held commit.
module steering_attitude (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         attitude_write,
    input  wire [1:0]   attitude_row,
    input  wire [47:0]  attitude_data,     // columns 0, 1, 2 from the top
    input  wire         attitude_commit,
    input  wire         hold,              // a computation is using the active copy
    output reg  [143:0] matrix             // entry 3r + c at bits 16(3r + c) + 15 to 16(3r + c)
);

    localparam [15:0] ONE = 16'h4000;

    // SHADOW ROWS
    // Each row has its own clock gate, so the rows need no load multiplexer.
    wire [143:0] shadow;                // row r at bits 48r + 47 to 48r
    wire [2:0]   shadow_clk;

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_shadow
            clock_gate u_gate (
                .clk         (clk),
                .enable      (attitude_write && attitude_row == r),
                .test_enable (scan_en),
                .gated_clk   (shadow_clk[r])
            );

            reg [47:0] row;

            always @(posedge shadow_clk[r] or negedge rst_n) begin
                if (!rst_n) begin
                    row <= {(r == 0) ? ONE : 16'd0, (r == 1) ? ONE : 16'd0, (r == 2) ? ONE : 16'd0};
                end else begin
                    row <= attitude_data;
                end
            end

            assign shadow[48 * r + 47 : 48 * r] = row;
        end
    endgenerate

    // COMMIT
    reg  commit_pending;
    wire copy = (attitude_commit || commit_pending) && !hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (hold) begin
            commit_pending <= commit_pending || attitude_commit;
        end else begin
            commit_pending <= 1'b0;
        end
    end

    // ACTIVE COPY
    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            matrix <= {ONE, 48'd0, ONE, 48'd0, ONE};
        end else begin
            matrix <= {shadow[111:96], shadow[127:112], shadow[143:128],
                       shadow[63:48], shadow[79:64], shadow[95:80],
                       shadow[15:0], shadow[31:16], shadow[47:32]};
        end
    end

endmodule
