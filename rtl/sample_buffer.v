// One element's sample buffer, written by the packer and read by the correlator.
module sample_buffer (
    input  wire        clk,
`ifdef FINAL_REVISION
    input  wire        scan_en,
`endif
    input  wire        write,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    sram_256x32 u_memory (
        .clk              (clk),
`ifdef FINAL_REVISION
        .scan_en          (scan_en),
`endif
        .port0_enable     (write),
        .port0_write      (1'b1),
        .port0_address    (write_address),
        .port0_write_data (write_data),
        .port0_read_data  (),
        .port1_enable     (read),
        .port1_address    (read_address),
        .port1_read_data  (read_data)
    );

endmodule
