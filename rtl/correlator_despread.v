// Code multiply and lane sums of the twelve complex taps.
module correlator_despread (
    input  wire         clk,
    input  wire         scan_en,
`ifdef FINAL_REVISION
    input  wire         sums_load,      // the accumulators take the sums in the next cycle
`endif
    input  wire [191:0] wiped,          // 6 bits each, real then imaginary, index 4l + e
    input  wire [3:0]   negate_lanes,   // carrier sign of each lane
    input  wire [3:0]   early_chips,
    input  wire [3:0]   prompt_chips,
    input  wire [3:0]   late_chips,
    input  wire [2:0]   wrap_point,     // first lane of the new epoch, 4 without a wrap
    input  wire         hold,           // keep this group for the replay
    input  wire         replay,         // sum the held group's lanes from its wrap point
    input  wire         replay_valid,   // a group is held in this window
    output reg  [191:0] sums            // 8 bits each, sum 8t + 2e + c
);

    // HELD GROUP
    // The lanes of the wrapping group that belong to the new epoch are summed
    // once more after the last group, which saves a second set of lane sums.
    wire         hold_clk;
    reg  [191:0] held_wiped;
    reg  [3:0]   held_negate;
    reg  [11:0]  held_chips;
    reg  [2:0]   held_point;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held_wiped  <= wiped;
        held_negate <= negate_lanes;
        held_chips  <= {late_chips, prompt_chips, early_chips};
        held_point  <= wrap_point;
    end

    // LANE SELECTION
    wire [191:0] values = replay ? held_wiped : wiped;
    wire [3:0]   signs  = replay ? held_negate : negate_lanes;
    wire [11:0]  chips  = replay ? held_chips : {late_chips, prompt_chips, early_chips};
    reg  [3:0]   lanes;

    integer select_lane;
    always @(*) begin
        for (select_lane = 0; select_lane < 4; select_lane = select_lane + 1) begin
            if (replay) begin
                lanes[select_lane] = replay_valid && (select_lane >= held_point);
            end else begin
                lanes[select_lane] = select_lane < wrap_point;
            end
        end
    end

    // LANE SUMS
    reg  [3:0]        negate;
    reg  signed [7:0] lane_value;
    reg  signed [7:0] term [0:3];
    reg  [191:0]      sums_next;

    integer tap;
    integer element;
    integer component;
    integer lane;
    always @(*) begin
        sums_next = 192'd0;
        for (tap = 0; tap < 3; tap = tap + 1) begin
            negate = chips[4 * tap +: 4] ^ signs;
            for (element = 0; element < 4; element = element + 1) begin
                for (component = 0; component < 2; component = component + 1) begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        lane_value = $signed({{2{values[12 * (4 * lane + element) + 6 * component + 5]}},
                                              values[12 * (4 * lane + element) + 6 * component +: 6]});
                        if (!lanes[lane]) begin
                            term[lane] = 8'sd0;
                        end else if (negate[lane]) begin
                            term[lane] = -lane_value;
                        end else begin
                            term[lane] = lane_value;
                        end
                    end
                    sums_next[8 * (8 * tap + 2 * element + component) +: 8] = (term[0] + term[1]) + (term[2] + term[3]);
                end
            end
        end
    end

`ifdef FINAL_REVISION
    wire sums_clk;

    clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (sums_load),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    always @(posedge sums_clk) begin
`else
    always @(posedge clk) begin
`endif
        sums <= sums_next;
    end

endmodule
