// APB configuration port, with its slave in the pclk domain and its registers in the core domain.
module apb_config #(
    parameter [15:0] REVISION = 16'd1
) (
    input  wire         pclk,
    input  wire         presetn,
    input  wire         clk,
`ifdef FINAL_REVISION
    input  wire         scan_en,
`endif
    input  wire         rst_n,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // CONFIGURATION
    output wire [191:0] lever_arms,
    output wire [15:0]  forgetting_factor,
    output wire [31:0]  initial_covariance,
    output wire [31:0]  covariance_limit,

    // STATUS
    input  wire [15:0]  dropped_count,
    input  wire [15:0]  overrun_count,
    input  wire [15:0]  command_error_count,
    input  wire [15:0]  window_count
);

    // CROSSING
    wire        request;
    wire        request_write;
    wire [4:0]  request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] response_data;

    apb_slave u_apb_slave (
        .pclk            (pclk),
        .presetn         (presetn),
        .core_rst_n      (rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data)
    );

    apb_registers #(
        .REVISION (REVISION)
    ) u_apb_registers (
        .clk                 (clk),
`ifdef FINAL_REVISION
        .scan_en             (scan_en),
`endif
        .rst_n               (rst_n),
        .request             (request),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_data        (request_data),
        .acknowledge         (acknowledge),
        .response_data       (response_data),
        .lever_arms          (lever_arms),
        .forgetting_factor   (forgetting_factor),
        .initial_covariance  (initial_covariance),
        .covariance_limit    (covariance_limit),
        .dropped_count       (dropped_count),
        .overrun_count       (overrun_count),
        .command_error_count (command_error_count),
        .window_count        (window_count)
    );

endmodule
