// Sample port register, bit-plane regroup, packers and window counters.
module sample_input (
    input  wire         clk,
`ifdef FINAL_REVISION
    input  wire         scan_en,
`endif
    input  wire         rst_n,
    input  wire [31:0]  smp_data,
    input  wire         smp_valid,
    output reg          buffer_write,
    output reg  [7:0]   buffer_address,
    output wire [127:0] buffer_data,
    output reg          window_done,
    output reg          window_bank,
    output reg  [15:0]  window_count,
    output reg  [15:0]  dropped_count
);

    // PORT REGISTER
    reg  [31:0] data_q;
    reg         valid_q;

`ifdef FINAL_REVISION
    // The data register loads only with a strobe at the port, which is all
    // that the packers take.
    wire data_q_load = smp_valid;
    wire data_q_clk;

    clock_gate u_data_q_gate (
        .clk         (clk),
        .enable      (data_q_load),
        .test_enable (scan_en),
        .gated_clk   (data_q_clk)
    );

    always @(posedge data_q_clk) begin
        data_q <= smp_data;
    end
`else
    always @(posedge clk) begin
        data_q <= smp_data;
    end
`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= smp_valid;
        end
    end

    // DROP RULE
    // A strobe is accepted only when holdoff has run down, which takes eight
    // cycles from the last accepted strobe.
    reg  [2:0] holdoff;
    wire       accept = valid_q && (holdoff == 3'd0);
    wire       drop   = valid_q && (holdoff != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= 3'd0;
        end else if (accept) begin
            holdoff <= 3'd7;
        end else if (holdoff != 3'd0) begin
            holdoff <= holdoff - 3'd1;
        end
    end

`ifdef FINAL_REVISION
    wire dropped_count_load = drop && (dropped_count != 16'hFFFF);
    wire dropped_count_clk;

    clock_gate u_dropped_count_gate (
        .clk         (clk),
        .enable      (dropped_count_load),
        .test_enable (scan_en),
        .gated_clk   (dropped_count_clk)
    );

    always @(posedge dropped_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 16'd0;
        end else begin
            dropped_count <= dropped_count + 16'd1;
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 16'd0;
        end else if (drop && (dropped_count != 16'hFFFF)) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end
`endif

    // REGROUP
    // Plane p of element e is on bit 31 - (4p + e); planes 0 to 3 are I bits
    // 3 to 0 and planes 4 to 7 are Q bits 3 to 0.
    wire [31:0] element_bytes;

    genvar element;
    genvar plane;
    generate
        for (element = 0; element < 4; element = element + 1) begin : regroup
            for (plane = 0; plane < 8; plane = plane + 1) begin : bit_plane
                assign element_bytes[8 * element + 7 - plane] = data_q[31 - (4 * plane + element)];
            end
        end
    endgenerate

    // PACKERS
    // Element e's word is bits 32e + 31 to 32e, sample i mod 4 in byte i mod 4.
    reg [8:0]   sample_index;
    reg [15:0]  window_number;
    reg [127:0] packers;

`ifdef FINAL_REVISION
    // One clock for each byte lane, across the four elements.
    wire packers_lane0_load = accept && (sample_index[1:0] == 2'd0);
    wire packers_lane1_load = accept && (sample_index[1:0] == 2'd1);
    wire packers_lane2_load = accept && (sample_index[1:0] == 2'd2);
    wire packers_lane3_load = accept && (sample_index[1:0] == 2'd3);
    wire packers_lane0_clk;
    wire packers_lane1_clk;
    wire packers_lane2_clk;
    wire packers_lane3_clk;

    clock_gate u_packers_lane0_gate (
        .clk         (clk),
        .enable      (packers_lane0_load),
        .test_enable (scan_en),
        .gated_clk   (packers_lane0_clk)
    );

    clock_gate u_packers_lane1_gate (
        .clk         (clk),
        .enable      (packers_lane1_load),
        .test_enable (scan_en),
        .gated_clk   (packers_lane1_clk)
    );

    clock_gate u_packers_lane2_gate (
        .clk         (clk),
        .enable      (packers_lane2_load),
        .test_enable (scan_en),
        .gated_clk   (packers_lane2_clk)
    );

    clock_gate u_packers_lane3_gate (
        .clk         (clk),
        .enable      (packers_lane3_load),
        .test_enable (scan_en),
        .gated_clk   (packers_lane3_clk)
    );

    always @(posedge packers_lane0_clk) begin
        packers[7:0]     <= element_bytes[7:0];
        packers[39:32]   <= element_bytes[15:8];
        packers[71:64]   <= element_bytes[23:16];
        packers[103:96]  <= element_bytes[31:24];
    end

    always @(posedge packers_lane1_clk) begin
        packers[15:8]    <= element_bytes[7:0];
        packers[47:40]   <= element_bytes[15:8];
        packers[79:72]   <= element_bytes[23:16];
        packers[111:104] <= element_bytes[31:24];
    end

    always @(posedge packers_lane2_clk) begin
        packers[23:16]   <= element_bytes[7:0];
        packers[55:48]   <= element_bytes[15:8];
        packers[87:80]   <= element_bytes[23:16];
        packers[119:112] <= element_bytes[31:24];
    end

    always @(posedge packers_lane3_clk) begin
        packers[31:24]   <= element_bytes[7:0];
        packers[63:56]   <= element_bytes[15:8];
        packers[95:88]   <= element_bytes[23:16];
        packers[127:120] <= element_bytes[31:24];
    end
`else
    integer packer_element;
    integer lane;
    always @(posedge clk) begin
        for (packer_element = 0; packer_element < 4; packer_element = packer_element + 1) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (accept && (sample_index[1:0] == lane[1:0])) begin
                    packers[32 * packer_element + 8 * lane +: 8] <= element_bytes[8 * packer_element +: 8];
                end
            end
        end
    end
`endif

    assign buffer_data = packers;

    // COUNTERS AND WRITE
`ifdef FINAL_REVISION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 1'b0;
            window_done  <= 1'b0;
        end else begin
            buffer_write <= accept && (sample_index[1:0] == 2'd3);
            window_done  <= accept && (sample_index == 9'd511);
        end
    end

    wire sample_load = accept;
    wire window_load = accept && (sample_index == 9'd511);
    wire sample_clk;
    wire window_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_load),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index   <= 9'd0;
            buffer_address <= 8'd0;
        end else begin
            sample_index   <= sample_index + 9'd1;
            buffer_address <= {window_number[0], sample_index[8:2]};
        end
    end

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_number <= 16'd0;
            window_bank   <= 1'b0;
            window_count  <= 16'd0;
        end else begin
            window_number <= window_number + 16'd1;
            window_bank   <= window_number[0];
            window_count  <= window_number;
        end
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index   <= 9'd0;
            window_number  <= 16'd0;
            buffer_write   <= 1'b0;
            buffer_address <= 8'd0;
            window_done    <= 1'b0;
            window_bank    <= 1'b0;
            window_count   <= 16'd0;
        end else begin
            buffer_write <= accept && (sample_index[1:0] == 2'd3);
            window_done  <= accept && (sample_index == 9'd511);
            if (accept) begin
                sample_index   <= sample_index + 9'd1;
                buffer_address <= {window_number[0], sample_index[8:2]};
                if (sample_index == 9'd511) begin
                    window_number <= window_number + 16'd1;
                    window_bank   <= window_number[0];
                    window_count  <= window_number;
                end
            end
        end
    end
`endif

endmodule
