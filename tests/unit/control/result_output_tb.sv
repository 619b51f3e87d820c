// Unit testbench of the result FIFO and output register under ready patterns.
`timescale 1ns / 1ps

module result_output_tb;

    parameter DEPTH = 12;
    localparam BEATS = DEPTH / 4;   // beats of one result

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #6.109 clk = !clk;

    // DUT
    reg         push = 1'b0;
    reg  [63:0] beat = 64'd0;
    wire [4:0]  space;
    wire        res_valid;
    wire [63:0] res_data;
    reg         res_ready = 1'b0;

    result_output #(
        .DEPTH (DEPTH)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .push      (push),
        .beat      (beat),
        .space     (space),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_ready (res_ready)
    );

    // STIMULUS STATE
    integer errors = 0;
    integer pushed = 0;       // beats pushed since the last reset
    integer received = 0;     // beats taken since the last reset
    integer total_taken = 0;
    integer phase = 0;        // ready pattern
    integer offer_rate = 100; // percent of cycles the engine tries to start a result
    integer beat_index = 0;   // beat within the result being pushed
    integer pattern_count = 0;
    reg     engine_enable = 1'b0;
    reg     shown_valid = 1'b0;
    reg     shown_ready = 1'b0;
    reg [63:0] shown_data = 64'd0;

    function automatic [63:0] beat_value(input integer number);
        beat_value = {number[31:0], ~number[31:0]};
    endfunction

    // ENGINE MODEL
    // Pushes a whole result in consecutive cycles once space holds it, as the
    // engine does.
    always @(posedge clk) begin
        #1;
        if (!rst_n || !engine_enable) begin
            push <= 1'b0;
            beat_index = 0;
        end else if (beat_index != 0) begin
            push <= 1'b1;
            beat <= beat_value(pushed);
            pushed = pushed + 1;
            beat_index = (beat_index + 1) % BEATS;
        end else if (space >= BEATS && $urandom_range(99) < offer_rate) begin
            push <= 1'b1;
            beat <= beat_value(pushed);
            pushed = pushed + 1;
            beat_index = (BEATS == 1) ? 0 : 1;
        end else begin
            push <= 1'b0;
        end
    end

    // READY PATTERNS
    always @(posedge clk) begin
        #2;
        pattern_count = pattern_count + 1;
        case (phase)
            0: res_ready <= 1'b1;
            1: res_ready <= ($urandom_range(1) == 1);
            2: res_ready <= 1'b0;
            3: res_ready <= ($urandom_range(9) == 0);
            4: res_ready <= pattern_count[0];
            5: res_ready <= ($urandom_range(999) < 3) ? !res_ready : res_ready;
            default: res_ready <= 1'b1;
        endcase
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown(res_valid) || $isunknown(space)) begin
                $error("unknown control output");
                errors = errors + 1;
            end
            if (shown_valid && !shown_ready && (!res_valid || res_data !== shown_data)) begin
                $error("beat changed before it was taken");
                errors = errors + 1;
            end
            if (res_valid && res_ready) begin
                if (res_data !== beat_value(received)) begin
                    $error("beat %0d: got %h, expected %h", received, res_data, beat_value(received));
                    errors = errors + 1;
                end
                received = received + 1;
                total_taken = total_taken + 1;
            end
            if (space > DEPTH) begin
                $error("space %0d above the depth", space);
                errors = errors + 1;
            end
            if (push && space == 0) begin
                $error("push into a full FIFO");
                errors = errors + 1;
            end
        end
        shown_valid = res_valid;
        shown_ready = res_ready;
        shown_data  = res_data;
    end

    // During reset the stream is idle.
    always @(negedge clk) begin
        if (!rst_n && res_valid !== 1'b0) begin
            $error("res_valid not low in reset");
            errors = errors + 1;
        end
    end

    task automatic run_phase(input integer pattern, input integer cycles);
        phase = pattern;
        repeat (cycles) @(posedge clk);
    endtask

    task automatic drain;
        integer wait_cycles;
        engine_enable = 1'b0;
        phase = 0;
        wait_cycles = 0;
        while (received != pushed && wait_cycles < 100) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (3) @(posedge clk);
        if (received != pushed || res_valid || space != DEPTH) begin
            $error("drain: pushed %0d, received %0d, space %0d", pushed, received, space);
            errors = errors + 1;
        end
    endtask

    task automatic apply_reset;
        // Released just after an edge, as the reset synchronizer does.
        #3 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.5 rst_n = 1'b1;
        pushed = 0;
        received = 0;
    endtask

    initial begin
        apply_reset();

        // First cycle after release
        @(negedge clk);
        if (res_valid !== 1'b0 || space !== DEPTH) begin
            $error("not empty after reset");
            errors = errors + 1;
        end

        engine_enable = 1'b1;
        run_phase(0, 2000);
        run_phase(1, 5000);
        offer_rate = 30;
        run_phase(0, 2000);
        offer_rate = 100;
        run_phase(2, 5000);
        if (space >= BEATS || !res_valid) begin
            $error("FIFO not full while ready was held low: space %0d", space);
            errors = errors + 1;
        end
        run_phase(0, 100);
        run_phase(3, 5000);
        run_phase(4, 3000);
        run_phase(5, 20000);
        run_phase(2, 3000);
        run_phase(1, 3000);
        drain();

        // Reset in mid-traffic, then the stream starts again from an empty FIFO.
        engine_enable = 1'b1;
        run_phase(1, 997);
        engine_enable = 1'b0;
        apply_reset();
        @(negedge clk);
        if (res_valid !== 1'b0 || space !== DEPTH) begin
            $error("not empty after a reset in traffic");
            errors = errors + 1;
        end
        engine_enable = 1'b1;
        run_phase(1, 3000);
        drain();

        $display("result_output_tb: depth %0d, %0d beats taken, %0d errors", DEPTH, total_taken, errors);
        if (errors != 0)
            $fatal(1, "result_output_tb failed");
        $finish;
    end

endmodule
