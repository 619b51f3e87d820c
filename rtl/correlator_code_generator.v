// C/A code generator with a G1 register and a G2 register delayed for the PRN.
module correlator_code_generator (
    input  wire        clk,
    input  wire        load_prn,        // registers of chip 0 of prn
    input  wire [4:0]  prn,             // PRN minus 1
    input  wire        load_state,      // word 5 registers, stepped back one chip
    input  wire [19:0] state_value,
    input  wire [2:0]  step_select,     // 0 hold, 1 to 4 chips, 5: 16, 6: 64, 7: 256
    output wire [5:0]  code_window,     // chips of the held register and the five after it
    output wire [19:0] next_state       // registers one chip on
);

    reg  [9:0] g1;
    reg  [9:0] g2;

    // STEP MATRICES
    // Row m of each constant is the mask of the old bits whose parity gives
    // new bit m (bits 10m + 9 to 10m), for the register raised to that power.
    localparam [99:0] G1_POWER_16  = 100'h9312624e4dc8991b31662ce5d;
    localparam [99:0] G1_POWER_64  = 100'h3f07e0fe1bc2780700e01c038;
    localparam [99:0] G1_POWER_256 = 100'he41c8390720e6184308610e25;
    localparam [99:0] G2_POWER_16  = 100'hc3e21ad95bc2e23adefdb616c;
    localparam [99:0] G2_POWER_64  = 100'h638c7f164448891fb9f7d7608;
    localparam [99:0] G2_POWER_256 = 100'he86764ef3b8eebbbeedbb2ec3;

    function [9:0] g1_step;
        input [9:0] state;
        begin
            g1_step = {state[8:0], state[2] ^ state[9]};
        end
    endfunction

    function [9:0] g2_step;
        input [9:0] state;
        begin
            g2_step = {state[8:0], state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9]};
        end
    endfunction

    function [9:0] apply_matrix;
        input [9:0]  state;
        input [99:0] rows;
        integer row;
        begin
            for (row = 0; row < 10; row = row + 1) begin
                apply_matrix[row] = ^(state & rows[10 * row +: 10]);
            end
        end
    endfunction

    // G2 AT CHIP 0
    // First ten outputs of each PRN's phase-selected G2, the first in bit 9.
    function [9:0] g2_chip_zero;
        input [4:0] prn_index;
        begin
            case (prn_index)
                5'd0:    g2_chip_zero = 10'h0df;
                5'd1:    g2_chip_zero = 10'h06f;
                5'd2:    g2_chip_zero = 10'h037;
                5'd3:    g2_chip_zero = 10'h01b;
                5'd4:    g2_chip_zero = 10'h1a4;
                5'd5:    g2_chip_zero = 10'h0d2;
                5'd6:    g2_chip_zero = 10'h1a6;
                5'd7:    g2_chip_zero = 10'h0d3;
                5'd8:    g2_chip_zero = 10'h069;
                5'd9:    g2_chip_zero = 10'h0bb;
                5'd10:   g2_chip_zero = 10'h05d;
                5'd11:   g2_chip_zero = 10'h017;
                5'd12:   g2_chip_zero = 10'h00b;
                5'd13:   g2_chip_zero = 10'h005;
                5'd14:   g2_chip_zero = 10'h002;
                5'd15:   g2_chip_zero = 10'h001;
                5'd16:   g2_chip_zero = 10'h191;
                5'd17:   g2_chip_zero = 10'h0c8;
                5'd18:   g2_chip_zero = 10'h064;
                5'd19:   g2_chip_zero = 10'h032;
                5'd20:   g2_chip_zero = 10'h019;
                5'd21:   g2_chip_zero = 10'h00c;
                5'd22:   g2_chip_zero = 10'h1cc;
                5'd23:   g2_chip_zero = 10'h039;
                5'd24:   g2_chip_zero = 10'h01c;
                5'd25:   g2_chip_zero = 10'h00e;
                5'd26:   g2_chip_zero = 10'h007;
                5'd27:   g2_chip_zero = 10'h003;
                5'd28:   g2_chip_zero = 10'h1a8;
                5'd29:   g2_chip_zero = 10'h0d4;
                5'd30:   g2_chip_zero = 10'h06a;
                default: g2_chip_zero = 10'h035;
            endcase
        end
    endfunction

    // STEP BACK ONE CHIP
    wire [9:0] g1_loaded = state_value[19:10];
    wire [9:0] g2_loaded = state_value[9:0];
    wire [9:0] g1_back   = {g1_loaded[0] ^ g1_loaded[3], g1_loaded[9:1]};
    wire [9:0] g2_back   = {g2_loaded[0] ^ g2_loaded[2] ^ g2_loaded[3] ^ g2_loaded[6]
                            ^ g2_loaded[8] ^ g2_loaded[9], g2_loaded[9:1]};

    // STEPS
    wire [9:0] g1_one  = g1_step(g1);
    wire [9:0] g1_two  = g1_step(g1_one);
    wire [9:0] g1_three = g1_step(g1_two);
    wire [9:0] g1_four = g1_step(g1_three);
    wire [9:0] g2_one  = g2_step(g2);
    wire [9:0] g2_two  = g2_step(g2_one);
    wire [9:0] g2_three = g2_step(g2_two);
    wire [9:0] g2_four = g2_step(g2_three);

    reg  [9:0] g1_next;
    reg  [9:0] g2_next;

    always @(*) begin
        case (step_select)
            3'd1: begin
                g1_next = g1_one;
                g2_next = g2_one;
            end
            3'd2: begin
                g1_next = g1_two;
                g2_next = g2_two;
            end
            3'd3: begin
                g1_next = g1_three;
                g2_next = g2_three;
            end
            3'd4: begin
                g1_next = g1_four;
                g2_next = g2_four;
            end
            3'd5: begin
                g1_next = apply_matrix(g1, G1_POWER_16);
                g2_next = apply_matrix(g2, G2_POWER_16);
            end
            3'd6: begin
                g1_next = apply_matrix(g1, G1_POWER_64);
                g2_next = apply_matrix(g2, G2_POWER_64);
            end
            3'd7: begin
                g1_next = apply_matrix(g1, G1_POWER_256);
                g2_next = apply_matrix(g2, G2_POWER_256);
            end
            default: begin
                g1_next = g1;
                g2_next = g2;
            end
        endcase
    end

    always @(posedge clk) begin
        if (load_prn) begin
            g1 <= 10'h3ff;
            g2 <= g2_chip_zero(prn);
        end else if (load_state) begin
            g1 <= g1_back;
            g2 <= g2_back;
        end else begin
            g1 <= g1_next;
            g2 <= g2_next;
        end
    end

    // OUTPUTS
    // Stage 10 gives the held chip, stage 9 the next one, and so on.
    assign code_window = {g1[4] ^ g2[4], g1[5] ^ g2[5], g1[6] ^ g2[6],
                          g1[7] ^ g2[7], g1[8] ^ g2[8], g1[9] ^ g2[9]};
    assign next_state  = {g1_one, g2_one};

endmodule
