`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAIN_COUNT = 8;
    localparam real PERIOD_NS   = 40.0;   // 25 MHz shift clock

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_ready = 1'b0;
    logic [31:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic        cmd_valid = 1'b0;
    logic [63:0] cmd_data = '0;
    logic        cmd_ready;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    // The resets stay high, and in test mode they reach the registers through
    // the bypass, so a pattern passing through a reset synchronizer must not
    // clear anything. pclk stays low because the clock mux gives the APB
    // domain clk.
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

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // CHAIN TABLE
    // Each chain has a line with its length and whether it inverts, as the
    // trace of the netlist found them.
    logic [19:0] table_words [0:2*CHAIN_COUNT-1];
    int          length [CHAIN_COUNT];
    bit          inverted [CHAIN_COUNT];
    int          longest = 0;

    // PATTERN
    // A walking one, entering each chain at a cycle of its own, then 0011
    // until the chain is full, then zeros to flush it.
    function automatic logic pattern(int chain, int cycle);
        if (cycle < 0) return 1'bx;
        if (cycle < longest) return cycle == chain;
        if (cycle < 2 * longest) return ((cycle + chain) >> 1) & 1;
        return 1'b0;
    endfunction

    int errors = 0;
    int checked [CHAIN_COUNT];
    int ones [CHAIN_COUNT];
    int unknown_before [CHAIN_COUNT];
    int one_seen_at [CHAIN_COUNT];

    initial begin
        string path;
        int cycles;

        if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
        foreach (table_words[index]) table_words[index] = 'x;
        $readmemh(path, table_words);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if ($isunknown(table_words[2 * chain]) || $isunknown(table_words[2 * chain + 1]))
                $fatal(1, "%s has no line for chain %0d", path, chain);
            length[chain] = table_words[2 * chain];
            inverted[chain] = table_words[2 * chain + 1][0];
            longest = length[chain] > longest ? length[chain] : longest;
            checked[chain] = 0;
            ones[chain] = 0;
            unknown_before[chain] = 0;
            one_seen_at[chain] = -1;
        end
        cycles = 3 * longest + 4;
        $display("shifting %0d cycles, chain lengths %p", cycles, length);

        // SHIFT
        // Before the rising edge of cycle t, scan_out shows what entered
        // scan_in at cycle t - length.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                logic expected;
                expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
                if (cycle < length[chain]) begin
                    if ($isunknown(scan_out[chain])) unknown_before[chain]++;
                end else begin
                    checked[chain]++;
                    if (scan_out[chain] === (1'b1 ^ inverted[chain]) && cycle < length[chain] + longest) begin
                        if (one_seen_at[chain] < 0) one_seen_at[chain] = cycle;
                    end
                    if (scan_out[chain] === (1'b1 ^ inverted[chain])) ones[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors++;
                        if (errors <= 20)
                            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                scan_in[chain] = pattern(chain, cycle);
        end

        // VERDICT
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: length %0d, walking one out at cycle %0d (expected %0d), %0d bits checked, %0d ones, %0d unknown before the first",
                     chain, length[chain], one_seen_at[chain], length[chain] + chain, checked[chain], ones[chain],
                     unknown_before[chain]);
            if (one_seen_at[chain] != length[chain] + chain) begin
                errors++;
                $display("ERROR chain %0d: the walking one left after %0d cycles, not %0d",
                         chain, one_seen_at[chain] - chain, length[chain]);
            end
        end
        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d errors", errors);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
