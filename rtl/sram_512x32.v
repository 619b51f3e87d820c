// Wrapper of one 512-word by 32-bit SRAM macro, port 0 only, with its read data registered.
module sram_512x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data         // two cycles after the request
);

    wire [31:0] macro_dout0;

    // MACRO
    // Port 1 is unused: its select is tied inactive and its clock low.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'b1111),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_dout0),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // READ CAPTURE
    always @(posedge clk) begin
        read_data <= macro_dout0;
    end

endmodule
