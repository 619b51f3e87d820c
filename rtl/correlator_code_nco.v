// Code NCO of the correlator: lane chips, early and late, and the epoch wrap.
module correlator_code_nco (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        load_fraction,
    input  wire [31:0] fraction_value,
    input  wire        load_chip,
    input  wire [9:0]  chip_value,
    input  wire        new_chip_value,  // taken with load_chip
    input  wire        load_rate,
    input  wire [31:0] rate_value,
    input  wire        make_triple,
    input  wire        step,
    input  wire [5:0]  code_window,     // chips n0 - 1 to n0 + 4 from the generator
    input  wire        check_wrap,      // stage 2 holds a group of the window
    output wire [2:0]  advance,         // chips from this group to the next
    output reg  [31:0] fraction,
    output reg  [9:0]  chip,
    output reg         new_chip,
    output reg  [3:0]  early_chips,     // stage 2, lane l in bit l
    output reg  [3:0]  prompt_chips,
    output reg  [3:0]  late_chips,
    output reg  [2:0]  wrap_point,      // lanes before the wrap, 4 without one
    output reg         wrap,
    output reg  [1:0]  wrap_lane,       // held from the wrap
    output reg  [15:0] wrap_fraction    // held from the wrap
);

    reg  [31:0] rate;
    reg  [33:0] rate_triple;

    // RATE MULTIPLES
`ifdef FINAL_REVISION
    wire rate_load        = load_rate;
    wire rate_triple_load = make_triple;
    wire rate_clk;
    wire rate_triple_clk;

    clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_load),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    clock_gate u_rate_triple_gate (
        .clk         (clk),
        .enable      (rate_triple_load),
        .test_enable (scan_en),
        .gated_clk   (rate_triple_clk)
    );

    always @(posedge rate_clk) begin
        rate <= rate_value;
    end

    always @(posedge rate_triple_clk) begin
        rate_triple <= {2'b00, rate} + {1'b0, rate, 1'b0};
    end
`else
    always @(posedge clk) begin
        if (load_rate) begin
            rate <= rate_value;
        end
        if (make_triple) begin
            rate_triple <= {2'b00, rate} + {1'b0, rate, 1'b0};
        end
    end
`endif

    // LANE PHASES
    wire [32:0] lane1_total = {1'b0, fraction} + {1'b0, rate};
    wire [33:0] lane2_total = {2'b00, fraction} + {1'b0, rate, 1'b0};
    wire [33:0] lane3_total = {2'b00, fraction} + rate_triple;
    wire [34:0] next_total  = {3'b000, fraction} + {1'b0, rate, 2'b00};

    assign advance = next_total[34:32];

    // NEXT GROUP
    wire [10:0] chip_sum  = {1'b0, chip} + {8'd0, advance};
    wire [10:0] chip_wrap = chip_sum - 11'd1023;
    wire [9:0]  chip_next = (chip_sum >= 11'd1023) ? chip_wrap[9:0] : chip_sum[9:0];

    always @(posedge clk) begin
        if (load_fraction) begin
            fraction <= fraction_value;
        end else if (step) begin
            fraction <= next_total[31:0];
        end
        if (load_chip) begin
            chip     <= chip_value;
            new_chip <= new_chip_value;
        end else if (step) begin
            chip     <= chip_next;
            new_chip <= (advance != {1'b0, lane3_total[33:32]});
        end
    end

    // STAGE 1
    reg  [5:0]  window_1;
    reg  [9:0]  chip_1;
    reg         new_chip_1;
    reg  [4:0]  offsets_1;          // lane 1 in bit 0, lanes 2 and 3 two bits each
    reg  [3:0]  halves_1;           // top fraction bit of each lane
    reg  [63:0] fractions_1;        // top 16 fraction bits of each lane

    always @(posedge clk) begin
        window_1    <= code_window;
        chip_1      <= chip;
        new_chip_1  <= new_chip;
        offsets_1   <= {lane3_total[33:32], lane2_total[33:32], lane1_total[32]};
        halves_1    <= {lane3_total[31], lane2_total[31], lane1_total[31], fraction[31]};
        fractions_1 <= {lane3_total[31:16], lane2_total[31:16], lane1_total[31:16], fraction[31:16]};
    end

    // STAGE 2
    // Prompt of lane l is window bit offset + 1, early one above when the
    // fraction is at least one half, late one below otherwise.
    wire [7:0] offsets = {offsets_1[4:1], 1'b0, offsets_1[0], 2'b00};

    reg  [3:0] early_lanes;
    reg  [3:0] prompt_lanes;
    reg  [3:0] late_lanes;
    reg  [3:0] wrap_lanes;
    reg  [2:0] prompt_index;
    reg  [2:0] early_index;
    reg  [2:0] late_index;
    reg  [10:0] lane_chip;

    integer lane;
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            prompt_index       = {1'b0, offsets[2 * lane +: 2]} + 3'd1;
            early_index        = prompt_index + {2'b00, halves_1[lane]};
            late_index         = {1'b0, offsets[2 * lane +: 2]} + {2'b00, halves_1[lane]};
            prompt_lanes[lane] = window_1[prompt_index];
            early_lanes[lane]  = window_1[early_index];
            late_lanes[lane]   = window_1[late_index];
        end

        wrap_lanes[0] = new_chip_1 && (chip_1 == 10'd0);
        for (lane = 1; lane < 4; lane = lane + 1) begin
            lane_chip        = {1'b0, chip_1} + {9'd0, offsets[2 * lane +: 2]};
            wrap_lanes[lane] = (offsets[2 * lane +: 2] != offsets[2 * lane - 2 +: 2])
                               && (lane_chip == 11'd1023);
        end
    end

`ifdef FINAL_REVISION
    always @(posedge clk) begin
        early_chips  <= early_lanes;
        prompt_chips <= prompt_lanes;
        late_chips   <= late_lanes;
        wrap         <= check_wrap && (|wrap_lanes);
        casez (wrap_lanes & {4{check_wrap}})
            4'b???1: wrap_point <= 3'd0;
            4'b??10: wrap_point <= 3'd1;
            4'b?100: wrap_point <= 3'd2;
            4'b1000: wrap_point <= 3'd3;
            default: wrap_point <= 3'd4;
        endcase
    end

    // WRAP HOLD
    wire wrap_fraction_load = check_wrap && (|wrap_lanes);
    wire wrap_fraction_clk;

    clock_gate u_wrap_fraction_gate (
        .clk         (clk),
        .enable      (wrap_fraction_load),
        .test_enable (scan_en),
        .gated_clk   (wrap_fraction_clk)
    );

    always @(posedge wrap_fraction_clk) begin
        casez (wrap_lanes)
            4'b???1: begin
                wrap_lane     <= 2'd0;
                wrap_fraction <= fractions_1[15:0];
            end
            4'b??10: begin
                wrap_lane     <= 2'd1;
                wrap_fraction <= fractions_1[31:16];
            end
            4'b?100: begin
                wrap_lane     <= 2'd2;
                wrap_fraction <= fractions_1[47:32];
            end
            default: begin
                wrap_lane     <= 2'd3;
                wrap_fraction <= fractions_1[63:48];
            end
        endcase
    end
`else
    always @(posedge clk) begin
        early_chips  <= early_lanes;
        prompt_chips <= prompt_lanes;
        late_chips   <= late_lanes;
        wrap         <= check_wrap && (|wrap_lanes);
        casez (wrap_lanes & {4{check_wrap}})
            4'b???1: wrap_point <= 3'd0;
            4'b??10: wrap_point <= 3'd1;
            4'b?100: wrap_point <= 3'd2;
            4'b1000: wrap_point <= 3'd3;
            default: wrap_point <= 3'd4;
        endcase
        casez (wrap_lanes & {4{check_wrap}})
            4'b???1: begin
                wrap_lane     <= 2'd0;
                wrap_fraction <= fractions_1[15:0];
            end
            4'b??10: begin
                wrap_lane     <= 2'd1;
                wrap_fraction <= fractions_1[31:16];
            end
            4'b?100: begin
                wrap_lane     <= 2'd2;
                wrap_fraction <= fractions_1[47:32];
            end
            4'b1000: begin
                wrap_lane     <= 2'd3;
                wrap_fraction <= fractions_1[63:48];
            end
            default: begin
                wrap_lane     <= wrap_lane;
                wrap_fraction <= wrap_fraction;
            end
        endcase
    end
`endif

endmodule
