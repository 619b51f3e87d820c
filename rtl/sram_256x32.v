// Wrapper of one 256-word by 32-bit SRAM macro with its read data registered.
module sram_256x32 (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    // port 0, read and write
    input  wire        port0_enable,
    input  wire        port0_write,
    input  wire [7:0]  port0_address,
    input  wire [31:0] port0_write_data,
    output reg  [31:0] port0_read_data,  // two cycles after the request
    // port 1, read only
    input  wire        port1_enable,
    input  wire [7:0]  port1_address,
    output reg  [31:0] port1_read_data   // two cycles after the request
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;

`ifdef FINAL_REVISION
    // PORT CLOCK GATES
    // Each port's clock pin sees an edge in a cycle that selects it and in
    // the cycle after. The macro's word line and write enable follow the
    // select it registered for as long as the clock stays low, so the extra
    // edge registers the deselect and leaves the port idle while its clock
    // stops.
    reg  port0_selected_last;
    reg  port1_selected_last;
    wire port0_clk;
    wire port1_clk;

    always @(posedge clk) begin
        port0_selected_last <= port0_enable;
        port1_selected_last <= port1_enable;
    end

    clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (port0_enable | port0_selected_last),
        .test_enable (scan_en),
        .gated_clk   (port0_clk)
    );

    clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (port1_enable | port1_selected_last),
        .test_enable (scan_en),
        .gated_clk   (port1_clk)
    );
`endif

    // MACRO
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`ifdef FINAL_REVISION
        .clk0   (port0_clk),
`else
        .clk0   (clk),
`endif
        .csb0   (~port0_enable),
        .web0   (~port0_write),
        .wmask0 (4'b1111),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (macro_dout0),
`ifdef FINAL_REVISION
        .clk1   (port1_clk),
`else
        .clk1   (clk),
`endif
        .csb1   (~port1_enable),
        .addr1  (port1_address),
        .dout1  (macro_dout1)
    );

    // READ CAPTURE
    // Read data leaves the macro after the falling edge, so it is registered
    // at the next rising edge with no logic in front.
    always @(posedge clk) begin
        port0_read_data <= macro_dout0;
        port1_read_data <= macro_dout1;
    end

endmodule
