// Read-out window testbench

`timescale 1ns/1ps

module threshold_window_tb;

    localparam bit [1:0] OKAY = 2'd0;

    localparam bit [11:0] REG_ARM = 12'h008;
    localparam bit [11:0] REG_SUB_CTRL = 12'h060;
    localparam bit [11:0] REG_ACTIVE_USB = 12'h074;
    localparam bit [11:0] REG_ACTIVE_LSB = 12'h078;

    localparam int EVENT_EPOCH = 1;
    localparam int EVENT_ARM = 2;
    localparam int EVENT_CHECK = 3;
    localparam int EVENT_SAMP_RESET = 4;

    localparam int FIRST_WORDS = 64;
    localparam int SECOND_WORDS = 5 + 2 * FIRST_WORDS;

    // clocks, resets and pins
    logic        clk_samp = 1'b0;
    logic        aclk = 1'b0;
    logic        clk_sub = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [7:0]  scan_out;
    logic        samp_rst_n = 1'b0;
    logic        sub_rst_n = 1'b0;
    logic        aresetn = 1'b0;

    logic        in_i_valid = 1'b0;
    logic [9:0]  in_i_re = 10'h0;
    logic [9:0]  in_i_im = 10'h0;
    logic        in_q_valid = 1'b0;
    logic [9:0]  in_q_re = 10'h0;
    logic [9:0]  in_q_im = 10'h0;
    logic        in_epoch = 1'b0;

    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = 12'h0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = 32'h0;
    logic [3:0]  s_axi_wstrb = 4'h0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = 12'h0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic        fmt_usb_valid;
    logic [31:0] fmt_usb_data;
    logic        fmt_usb_epoch;
    logic        fmt_usb_credit = 1'b0;
    logic        fmt_lsb_valid;
    logic [31:0] fmt_lsb_data;
    logic        fmt_lsb_epoch;
    logic        fmt_lsb_credit = 1'b0;
    logic        fmt_ready;

    sumbawa_dbe dut (
        .clk_samp       (clk_samp),
        .samp_rst_n     (samp_rst_n),
        .in_i_valid     (in_i_valid),
        .in_i_re        (in_i_re),
        .in_i_im        (in_i_im),
        .in_q_valid     (in_q_valid),
        .in_q_re        (in_q_re),
        .in_q_im        (in_q_im),
        .in_epoch       (in_epoch),
        .aclk           (aclk),
        .aresetn        (aresetn),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .clk_sub        (clk_sub),
        .sub_rst_n      (sub_rst_n),
        .fmt_usb_valid  (fmt_usb_valid),
        .fmt_usb_data   (fmt_usb_data),
        .fmt_usb_epoch  (fmt_usb_epoch),
        .fmt_usb_credit (fmt_usb_credit),
        .fmt_lsb_valid  (fmt_lsb_valid),
        .fmt_lsb_data   (fmt_lsb_data),
        .fmt_lsb_epoch  (fmt_lsb_epoch),
        .fmt_lsb_credit (fmt_lsb_credit),
        .fmt_ready      (fmt_ready),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // run settings
    real       samp_period = 13.333;
    int        sub_phase_ps = 0;
    string     test_name = "late_64";
    int        error_count = 0;
    int        errors_printed = 0;
    bit        setup_done = 1'b0;

    // case file: counts, power-up writes, events, expectations per second
    logic [63:0] case_words[0:8191];
    int        config_count;
    int        event_count;
    int        line_count;
    int        second_count;
    bit [31:0] seed;
    bit [31:0] lead_amplitude;
    int        config_base;
    int        event_base;
    int        expect_base;

    // program state
    bit        running = 1'b0;
    bit        program_done = 1'b0;
    bit [31:0] random_state;
    int        checks_done = 0;
    int        checks_started = 0;
    int        epochs_presented = 0;

    // formatter side, per sideband: second, word within it, signature
    int        credits_owed[2] = '{0, 0};
    bit        ready_before = 1'b0;
    int        second_seen[2] = '{-1, -1};
    int        word_number[2] = '{0, 0};
    bit [31:0] running_signature[2] = '{32'h0, 32'h0};
    int        seconds_closed[2] = '{0, 0};
    int        word_errors[2] = '{0, 0};

    // AXI bus
    bit        bus_busy = 1'b0;

    // reporting
    function automatic void note(string message);
        $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_error(string message);
        error_count++;
        errors_printed++;
        if (errors_printed <= 40) $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_fatal(string message);
        $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
        $display("BENCH FAIL (%0d errors in %s)", error_count + 1, test_name);
        $finish;
    endfunction

    function automatic string side_name(int side);
        return side ? "LSB" : "USB";
    endfunction

    // expectations of one second
    function automatic bit second_checked(int second);
        return case_words[expect_base + SECOND_WORDS * second][0];
    endfunction

    function automatic int expected_count(int second, int side);
        return int'(case_words[expect_base + SECOND_WORDS * second + 1 + side]);
    endfunction

    function automatic bit [31:0] expected_signature(int second, int side);
        return case_words[expect_base + SECOND_WORDS * second + 3 + side][31:0];
    endfunction

    function automatic bit [32:0] expected_word(int second, int side, int word);
        return case_words[expect_base + SECOND_WORDS * second + 5 + FIRST_WORDS * side + word][32:0];
    endfunction

    // input samples from the same xorshift sequence as the vector generator
    function automatic int draw(int amplitude);
        bit [31:0] x;
        x = random_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state = x;
        return int'(x % 32'(2 * amplitude + 1)) - amplitude;
    endfunction

    // clocks: clk_samp and aclk from one process, so that their rising edges coincide
    task automatic run_samp_clock();
        real high;
        real low;
        bit second_edge;
        high = real'(int'(samp_period * 500.0 - 0.5)) / 1000.0;
        low = samp_period - high;
        second_edge = 1'b0;
        forever begin
            #(low);
            clk_samp = 1'b1;
            aclk = !second_edge;
            second_edge = !second_edge;
            #(high);
            clk_samp = 1'b0;
        end
    endtask

    // Place every clk_sub edge from the clk_samp time base, so that the 64:75 lock holds
    // exactly over a run and the crossing FIFO does not drift.
    task automatic run_sub_clock();
        real half;
        real start;
        longint edges;
        half = samp_period * 75.0 / 128.0;
        #(real'(sub_phase_ps) / 1000.0);
        start = $realtime;
        edges = 0;
        forever begin
            clk_sub = !clk_sub;
            edges++;
            #(start + real'(edges) * half - $realtime);
        end
    endtask

    // AXI master, one transfer at a time
    task automatic take_bus();
        while (bus_busy) @(negedge aclk);
        bus_busy = 1'b1;
    endtask

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response);
        bit address_done;
        bit data_done;
        bit address_hit;
        bit data_hit;
        int cycles;
        take_bus();
        @(negedge aclk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        cycles = 0;
        while (!(address_done && data_done)) begin
            address_hit = s_axi_awvalid && s_axi_awready;
            data_hit = s_axi_wvalid && s_axi_wready;
            @(negedge aclk);
            if (address_hit) begin
                s_axi_awvalid = 1'b0;
                address_done = 1'b1;
            end
            if (data_hit) begin
                s_axi_wvalid = 1'b0;
                data_done = 1'b1;
            end
            if (++cycles > 200) bench_fatal($sformatf("write to 0x%03h: no handshake", address));
        end
        cycles = 0;
        while (!s_axi_bvalid) begin
            @(negedge aclk);
            if (++cycles > 200) bench_fatal($sformatf("write to 0x%03h: no response", address));
        end
        response = s_axi_bresp;
        @(negedge aclk);
        s_axi_bready = 1'b0;
        bus_busy = 1'b0;
    endtask

    task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
        bit taken;
        int cycles;
        take_bus();
        @(negedge aclk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        s_axi_rready = 1'b1;
        taken = 1'b0;
        cycles = 0;
        while (!taken) begin
            taken = s_axi_arready;
            @(negedge aclk);
            if (++cycles > 200) bench_fatal($sformatf("read of 0x%03h: no handshake", address));
        end
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'h0;
        cycles = 0;
        while (!s_axi_rvalid) begin
            @(negedge aclk);
            if (++cycles > 200) bench_fatal($sformatf("read of 0x%03h: no response", address));
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        @(negedge aclk);
        s_axi_rready = 1'b0;
        bus_busy = 1'b0;
    endtask

    // events of the program
    task automatic arm_group4(int data_at);
        bit [1:0] response;
        for (int r = 0; r < 3; r++) begin
            axi_write(REG_SUB_CTRL + 12'(4 * r), case_words[data_at + r][31:0], response);
            if (response != OKAY) bench_error($sformatf("group 4 write: response %0d", response));
        end
        axi_write(REG_ARM, 32'h10, response);
        if (response != OKAY) bench_error($sformatf("ARM write: response %0d", response));
        note($sformatf("group 4 armed: SUB_CTRL 0x%03h, THRESH_USB 0x%08h, THRESH_LSB 0x%08h",
                       case_words[data_at][31:0], case_words[data_at + 1][31:0], case_words[data_at + 2][31:0]));
    endtask

    task automatic check_thresholds(int data_at, int line, int second);
        bit [31:0] data;
        bit [31:0] expected;
        bit [1:0] response;
        bit same;
        checks_started++;
        same = 1'b1;
        for (int side = 0; side < 2; side++) begin
            expected = case_words[data_at + side][31:0];
            axi_read(side ? REG_ACTIVE_LSB : REG_ACTIVE_USB, data, response);
            if (response != OKAY || data != expected) begin
                bench_error($sformatf("second %0d, line %0d: THRESH_ACTIVE_%s 0x%08h response %0d, the model has 0x%08h",
                                      second, line, side_name(side), data, response, expected));
                same = 1'b0;
            end
        end
        if (same) begin
            note($sformatf("second %0d, line %0d: thresholds USB 0x%08h, LSB 0x%08h as the model", second, line,
                           case_words[data_at][31:0], case_words[data_at + 1][31:0]));
        end
        checks_done++;
    endtask

    // one program line per clk_samp cycle, presented half a cycle before its capture edge
    initial begin : stimulus
        int event_at;
        int next_line;
        int idle_left;
        int release_line;
        int amplitude_re;
        int amplitude_im;
        int i_re;
        int i_im;
        bit epoch;
        int kind;
        wait (running);
        random_state = seed;
        amplitude_re = int'(lead_amplitude[31:16]);
        amplitude_im = int'(lead_amplitude[15:0]);
        event_at = event_base;
        idle_left = 0;
        release_line = -1;
        for (int line = 0; line < line_count; line++) begin
            @(negedge clk_samp);
            epoch = 1'b0;

            // take the events of this line
            for (int e = 0; e < 4; e++) begin
                if (event_at >= expect_base) break;
                next_line = int'(case_words[event_at][59:32]);
                if (next_line != line) break;
                kind = int'(case_words[event_at][63:60]);
                case (kind)
                    EVENT_EPOCH: begin
                        epoch = 1'b1;
                        amplitude_re = int'(case_words[event_at][31:16]);
                        amplitude_im = int'(case_words[event_at][15:0]);
                        note($sformatf("epoch %0d presented at line %0d", epochs_presented, line));
                        epochs_presented++;
                    end
                    EVENT_ARM: begin
                        fork
                            automatic int data_at = event_at + 1;
                            arm_group4(data_at);
                        join_none
                        event_at += 3;
                    end
                    EVENT_CHECK: begin
                        fork
                            automatic int data_at = event_at + 1;
                            automatic int check_line = line;
                            automatic int second = epochs_presented - 1;
                            check_thresholds(data_at, check_line, second);
                        join_none
                        event_at += 2;
                    end
                    EVENT_SAMP_RESET: begin
                        idle_left = int'(case_words[event_at][31:16]) + int'(case_words[event_at][15:0]) + 2;
                        release_line = line + int'(case_words[event_at][31:16]) + 1;
                        samp_rst_n = 1'b0;
                        note($sformatf("samp_rst_n low at line %0d", line));
                    end
                    default: bench_fatal($sformatf("unknown event kind %0d at line %0d", kind, line));
                endcase
                event_at++;
            end

            // idle while clk_samp is in reset and a few cycles after
            if (line == release_line) begin
                samp_rst_n = 1'b1;
                note($sformatf("samp_rst_n released at line %0d", line));
            end
            if (idle_left > 0) begin
                idle_left--;
                in_i_valid = 1'b0;
                in_q_valid = 1'b0;
                in_epoch = 1'b0;
                continue;
            end

            i_re = draw(amplitude_re);
            i_im = draw(amplitude_im);
            in_i_re = 10'(i_re);
            in_i_im = 10'(i_im);
            in_q_re = 10'(i_re >>> 1);
            in_q_im = 10'(-(i_im >>> 2));
            in_i_valid = 1'b1;
            in_q_valid = 1'b1;
            in_epoch = epoch;
        end
        @(negedge clk_samp);
        in_i_valid = 1'b0;
        in_q_valid = 1'b0;
        in_epoch = 1'b0;
        if (event_at != expect_base) bench_error("bench: events left over");
        program_done = 1'b1;
    end

    // close a second at its last word: count and signature
    function automatic void close_second(int side);
        int second;
        second = second_seen[side];
        if (second < 0) return;
        seconds_closed[side]++;
        if (second >= second_count) return;
        if (word_errors[side] > 3) begin
            note($sformatf("second %0d: %0d of the first %0d %s words differ from the model", second,
                           word_errors[side], FIRST_WORDS, side_name(side)));
        end
        word_errors[side] = 0;
        if (!second_checked(second)) begin
            note($sformatf("second %0d: %s words not judged, a clk_samp reset cut the second", second, side_name(side)));
            return;
        end
        if (word_number[side] != expected_count(second, side)) begin
            bench_error($sformatf("second %0d: %0d %s words, the model has %0d", second, word_number[side],
                                  side_name(side), expected_count(second, side)));
        end else if (running_signature[side] != expected_signature(second, side)) begin
            bench_error($sformatf("second %0d: %s signature 0x%08h over %0d words, the model has 0x%08h", second,
                                  side_name(side), running_signature[side], word_number[side],
                                  expected_signature(second, side)));
        end else begin
            note($sformatf("second %0d: %0d %s words as the model", second, word_number[side], side_name(side)));
        end
    endfunction

    // take one formatter word
    function automatic void take_word(int side, bit epoch, bit [31:0] data);
        bit [32:0] expected;
        int second;
        if (epoch) begin
            close_second(side);
            second_seen[side]++;
            word_number[side] = 0;
            running_signature[side] = 32'h0;
        end
        second = second_seen[side];
        if (second < 0) begin
            bench_error($sformatf("%s word 0x%08h before the first epoch word", side_name(side), data));
            return;
        end
        if (second >= second_count) begin
            bench_error($sformatf("%s epoch word %0d past the last second", side_name(side), second));
            return;
        end
        if (second_checked(second) && word_number[side] < FIRST_WORDS
            && word_number[side] < expected_count(second, side)) begin
            expected = expected_word(second, side, word_number[side]);
            if ({epoch, data} != expected) begin
                word_errors[side]++;
                if (word_errors[side] <= 3) begin
                    bench_error($sformatf("second %0d: %s word %0d is 0x%0h_%08h, the model has 0x%0h_%08h", second,
                                          side_name(side), word_number[side], epoch, data, expected[32],
                                          expected[31:0]));
                end else begin
                    error_count++;
                end
            end
        end
        running_signature[side] = {running_signature[side][30:0], running_signature[side][31]} ^ data;
        word_number[side]++;
    endfunction

    // formatter: return every credit at once
    always @(negedge clk_sub) begin : formatter
        if (fmt_ready && !ready_before) begin
            credits_owed[0] += 64;
            credits_owed[1] += 64;
        end
        if (!fmt_ready) begin
            credits_owed[0] = 0;
            credits_owed[1] = 0;
        end
        ready_before = fmt_ready;
        if (fmt_usb_valid) begin
            take_word(0, fmt_usb_epoch, fmt_usb_data);
            credits_owed[0]++;
        end
        if (fmt_lsb_valid) begin
            take_word(1, fmt_lsb_epoch, fmt_lsb_data);
            credits_owed[1]++;
        end
        fmt_usb_credit = credits_owed[0] > 0;
        fmt_lsb_credit = credits_owed[1] > 0;
        if (credits_owed[0] > 0) credits_owed[0]--;
        if (credits_owed[1] > 0) credits_owed[1]--;
    end

    task automatic power_up();
        bit [1:0] response;
        bit [63:0] word;
        note("power-up: every reset low");
        repeat (12) @(posedge clk_samp);
        samp_rst_n = 1'b1;
        @(posedge clk_sub);
        #3.0;
        sub_rst_n = 1'b1;
        repeat (12) @(posedge clk_samp);
        @(negedge clk_samp);
        aresetn = 1'b1;
        repeat (8) @(posedge aclk);

        note($sformatf("configuration: %0d writes", config_count));
        for (int j = 0; j < config_count; j++) begin
            word = case_words[config_base + j];
            axi_write(word[43:32], word[31:0], response);
            if (response != OKAY) bench_error($sformatf("configuration write to 0x%03h: response %0d", word[43:32], response));
        end
    endtask

    task automatic finish_run();
        for (int side = 0; side < 2; side++) begin
            close_second(side);
            if (seconds_closed[side] != second_count) begin
                bench_error($sformatf("%0d seconds of %s words seen, the model has %0d", seconds_closed[side],
                                      side_name(side), second_count));
            end
        end
        if (checks_done != checks_started || checks_done == 0) bench_error($sformatf("%0d of %0d checks done", checks_done, checks_started));
        note($sformatf("%0d threshold checks, %0d seconds judged", checks_done, second_count));
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
        $finish;
    endtask

    initial begin : main
        real period;
        string path;
        int event_words;
        int kind;
        if ($value$plusargs("period_ns=%f", period)) samp_period = period;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("sub_phase_ps=%d", sub_phase_ps));

        path = {"tests/cases/threshold_window/", test_name, ".hex"};
        for (int j = 0; j < 6; j++) case_words[j] = 64'h0;
        $readmemh(path, case_words);
        config_count = int'(case_words[0]);
        event_count = int'(case_words[1]);
        line_count = int'(case_words[2]);
        second_count = int'(case_words[3]);
        seed = case_words[4][31:0];
        lead_amplitude = case_words[5][31:0];
        config_base = 6;
        event_base = config_base + config_count;

        // walk the events to find where the expectations begin
        event_words = 0;
        for (int e = 0; e < event_count; e++) begin
            kind = int'(case_words[event_base + event_words][63:60]);
            event_words += 1 + ((kind == EVENT_ARM) ? 3 : (kind == EVENT_CHECK) ? 2 : 0);
        end
        expect_base = event_base + event_words;
        if (line_count == 0 || second_count == 0 || expect_base + SECOND_WORDS * second_count > 8192) begin
            $display("BENCH FAIL no usable case in %s", path);
            $finish;
        end
        note($sformatf("run %s from %s: %0d lines, %0d seconds, %0d events; clk_samp %0.3f ns, clk_sub at phase %0d ps",
                       test_name, path, line_count, second_count, event_count, samp_period, sub_phase_ps));

        setup_done = 1'b1;
        power_up();
        @(negedge clk_samp);
        running = 1'b1;
        wait (program_done);
        while (bus_busy || checks_done != checks_started) @(negedge aclk);

        // let the last words drain
        repeat (400) @(posedge clk_sub);
        finish_run();
    end

    initial begin : samp_clock
        wait (setup_done);
        run_samp_clock();
    end

    initial begin : sub_clock
        wait (setup_done);
        run_sub_clock();
    end

    initial begin : watchdog
        #(2_500_000.0);
        bench_fatal("watchdog: 2.5 ms passed");
    end

endmodule
