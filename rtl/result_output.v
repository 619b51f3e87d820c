// Result FIFO and the output register of the result stream.
module result_output #(
    parameter DEPTH = 12   // beats: four results of three beats
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // ENGINE SIDE
    input  wire        push,
    input  wire [63:0] beat,
    output reg  [4:0]  space,

    // RESULT STREAM
    output reg         res_valid,
    output reg  [63:0] res_data,
    input  wire        res_ready
);

    localparam POINTER_BITS = $clog2(DEPTH);

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    wire [63:0]             entry [0:DEPTH-1];

    // STORAGE
    // Each entry has its own clock gate and is clocked only when it is
    // written, which removes the load multiplexers and most of the FIFO's
    // clock power.
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : storage
            wire       entry_clk;
            reg [63:0] data;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (push && write_pointer == index),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= beat;
            end

            assign entry[index] = data;
        end
    endgenerate

    // POINTERS AND SPACE
    wire fifo_empty = space == DEPTH;

    // res_ready comes straight from the pin and drives the load enable of
    // the output register and the pop. A registered ready would show one
    // beat twice or lose one.
    wire load = res_ready || !res_valid;
    wire pop  = load && !fifo_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            space         <= DEPTH;
        end else begin
            if (push)
                write_pointer <= (write_pointer == DEPTH - 1) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            if (pop)
                read_pointer <= (read_pointer == DEPTH - 1) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            if (push && !pop)
                space <= space - 5'd1;
            else if (pop && !push)
                space <= space + 5'd1;
        end
    end

    // OUTPUT REGISTER
    reg [63:0] head;
    integer    slot;

    always @(*) begin
        head = entry[0];
        for (slot = 1; slot < DEPTH; slot = slot + 1)
            if (read_pointer == slot[POINTER_BITS-1:0])
                head = entry[slot];
    end

`ifdef FINAL_REVISION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else if (load)
            res_valid <= !fifo_empty;
    end

    // res_ready reaches this enable straight from its pin. The gate's clock
    // pin is ahead of the leaves, so this path has less of the input budget
    // than the load multiplexers had.
    wire res_data_load = pop;
    wire res_data_clk;

    clock_gate u_res_data_gate (
        .clk         (clk),
        .enable      (res_data_load),
        .test_enable (scan_en),
        .gated_clk   (res_data_clk)
    );

    always @(posedge res_data_clk or negedge rst_n) begin
        if (!rst_n)
            res_data <= 64'd0;
        else
            res_data <= head;
    end
`else
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data  <= 64'd0;
        end else if (load) begin
            res_valid <= !fifo_empty;
            if (!fifo_empty)
                res_data <= head;
        end
    end
`endif

endmodule
