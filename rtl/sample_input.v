// Sample port register, bit-plane regroup, packers and window counters.
module sample_input (
    input  wire         clk,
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

    always @(posedge clk) begin
        data_q <= smp_data;
    end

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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 16'd0;
        end else if (drop && (dropped_count != 16'hFFFF)) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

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

    assign buffer_data = packers;

    // COUNTERS AND WRITE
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

endmodule
