`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD_NS = 12.218;
    localparam real APB_PERIOD_NS  = 20.0;
    localparam int  RESET_CYCLES   = 40;
    localparam int  TRAFFIC_CYCLES = 9000;   // two sample windows and a part

`ifdef FINAL_REVISION
    localparam string ID_FILE = "tests/cases/id/id_final.hex";
`elsif BASE_STEPPING_1
    localparam string ID_FILE = "tests/cases/id/id_base_s1.hex";
`else
    localparam string ID_FILE = "tests/cases/id/id.hex";
`endif

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n;
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_ready;
    logic [31:0] smp_data;
    logic        smp_valid;
    logic        cmd_valid;
    logic [63:0] cmd_data;
    logic        cmd_ready;
    logic        pclk = 1'b0;
    logic        presetn;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    atwater_bf dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .res_ready   (res_ready),
        .smp_data    (smp_data),
        .smp_valid   (smp_valid),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_ready   (cmd_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #7.3;
        forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // CONTROL OUTPUTS
    // Checking starts a few cycles after both resets are asserted, so the
    // outputs must be known during the resets as well as after them.
    bit checking = 1'b0;
    int errors = 0;
    int core_samples = 0;
    int apb_samples = 0;

    always @(negedge clk) begin
        if (checking) begin
            core_samples++;
            if ($isunknown(res_valid) || $isunknown(cmd_ready)) begin
                errors++;
                if (errors <= 20)
                    $display("ERROR at %0.1f ns: res_valid %b, cmd_ready %b", $realtime, res_valid, cmd_ready);
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            apb_samples++;
            if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
                errors++;
                if (errors <= 20)
                    $display("ERROR at %0.1f ns: apb_pready %b, apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
            end
        end
    end

    // ID WORD
    // +id_file=PATH reads another file. A file that is missing or holds
    // other than one known word leaves the word unknown, which is an error.
    string       id_file;
    logic [31:0] id_word;

    task automatic load_id_word();
        int          handle;
        int          words;
        string       line;
        logic [31:0] value;
        if (!$value$plusargs("id_file=%s", id_file)) id_file = ID_FILE;
        id_word = 'x;
        words = 0;
        handle = $fopen(id_file, "r");
        if (handle != 0) begin
            while ($fgets(line, handle) > 0) begin
                if ($sscanf(line, "%h", value) == 1) begin
                    words++;
                    id_word = value;
                end
            end
            $fclose(handle);
        end
        if (handle == 0 || words != 1 || $isunknown(id_word)) begin
            errors++;
            id_word = 'x;
            $display("ERROR: ID file %s holds no single known word", id_file);
        end
    endtask

    // SAMPLES AND RESULT READY
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    bit traffic = 1'b0;
    int strobe_phase = 0;

    always @(negedge clk) begin
        smp_valid <= 1'b0;
        if (traffic) begin
            strobe_phase <= (strobe_phase + 1) % 8;
            if (strobe_phase == 0) begin
                smp_valid <= 1'b1;
                smp_data  <= next_random();
            end
            res_ready <= next_random() % 4 != 0;
        end
    end

    // COMMANDS
    function automatic logic [63:0] command(int opcode, int channel, logic [47:0] payload);
        return {opcode[3:0], channel[4:0], 7'd0, payload};
    endfunction

    int commands_taken = 0;

    // Called just after a falling edge. A beat is taken at the next rising
    // edge if cmd_ready is high now.
    task automatic send(logic [63:0] beat);
        bit taken;
        cmd_valid = 1'b1;
        cmd_data  = beat;
        for (int wait_cycles = 0; wait_cycles < 1000; wait_cycles++) begin
            taken = cmd_ready === 1'b1;
            @(negedge clk);
            if (taken) begin
                commands_taken++;
                break;
            end
        end
        if (!taken) begin
            errors++;
            $display("ERROR at %0.1f ns: command %h not taken", $realtime, beat);
        end
        cmd_valid = 1'b0;
    endtask

    // APB
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
        logic error;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 64 && apb_pready !== 1'b1; wait_cycles++)
            @(negedge pclk);
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        $display("APB %s 0x%03h: prdata %h, pslverr %b", write ? "write" : "read ", address, read_data, error);
    endtask

    // SEQUENCE
    initial begin
        rst_n       = 1'b1;
        presetn     = 1'b1;
        res_ready   = 1'b0;
        smp_valid   = 1'b0;
        smp_data    = '0;
        cmd_valid   = 1'b0;
        cmd_data    = '0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        load_id_word();

        // Both resets fall together, as after power-up, from an unknown state.
        repeat (8) @(negedge clk);
        rst_n   = 1'b0;
        presetn = 1'b0;
        repeat (4) @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
        repeat (4) @(negedge clk);

        // res_ready stays low at first, so a result register left unknown
        // by its reset cannot be cleared by the first load.
        repeat (32) @(negedge clk);
        traffic = 1'b1;

        fork
            begin
                send(command(6, 0, {16'h4000, 16'h0000, 16'h0000}));
                send(command(6, 1, {16'h0000, 16'h4000, 16'h0000}));
                send(command(6, 2, {16'h0000, 16'h0000, 16'h4000}));
                send(command(7, 0, 48'd0));
                for (int channel = 0; channel < 4; channel++) begin
                    send(command(5, channel, {16'h2d41, 16'h0000, 16'h2d41}));
                    send(command(3, channel, 48'h0000_0002_0000 + channel));
                    send(command(4, channel, 48'h0000_1999_999a));
                    send(command(8, channel, 48'd0));
                    send(command(1, channel, {17'd0, 5'(channel), 10'(100 * channel), 16'h8000}));
                end
                send(command(0, 0, 48'd0));
                send(command(15, 3, 48'd0));
                send(command(2, 30, 48'd0));
                repeat (3000) @(negedge clk);
                send(command(2, 1, 48'd0));
            end
            begin
                logic [31:0] read_data;
                apb_access(1'b0, 12'h000, 32'd0, read_data);
                if (read_data !== id_word) begin
                    errors++;
                    $display("ERROR: ID read %h, expected %h from %s", read_data, id_word, id_file);
                end
                apb_access(1'b1, 12'h020, 32'h0000_fc00, read_data);
                apb_access(1'b0, 12'h020, 32'd0, read_data);
                apb_access(1'b1, 12'h040, 32'h0000_0123, read_data);
                apb_access(1'b1, 12'h000, 32'h1, read_data);
                apb_access(1'b0, 12'h0fc, 32'd0, read_data);
                repeat (200) @(negedge pclk);
                apb_access(1'b0, 12'h00c, 32'd0, read_data);
                apb_access(1'b0, 12'h010, 32'd0, read_data);
            end
        join

        repeat (TRAFFIC_CYCLES) @(negedge clk);
        $display("%0d commands taken", commands_taken);

        if (core_samples == 0 || apb_samples == 0) begin
            errors++;
            $display("ERROR: no cycle was checked");
        end
        $display("%0d clk and %0d pclk cycles checked", core_samples, apb_samples);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d errors", errors);
            $error("%0d errors in the four-state check", errors);
        end
        $finish;
    end

endmodule
