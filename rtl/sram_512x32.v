// Wrapper of one 512-word by 32-bit SRAM macro, port 0 only, with its read data registered.
module sram_512x32 (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data         // two cycles after the request
);

    wire [31:0] macro_dout0;

`ifdef FINAL_REVISION
    // PORT CLOCK GATE
    // The clock pin sees an edge in a cycle that selects the port and in the
    // cycle after. The macro's word line and write enable follow the select
    // it registered for as long as the clock stays low, so the extra edge
    // registers the deselect and leaves the macro idle while its clock stops.
    reg  selected_last;
    wire port0_clk;

    always @(posedge clk) begin
        selected_last <= enable;
    end

    clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (enable | selected_last),
        .test_enable (scan_en),
        .gated_clk   (port0_clk)
    );
`endif

    // MACRO
    // Port 1 is unused: its select is tied inactive and its clock low.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
`ifdef FINAL_REVISION
        .clk0   (port0_clk),
`else
        .clk0   (clk),
`endif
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
`ifdef FINAL_REVISION
    // The read-data register loads only in the cycle after a read.
    reg  read_pending;
    wire capture_clk;

    always @(posedge clk) begin
        read_pending <= enable & ~write;
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_dout0;
    end
`else
    always @(posedge clk) begin
        read_data <= macro_dout0;
    end
`endif

endmodule
