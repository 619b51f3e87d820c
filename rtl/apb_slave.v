// APB slave in the pclk domain, the request side of the configuration handshake.
module apb_slave (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        core_rst_n,        // core domain, asynchronous here

    // APB
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    // HANDSHAKE
    output reg         request,
    output reg         request_write,
    output reg  [4:0]  request_address,   // word address, bits 6 to 2
    output reg  [31:0] request_data,
    input  wire        acknowledge,       // core domain
    input  wire [31:0] response_data      // core domain, held while acknowledge is high
);

    // SYNCHRONIZERS
    // The core state is never cleared here, so that after presetn it gives
    // the true state of the core at once.
    wire core_running;
    wire acknowledged;

    sync_cell u_core_state_sync (
        .clk      (pclk),
        .clear_n  (1'b1),
        .data_in  (core_rst_n),
        .data_out (core_running)
    );

    sync_cell u_acknowledge_sync (
        .clk      (pclk),
        .clear_n  (presetn),
        .data_in  (acknowledge),
        .data_out (acknowledged)
    );

    // ADDRESS DECODE
    wire [9:0] word = apb_paddr[11:2];

    wire read_only  = word <= 10'd4;
    wire read_write = (word >= 10'd8 && word <= 10'd10) ||
                      (word >= 10'd16 && word <= 10'd27);
    wire refused    = apb_pwrite ? !read_write : !(read_only || read_write);

    // TRANSFER
    // A transfer is served from its setup phase on. It is refused at once
    // while the core is seen in reset, and otherwise waits until the
    // handshake is idle before the payload is loaded and the request raised.
    // A request ends when it is acknowledged or when the core is seen in
    // reset, even if the transfer has gone, so that the handshake never
    // stays busy.
    wire serving        = apb_psel && !apb_pready;
    wire handshake_idle = !request && !acknowledged;
    wire refuse         = serving && !request && (!core_running || refused);
    wire launch         = serving && handshake_idle && core_running && !refused && presetn;
    wire finish         = request && (acknowledged || !core_running);

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            request     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            if (launch)
                request <= 1'b1;
            else if (finish)
                request <= 1'b0;
            apb_pready  <= refuse || (serving && finish);
            apb_pslverr <= refuse || (serving && finish && !acknowledged);
        end
    end

    // PAYLOAD
    // No reset: the core may still be capturing these when presetn is
    // asserted. They load only with the handshake idle and out of reset,
    // which is why the synchronized presetn also qualifies the launch.
    always @(posedge pclk) begin
        if (launch) begin
            request_write   <= apb_pwrite;
            request_address <= apb_paddr[6:2];
            request_data    <= apb_pwdata;
        end
    end

    // READ DATA
    always @(posedge pclk or negedge presetn) begin
        if (!presetn)
            apb_prdata <= 32'd0;
        else if (serving && request && acknowledged && !request_write)
            apb_prdata <= response_data;
    end

endmodule
