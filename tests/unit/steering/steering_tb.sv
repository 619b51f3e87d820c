// Unit testbench of the steering unit and the channel-state arbiter.
`timescale 1ns / 1ps

module steering_tb;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b1;
    integer cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DEVICE UNDER TEST
    reg          request = 1'b0;
    reg  [4:0]   request_channel = 5'd0;
    reg  [16:0]  request_tag = 17'd0;
    reg          attitude_write = 1'b0;
    reg  [1:0]   attitude_row = 2'd0;
    reg  [47:0]  attitude_data = 48'd0;
    reg          attitude_commit = 1'b0;
    reg  [191:0] lever_arms = 192'd0;
    reg          vector_taken = 1'b0;
    wire         vector_valid;
    wire [16:0]  vector_tag;
    wire [127:0] vector;

    reg          corr_request = 1'b0;
    reg          corr_write = 1'b0;
    reg  [8:0]   corr_address = 9'd0;
    reg  [31:0]  corr_write_data = 32'd0;
    reg          engine_request = 1'b0;
    reg          engine_write = 1'b0;
    reg  [8:0]   engine_address = 9'd0;
    reg  [31:0]  engine_write_data = 32'd0;
    wire         engine_grant;
    wire         steer_request;
    wire [8:0]   steer_address;
    wire         steer_grant;
    reg          command_request = 1'b0;
    reg  [8:0]   command_address = 9'd0;
    reg  [31:0]  command_write_data = 32'd0;
    wire         command_grant;
    wire [31:0]  read_data;

    steering u_steering (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .request         (request),
        .request_channel (request_channel),
        .request_tag     (request_tag),
        .state_request   (steer_request),
        .state_address   (steer_address),
        .state_grant     (steer_grant),
        .state_read_data (read_data),
        .attitude_write  (attitude_write),
        .attitude_row    (attitude_row),
        .attitude_data   (attitude_data),
        .attitude_commit (attitude_commit),
        .lever_arms      (lever_arms),
        .vector_valid    (vector_valid),
        .vector_tag      (vector_tag),
        .vector          (vector),
        .vector_taken    (vector_taken)
    );

    channel_state u_channel_state (
        .clk                (clk),
        .rst_n              (rst_n),
        .corr_request       (corr_request),
        .corr_write         (corr_write),
        .corr_address       (corr_address),
        .corr_write_data    (corr_write_data),
        .engine_request     (engine_request),
        .engine_write       (engine_write),
        .engine_address     (engine_address),
        .engine_write_data  (engine_write_data),
        .engine_grant       (engine_grant),
        .steer_request      (steer_request),
        .steer_address      (steer_address),
        .steer_grant        (steer_grant),
        .command_request    (command_request),
        .command_address    (command_address),
        .command_write_data (command_write_data),
        .command_grant      (command_grant),
        .read_data          (read_data)
    );

    // RESULTS
    integer passed = 0;
    integer failed = 0;
    integer worst_latency = 0;
    integer worst_wait = 0;

    task automatic fail(input [8*64-1:0] what);
        begin
            failed = failed + 1;
            if (failed <= 20) begin
                $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // PORT LOAD
    // The correlator requests in bursts and the engine holds single accesses
    // until granted. Neither starts once they have held the port for 10
    // cycles in a row, so a pending engine access ends a run at 11.
    integer load_level = 0;
    integer port_run = 0;
    reg     engine_pending = 1'b0;
    reg     load_enable = 1'b0;
    integer start_percent;
    integer continue_percent;

    function automatic [8:0] load_address(input integer word_base, input integer word_count);
        integer channel;
        integer word;
        begin
            channel = $urandom_range(0, 31);
            word = word_base + $urandom_range(0, word_count - 1);
            if (word >= 7 && word <= 8) begin
                word = word + 2;
            end
            load_address = channel * 16 + word;
        end
    endfunction

    always @(negedge clk) begin
        start_percent = (load_level == 2) ? 50 : (load_level == 1) ? 10 : 0;
        continue_percent = (load_level == 2) ? 85 : 40;

        if (!load_enable) begin
            corr_request <= 1'b0;
            engine_request <= 1'b0;
            engine_pending = 1'b0;
        end else begin
            if (port_run < 10 && $urandom_range(0, 99) < (corr_request ? continue_percent : start_percent)) begin
                corr_request <= 1'b1;
                corr_write <= $urandom_range(0, 1);
                corr_address <= load_address(0, 10);
                corr_write_data <= $urandom;
            end else begin
                corr_request <= 1'b0;
            end

            if (!engine_pending && port_run < 10 && $urandom_range(0, 99) < start_percent) begin
                engine_pending = 1'b1;
                engine_request <= 1'b1;
                engine_write <= $urandom_range(0, 1);
                engine_address <= load_address(12, 4);
                engine_write_data <= $urandom;
            end else if (!engine_pending) begin
                engine_request <= 1'b0;
            end
        end
    end

    // PORT CHECKS
    // A memory model of the bench follows every granted write, and every
    // granted read of a known word is compared two cycles later.
    reg  [31:0] reference [0:511];
    reg         known [0:511];
    reg  [1:0]  read_expected;
    reg  [31:0] read_value [0:1];
    integer     steer_waits = 0;
    reg         last_steer_waiting = 1'b0;
    reg  [8:0]  last_steer_address = 9'd0;
    reg         last_held = 1'b0;
    reg  [16:0] last_tag = 17'd0;
    reg  [127:0] last_vector = 128'd0;
    integer     i;

    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            known[i] = 1'b0;
        end
        read_expected = 2'b00;
    end

    always @(negedge clk) begin : sample
        reg         served;
        reg         write;
        reg  [8:0]  address;
        reg  [31:0] data;

        #2;

        if (rst_n) begin
            if (engine_grant !== (engine_request && !corr_request)) fail("engine grant");
            if (steer_grant !== (steer_request && !corr_request && !engine_request)) fail("steering grant");
            if (command_grant !== (command_request && !corr_request && !engine_request && !steer_request)) fail("command grant");
        end

        served = 1'b1;
        write = 1'b0;
        address = 9'd0;
        data = 32'd0;
        if (corr_request) begin
            write = corr_write;
            address = corr_address;
            data = corr_write_data;
        end else if (engine_grant) begin
            write = engine_write;
            address = engine_address;
            data = engine_write_data;
        end else if (steer_grant) begin
            address = steer_address;
        end else if (command_grant) begin
            write = 1'b1;
            address = command_address;
            data = command_write_data;
        end else begin
            served = 1'b0;
        end

        if (read_expected[1]) begin
            if (read_data !== read_value[1]) fail("read data");
        end
        read_expected[1] = read_expected[0];
        read_value[1] = read_value[0];
        read_expected[0] = served && !write && known[address];
        read_value[0] = reference[address];
        if (served && write) begin
            reference[address] = data;
            known[address] = 1'b1;
        end

        if (engine_grant) begin
            engine_pending = 1'b0;
        end
        port_run = (corr_request || engine_grant) ? port_run + 1 : 0;
        if (port_run > 11) fail("port load run above 11");

        if (last_steer_waiting && !(steer_request && steer_address == last_steer_address)) fail("steering request not held");
        last_steer_waiting = steer_request && !steer_grant;
        last_steer_address = steer_address;
        if (steer_request && !steer_grant) begin
            steer_waits = steer_waits + 1;
        end

        // A core reset drops a held vector
        if (last_held && rst_n && !(vector_valid && vector_tag == last_tag && vector == last_vector)) fail("vector not held");
        last_held = vector_valid && !vector_taken && rst_n;
        last_tag = vector_tag;
        last_vector = vector;
    end

    // CASE INTERPRETER
    integer     file;
    integer     status;
    reg [8*16-1:0] word;
    reg [8*256-1:0] rest;
    integer     value [0:11];
    integer     request_cycle = 0;
    integer     request_waits = 0;
    integer     at_count = 0;
    integer     at_offset [0:7];
    reg [8*16-1:0] at_kind [0:7];
    reg [1:0]   at_row [0:7];
    reg [47:0]  at_data [0:7];
    integer     at_base = -1000;
    reg         at_valid_pending = 1'b0;
    reg [1:0]   at_valid_row = 2'd0;
    reg [47:0]  at_valid_data = 48'd0;
    reg [8*512-1:0] path;
    reg         release_pending = 1'b0;
    integer     k;

    task automatic apply_at;
        integer n;
        begin
            for (n = 0; n < at_count; n = n + 1) begin
                if (at_base + at_offset[n] == cycle) begin
                    if (at_kind[n] == "row") begin
                        attitude_write = 1'b1;
                        attitude_row = at_row[n];
                        attitude_data = at_data[n];
                    end else if (at_kind[n] == "commit") begin
                        attitude_commit = 1'b1;
                    end else begin
                        request = 1'b1;
                        request_channel = $urandom_range(0, 31);
                        request_tag = $urandom;
                    end
                end
            end
        end
    endtask

    task automatic next_cycle;
        begin
            @(negedge clk);
            if (release_pending) begin
                rst_n = 1'b1;
                load_enable = 1'b1;
                release_pending = 1'b0;
            end
            request = 1'b0;
            vector_taken = 1'b0;
            attitude_write = 1'b0;
            attitude_commit = 1'b0;
            apply_at();
        end
    endtask

    task automatic start_request(input reg take);
        begin
            next_cycle();
            status = $fscanf(file, "%h %h", value[0], value[1]);
            request = 1'b1;
            vector_taken = take;
            request_channel = value[0];
            request_tag = value[1];
            request_cycle = cycle;
            request_waits = steer_waits;
            at_base = cycle;
            apply_at();
        end
    endtask

    task automatic wait_vector;
        integer timeout;
        integer latency;
        integer waits;
        begin
            status = $fscanf(file, "%h %h", value[0], rest);
            timeout = 0;
            next_cycle();
            #1;
            while (!vector_valid && timeout < 200) begin
                next_cycle();
                #1;
                timeout = timeout + 1;
            end
            if (at_valid_pending) begin
                attitude_write = 1'b1;
                attitude_row = at_valid_row;
                attitude_data = at_valid_data;
                at_valid_pending = 1'b0;
            end
            latency = cycle - request_cycle;
            waits = steer_waits - request_waits;
            if (latency > worst_latency) worst_latency = latency;
            if (waits > worst_wait) worst_wait = waits;
            if (!vector_valid) begin
                fail("no vector");
            end else if (vector_tag !== value[0][16:0] || vector !== rest[127:0]) begin
                fail("vector differs from the model");
                $display("  tag %05h vector %032h, expected %05h %032h", vector_tag, vector, value[0][16:0], rest[127:0]);
            end else if (latency != 37 + waits || latency > 60) begin
                fail("latency");
                $display("  latency %0d with %0d waiting cycles", latency, waits);
            end else begin
                passed = passed + 1;
            end
            at_count = 0;
            at_base = -1000;
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/unit_steering/steering_cases.txt";
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %0s", path);
            $fatal(1);
        end

        // The reset must fall, so that every asynchronous reset sees an edge
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        load_enable = 1'b1;

        while (!$feof(file)) begin
            word = "";
            status = $fscanf(file, "%s", word);
            if (status != 1) begin
                // end of file
            end else if (word == "#") begin
                status = $fgets(rest, file);
            end else if (word == "lever") begin
                next_cycle();
                for (k = 0; k < 12; k = k + 1) begin
                    status = $fscanf(file, "%h", value[k]);
                    lever_arms[16 * k +: 16] = value[k][15:0];
                end
            end else if (word == "row") begin
                status = $fscanf(file, "%h %h %h %h", value[0], value[1], value[2], value[3]);
                next_cycle();
                attitude_write = 1'b1;
                attitude_row = value[0][1:0];
                attitude_data = {value[1][15:0], value[2][15:0], value[3][15:0]};
            end else if (word == "commit") begin
                next_cycle();
                attitude_commit = 1'b1;
            end else if (word == "los") begin
                status = $fscanf(file, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
                next_cycle();
                command_request = 1'b1;
                command_address = value[0] * 16 + 7;
                command_write_data = {value[1][15:0], value[2][15:0]};
                #1;
                while (!command_grant) begin
                    next_cycle();
                    #1;
                end
                next_cycle();
                command_address = value[0] * 16 + 8;
                command_write_data = {value[3][15:0], value[4][15:0]};
                #1;
                while (!command_grant) begin
                    next_cycle();
                    #1;
                end
                next_cycle();
                command_request = 1'b0;
            end else if (word == "load") begin
                status = $fscanf(file, "%d", value[0]);
                load_level = value[0];
            end else if (word == "at") begin
                status = $fscanf(file, "%d %s", at_offset[at_count], at_kind[at_count]);
                if (at_kind[at_count] == "row") begin
                    status = $fscanf(file, "%h %h %h %h", value[0], value[1], value[2], value[3]);
                    at_row[at_count] = value[0][1:0];
                    at_data[at_count] = {value[1][15:0], value[2][15:0], value[3][15:0]};
                end
                at_count = at_count + 1;
            end else if (word == "at_valid") begin
                status = $fscanf(file, "%s %h %h %h %h", word, value[0], value[1], value[2], value[3]);
                at_valid_pending = 1'b1;
                at_valid_row = value[0][1:0];
                at_valid_data = {value[1][15:0], value[2][15:0], value[3][15:0]};
            end else if (word == "request") begin
                start_request(1'b0);
            end else if (word == "take_request") begin
                start_request(1'b1);
            end else if (word == "expect") begin
                wait_vector();
            end else if (word == "take") begin
                next_cycle();
                vector_taken = 1'b1;
            end else if (word == "spurious") begin
                next_cycle();
                request = 1'b1;
                request_channel = $urandom_range(0, 31);
                request_tag = $urandom;
            end else if (word == "idle") begin
                status = $fscanf(file, "%d", value[0]);
                repeat (value[0]) next_cycle();
            end else if (word == "reset") begin
                load_enable = 1'b0;
                next_cycle();
                next_cycle();
                rst_n = 1'b0;
                next_cycle();
                next_cycle();
                #1;
                if (vector_valid !== 1'b0 || steer_request !== 1'b0) fail("outputs in reset");
                at_count = 0;
                at_valid_pending = 1'b0;
                release_pending = 1'b1;
            end else begin
                fail("unknown operation in the case file");
            end
        end

        repeat (4) next_cycle();
        $display("steering latency worst %0d cycles with %0d waiting cycles", worst_latency, worst_wait);
        $display("steering: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "steering unit testbench failed");
        end
        $finish;
    end

endmodule
