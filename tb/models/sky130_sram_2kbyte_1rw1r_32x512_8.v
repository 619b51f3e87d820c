// Cycle model of the sky130_sram_2kbyte_1rw1r_32x512_8 SRAM macro for simulation.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] memory [0:511];

    reg        read0_pending;
    reg [8:0]  read0_address;
    reg        read1_pending;
    reg [8:0]  read1_address;

    // PORT 0
    // Inputs are registered at the rising edge; read data follows the falling
    // edge, as in the macro.
    always @(posedge clk0) begin
        read0_pending <= !csb0 && web0;
        read0_address <= addr0;
        if (!csb0 && !web0) begin
            if (wmask0[0]) memory[addr0][7:0]   <= din0[7:0];
            if (wmask0[1]) memory[addr0][15:8]  <= din0[15:8];
            if (wmask0[2]) memory[addr0][23:16] <= din0[23:16];
            if (wmask0[3]) memory[addr0][31:24] <= din0[31:24];
        end
    end

    always @(negedge clk0) begin
        if (read0_pending) begin
            dout0 <= memory[read0_address];
        end
    end

    // PORT 1
    always @(posedge clk1) begin
        read1_pending <= !csb1;
        read1_address <= addr1;
    end

    always @(negedge clk1) begin
        if (read1_pending) begin
            dout1 <= memory[read1_address];
        end
    end

endmodule
