// Unit testbench of the APB port, its clock-domain crossing and the resets of each domain.
`timescale 1ns / 1ps

module apb_config_tb;

    // REVISION = 2 builds the final revision's ID.
    parameter [15:0] REVISION = 16'd1;

    localparam real CORE_PERIOD = 12.218;
    localparam real APB_PERIOD  = 20.0;
    localparam real RST_N_MIN   = 7 * CORE_PERIOD;   // minimum lengths from the specification
    localparam real PRESETN_MIN = 2 * APB_PERIOD;
    localparam [31:0] INITIAL_COVARIANCE_RESET = 32'h4780_0000;
    localparam [31:0] COVARIANCE_LIMIT_RESET   = 32'h3F80_0000;
    localparam [31:0] ID_VALUE                 = (REVISION == 16'd2) ? 32'h4142_2150 : 32'h4142_1150;

    // CLOCKS
    reg clk = 1'b0;
    reg pclk = 1'b0;
    real apb_phase;

    always #(CORE_PERIOD / 2) clk = !clk;

    initial begin
        apb_phase = $urandom_range(19999) / 1000.0;
        #(apb_phase);
        forever #(APB_PERIOD / 2) pclk = !pclk;
    end

    // RESETS, SYNCHRONIZED AS AT THE TOP LEVEL
    reg  rst_n_pin = 1'b1;
    reg  presetn_pin = 1'b1;
    wire core_rst_n;
    wire apb_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n_pin),
        .test_mode   (1'b0),
        .reset_n_out (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk         (pclk),
        .reset_n_in  (presetn_pin),
        .test_mode   (1'b0),
        .reset_n_out (apb_rst_n)
    );

    // DUT
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [191:0] lever_arms;
    wire [15:0] forgetting_factor;
    wire [31:0] initial_covariance;
    wire [31:0] covariance_limit;
    reg  [15:0] dropped_count = 16'd0;
    reg  [15:0] overrun_count = 16'd0;
    reg  [15:0] command_error_count = 16'd0;
    reg  [15:0] window_count = 16'd0;

    apb_config #(
        .REVISION (REVISION)
    ) dut (
        .pclk                (pclk),
        .presetn             (apb_rst_n),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .apb_psel            (psel),
        .apb_penable         (penable),
        .apb_pwrite          (pwrite),
        .apb_paddr           (paddr),
        .apb_pwdata          (pwdata),
        .apb_prdata          (prdata),
        .apb_pready          (pready),
        .apb_pslverr         (pslverr),
        .lever_arms          (lever_arms),
        .forgetting_factor   (forgetting_factor),
        .initial_covariance  (initial_covariance),
        .covariance_limit    (covariance_limit),
        .dropped_count       (dropped_count),
        .overrun_count       (overrun_count),
        .command_error_count (command_error_count),
        .window_count        (window_count)
    );

    // STATUS COUNTERS
    // They count up slowly in the core domain, so a read must return a value
    // between those at the start and the end of its transfer.
    always @(posedge clk) begin
        if ($urandom_range(15) == 0) dropped_count <= dropped_count + 16'd1;
        if ($urandom_range(15) == 0) overrun_count <= overrun_count + 16'd1;
        if ($urandom_range(15) == 0) command_error_count <= command_error_count + 16'd1;
        if ($urandom_range(15) == 0) window_count <= window_count + 16'd1;
    end

    function automatic [15:0] status_value(input [11:0] address);
        case (address[11:2])
            10'd1:   status_value = dropped_count;
            10'd2:   status_value = overrun_count;
            10'd3:   status_value = command_error_count;
            default: status_value = window_count;
        endcase
    endfunction

    // REGISTER MODEL
    integer errors = 0;
    integer transfers = 0;
    integer interrupted = 0;
    integer refused_in_reset = 0;
    reg [31:0] model [0:27];

    task automatic fail(input string message);
        $error("%0t: %s", $time, message);
        errors = errors + 1;
    endtask

    function automatic [31:0] register_mask(input integer word);
        if (word == 9 || word == 10)
            register_mask = 32'hFFFF_FFFF;
        else
            register_mask = 32'h0000_FFFF;
    endfunction

    function automatic writable(input integer word);
        writable = (word >= 8 && word <= 10) || (word >= 16 && word <= 27);
    endfunction

    function automatic [11:0] random_writable;
        integer pick;
        pick = $urandom_range(14);
        random_writable = (pick < 3) ? 12'h020 + 4 * pick : 12'h040 + 4 * (pick - 3);
    endfunction

    task automatic reset_model;
        integer word;
        for (word = 0; word < 28; word = word + 1)
            model[word] = 32'd0;
        model[8]  = 32'h0000_FD71;
        model[9]  = INITIAL_COVARIANCE_RESET;
        model[10] = COVARIANCE_LIMIT_RESET;
    endtask

    task automatic check_ports;
        integer field;
        if (forgetting_factor !== model[8][15:0])
            fail($sformatf("forgetting_factor %h, expected %h", forgetting_factor, model[8][15:0]));
        if (initial_covariance !== model[9])
            fail($sformatf("initial_covariance %h, expected %h", initial_covariance, model[9]));
        if (covariance_limit !== model[10])
            fail($sformatf("covariance_limit %h, expected %h", covariance_limit, model[10]));
        for (field = 0; field < 12; field = field + 1)
            if (lever_arms[16 * field +: 16] !== model[16 + field][15:0])
                fail($sformatf("lever arm %0d %h, expected %h", field,
                               lever_arms[16 * field +: 16], model[16 + field][15:0]));
    endtask

    // CROSSING CHECKS
    // The request payload changes only with the core side idle, and the
    // returned read data only with the pclk side not capturing it.
    reg checking = 1'b0;

    always @(dut.request_write or dut.request_address or dut.request_data) begin
        if (checking && (dut.u_apb_registers.u_request_sync.stage1 !== 1'b0 ||
                          dut.u_apb_registers.u_request_sync.stage2 !== 1'b0 ||
                          dut.acknowledge !== 1'b0))
            fail("request payload changed while the core side was busy");
    end

    always @(dut.response_data) begin
        if (checking && (dut.u_apb_slave.u_acknowledge_sync.stage1 !== 1'b0 ||
                          dut.u_apb_slave.u_acknowledge_sync.stage2 !== 1'b0))
            fail("read data changed while the pclk side was capturing it");
    end

    // No control output is unknown out of reset.
    always @(posedge pclk) begin
        if (checking && apb_rst_n && $isunknown({pready, pslverr}))
            fail("unknown APB control output");
        if (checking && psel && !penable && pready)
            fail("pready in a setup phase");
    end

    // Record the core's captures of writes, to tell which outcome an
    // interrupted write must have.
    reg        captured = 1'b0;
    reg [4:0]  captured_word;
    reg [31:0] captured_data;
    real       acknowledge_time = 0.0;

    always @(posedge clk) begin
        if (core_rst_n && dut.u_apb_registers.serve && dut.request_write) begin
            captured <= 1'b1;
            captured_word <= dut.request_address;
            captured_data <= dut.request_data;
        end
    end

    always @(posedge dut.acknowledge) acknowledge_time = $realtime;

    // APB MASTER
    // The master is reset with presetn: it drops the transfer at once.
    reg abandoned = 1'b0;

    always @(negedge presetn_pin) begin
        psel = 1'b0;
        penable = 1'b0;
        abandoned = 1'b1;
    end

    task automatic apb_access(input bit write, input [11:0] address, input [31:0] data,
                              input bit immediate, output [31:0] read_data,
                              output bit slverr, output bit done, output integer cycles);
        integer timeout;
        done = 1'b0;
        slverr = 1'b0;
        read_data = 32'd0;
        cycles = 0;
        abandoned = 1'b0;
        if (!immediate)
            @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        if (!abandoned)
            penable = 1'b1;
        timeout = 0;
        while (!done && !abandoned && timeout < 200) begin
            @(posedge pclk);
            cycles = cycles + 1;
            if (!abandoned && pready) begin
                done = 1'b1;
                slverr = pslverr;
                read_data = prdata;
            end
            timeout = timeout + 1;
        end
        #1;
        psel = 1'b0;
        penable = 1'b0;
        if (!done && !abandoned)
            fail("transfer never completed");
        transfers = transfers + 1;
    endtask

    // A plain access whose result must match the model.
    task automatic checked_access(input bit write, input [11:0] address, input [31:0] data);
        reg [31:0] read_data;
        bit        slverr;
        bit        done;
        integer    cycles;
        integer    word;
        bit        legal;
        reg [15:0] low;
        reg [15:0] high;

        word = address[11:2];
        legal = write ? writable(word) : (writable(word) || word <= 4);
        low = status_value(address);
        apb_access(write, address, data, 1'b0, read_data, slverr, done, cycles);
        high = status_value(address);
        if (!done)
            return;
        if (!legal) begin
            if (!slverr || cycles != 1)
                fail($sformatf("access to %h: slverr %0d after %0d cycles, expected a refusal",
                               address, slverr, cycles));
        end else if (slverr) begin
            fail($sformatf("legal access to %h refused", address));
        end else if (write) begin
            model[word] = data & register_mask(word);
        end else if (word == 0) begin
            if (read_data !== ID_VALUE)
                fail($sformatf("ID read %h, expected %h", read_data, ID_VALUE));
        end else if (word <= 4) begin
            if (read_data[31:16] !== 16'd0 || read_data[15:0] < low || read_data[15:0] > high)
                fail($sformatf("status %h read %h outside %h to %h", address, read_data, low, high));
        end else if (read_data !== model[word]) begin
            fail($sformatf("read %h: %h, expected %h", address, read_data, model[word]));
        end
        check_ports();
    endtask

    task automatic read_all;
        integer word;
        for (word = 0; word < 28; word = word + 1)
            if (word <= 4 || writable(word))
                checked_access(1'b0, 4 * word, 32'd0);
    endtask

    task automatic wait_apb_cycles(input integer cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    // Waits until the pclk side sees the core running.
    task automatic wait_core_seen;
        while (dut.u_apb_slave.core_running !== 1'b1)
            @(posedge pclk);
        @(posedge pclk);
    endtask

    // RESET CASES
    // rst_n asserted at a given time into a write. The transfer must end
    // with pslverr unless the core acknowledged before the reset, and the
    // configuration must be back at its reset values.
    task automatic core_reset_during_write(input real offset);
        reg [11:0] address;
        reg [31:0] data;
        reg [31:0] read_data;
        bit        slverr;
        bit        done;
        integer    cycles;
        real       asserted;

        address = random_writable();
        data = $urandom;
        acknowledge_time = 0.0;
        fork
            apb_access(1'b1, address, data, 1'b0, read_data, slverr, done, cycles);
            begin
                @(posedge pclk);
                #(offset);
                asserted = $realtime;
                rst_n_pin = 1'b0;
                #(RST_N_MIN);
                rst_n_pin = 1'b1;
            end
        join
        if (!done)
            fail("transfer during rst_n did not complete");
        else if (!slverr && !(acknowledge_time > 0.0 && acknowledge_time < asserted))
            fail("transfer during rst_n completed without pslverr");
        interrupted = interrupted + 1;
        reset_model();
        wait_core_seen();
        read_all();
    endtask

    // presetn asserted at a given time into a write. The transfer is
    // abandoned, and the register holds the new value if and only if the
    // core captured the write.
    task automatic apb_reset_during_write(input real offset, input bit with_core);
        reg [11:0] address;
        reg [31:0] data;
        reg [31:0] read_data;
        bit        slverr;
        bit        done;
        integer    cycles;
        integer    word;

        address = random_writable();
        word = address[11:2];
        data = $urandom;
        captured = 1'b0;
        fork
            apb_access(1'b1, address, data, 1'b0, read_data, slverr, done, cycles);
            begin
                @(posedge pclk);
                #(offset);
                presetn_pin = 1'b0;
                if (with_core)
                    rst_n_pin = 1'b0;
                #(PRESETN_MIN);
                presetn_pin = 1'b1;
                if (with_core)
                    fork
                        #(RST_N_MIN - PRESETN_MIN) rst_n_pin = 1'b1;
                    join_none
            end
        join
        interrupted = interrupted + 1;

        // The core has finished any captured write when presetn has ended.
        @(posedge apb_rst_n);
        if (with_core) begin
            reset_model();
        end else if (done) begin
            if (slverr)
                fail("write completed with pslverr before presetn");
            model[word] = data & register_mask(word);
        end else if (captured) begin
            if (captured_word != word || captured_data !== data)
                fail("the core captured a payload that was not sent");
            model[word] = data & register_mask(word);
        end

        // An access in the first cycle after presetn ends is served normally.
        if (with_core)
            wait_core_seen();
        apb_access(1'b0, address, 32'd0, 1'b1, read_data, slverr, done, cycles);
        if (!done || slverr)
            fail("access in the first cycle after presetn not served");
        else if (read_data !== model[word])
            fail($sformatf("after presetn %h reads %h, expected %h", address, read_data, model[word]));
        check_ports();
    endtask

    // WATCHDOG
    initial begin
        #5ms;
        $fatal(1, "apb_config_tb: watchdog expired");
    end

    integer    step;
    integer    word;
    reg [31:0] read_data;
    bit        slverr;
    bit        done;
    integer    cycles;
    reg [11:0] address;

    initial begin
        // Both resets after a few cycles from a random or unknown start
        // state, so that every reset input sees a falling edge.
        reset_model();
        #(3 * APB_PERIOD);
        checking = 1'b1;
        rst_n_pin = 1'b0;
        presetn_pin = 1'b0;
        #(RST_N_MIN);
        presetn_pin = 1'b1;
        rst_n_pin = 1'b1;
        wait_core_seen();
        read_all();

        // writes and reads, back to back and with gaps
        for (step = 0; step < 600; step = step + 1) begin
            case ($urandom_range(3))
                0: checked_access(1'b1, random_writable(), $urandom);
                1: checked_access(1'b0, random_writable(), 32'd0);
                2: checked_access(1'b0, 4 * $urandom_range(4), 32'd0);
                default: checked_access($urandom_range(1), {$urandom} & 12'hFFC, $urandom);
            endcase
            if ($urandom_range(1) == 1)
                wait_apb_cycles($urandom_range(8));
        end
        read_all();

        // refused and read-only accesses have no effect
        for (step = 0; step < 100; step = step + 1)
            checked_access(1'b1, 4 * $urandom_range(4), $urandom);
        read_all();

        // accesses while the core is in reset are refused in their access cycle
        rst_n_pin = 1'b0;
        reset_model();
        wait_apb_cycles(4);
        for (step = 0; step < 20; step = step + 1) begin
            address = (step % 2 == 0) ? random_writable() : 4 * $urandom_range(4);
            apb_access(step % 2 == 0, address, $urandom, 1'b0, read_data, slverr, done, cycles);
            if (!done || !slverr || cycles != 1)
                fail("access during rst_n not refused in its access cycle");
            refused_in_reset = refused_in_reset + 1;
        end

        // an access in the first cycle after rst_n ends is refused too
        rst_n_pin = 1'b1;
        @(posedge core_rst_n);
        @(posedge pclk);
        apb_access(1'b1, 12'h020, 32'h1234, 1'b1, read_data, slverr, done, cycles);
        if (!done || !slverr || cycles != 1)
            fail("access in the first cycle after rst_n not refused in its access cycle");
        wait_core_seen();
        read_all();

        // rst_n alone, at every time into a transfer
        for (step = 0; step < 160; step = step + 1)
            core_reset_during_write(step * 1.37);

        // presetn alone, at every time into a transfer
        for (step = 0; step < 160; step = step + 1)
            apb_reset_during_write(step * 1.37, 1'b0);

        // both together
        for (step = 0; step < 80; step = step + 1)
            apb_reset_during_write(step * 2.71, 1'b1);

        read_all();

        $display("apb_config_tb: %0d transfers, %0d with a reset, %0d refused in reset, %0d errors",
                 transfers, interrupted, refused_in_reset, errors);
        if (errors != 0)
            $fatal(1, "apb_config_tb failed");
        $finish;
    end

endmodule
