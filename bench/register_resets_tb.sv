// Register file testbench for domain resets

`timescale 1ns/1ps

module register_resets_tb;

    localparam bit [1:0] OKAY = 2'd0;
    localparam bit [1:0] SLVERR = 2'd2;

    localparam bit [11:0] REG_ARM = 12'h008;
    localparam bit [11:0] REG_STATUS = 12'h00C;
    localparam bit [11:0] REG_DROP_USB = 12'h010;
    localparam bit [11:0] REG_DROP_LSB = 12'h014;
    localparam bit [11:0] REG_SEP_USB = 12'h020;
    localparam bit [11:0] REG_SEP_LSB = 12'h024;
    localparam bit [11:0] REG_USB_PHASE = 12'h030;
    localparam bit [11:0] REG_USB_RATE_LO = 12'h034;
    localparam bit [11:0] REG_USB_RATE_HI = 12'h038;
    localparam bit [11:0] REG_USB_RATE_CHANGE = 12'h03C;
    localparam bit [11:0] REG_LSB_PHASE = 12'h040;
    localparam bit [11:0] REG_LSB_RATE_LO = 12'h044;
    localparam bit [11:0] REG_LSB_RATE_HI = 12'h048;
    localparam bit [11:0] REG_LSB_RATE_CHANGE = 12'h04C;
    localparam bit [11:0] REG_BANK_ACTIVE = 12'h018;
    localparam bit [11:0] REG_BANK_SELECT = 12'h050;
    localparam bit [11:0] REG_SUB_CTRL = 12'h060;
    localparam bit [11:0] REG_THRESH_USB = 12'h064;
    localparam bit [11:0] REG_THRESH_LSB = 12'h068;
    localparam bit [11:0] REG_COEF = 12'h800;

    localparam int ST_DROP_USB = 3;
    localparam int ST_DROP_LSB = 4;
    localparam int ST_SAMP_IN_RESET = 16;
    localparam int ST_SUB_IN_RESET = 17;

    // Input samples between epochs; a multiple of 75 and at least 1,200.
    localparam int FIRST_EPOCH = 300;

    // Credits the formatter returns after each rise of fmt_ready in the drop run, so that
    // the first words show the word grid of each buffer. The crossing FIFO delivers 64
    // samples in a fixed pattern of clk_sub cycles, so a word can come one edge late, in the
    // same way in every group of 8 words from the epoch word on.
    localparam int GRID_CREDITS = 8;

    // Edges of clk_sub from the edge that writes a word into an empty output buffer to the
    // edge that raises fmt_*_valid with it: read port, port register.
    localparam int SEND_LATENCY = 2;

    // The buffer holds 512 words, so with GRID_CREDITS words sent the word of this number,
    // counted from the epoch word after a reset, is the first one dropped.
    localparam int FIRST_DROP = 512 + GRID_CREDITS;

    // History run: every even COEF word sets tap 1 to 32767/32768 and tap 0 to 0, and every
    // odd word is 0, so that each output is the input before it. The constant input 100 + j100
    // with Q at 0 and the NCOs at 0 rotates to 100 + j100, which every threshold of 16 codes
    // as 3, while an output of 0 codes as 2.
    localparam bit [31:0] DELAY_WORD = 32'h7FFF_0000;
    localparam bit [31:0] HISTORY_THRESHOLD = 32'h0010_0010;
    localparam bit [32:0] WORD_LIVE_HISTORY = 33'h1_FFFF_FFFF;
    localparam bit [32:0] WORD_CLEARED_HISTORY = 33'h1_FFFF_FFFA;
    localparam bit [32:0] WORD_AFTER_EPOCH = 33'h0_FFFF_FFFF;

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
    real       aclk_period = 26.666;
    real       sub_half = 7.8123;
    int        sub_phase_ps = 0;
    string     test_name = "coef_reset";
    int        error_count = 0;
    bit        setup_done = 1'b0;

    // COEF case: settings, words and the model's formatter words from the epoch on
    logic [35:0] case_words[0:255];
    bit [31:0] sep_usb;
    bit [31:0] sep_lsb;
    bit [31:0] sub_control;
    bit [31:0] thresh_usb;
    bit [31:0] thresh_lsb;
    bit [31:0] identity_word;
    int        coef_word;
    bit [31:0] old_value;
    bit [31:0] new_value;
    int        pattern_words;

    // input stream
    bit [9:0]  sample[4] = '{10'd100, 10'h3BA, 10'd40, 10'd24};
    int        epoch_spacing = 1200;
    bit        running = 1'b0;
    bit        stream_started = 1'b0;
    longint    stream_line = 0;
    longint    sample_limit = 64'h7FFF_FFFF_FFFF_FFFF;
    realtime   stream_start;
    int        epochs_presented = 0;
    realtime   gap_from = 0.0;
    realtime   gap_to = 0.0;

    // clock grids
    realtime   aclk_rise = 0.0;
    realtime   sub_start = 0.0;

    // formatter: words received, credits returned at once or a few after each fmt_ready rise
    bit        credits_at_once = 1'b1;
    int        credits_owed[2] = '{0, 0};
    bit        ready_before = 1'b0;
    bit [32:0] received[2][$];
    realtime   received_edge[2][$];

    // AXI bus
    bit        bus_busy = 1'b0;

    // reporting
    function automatic void note(string message);
        $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_error(string message);
        error_count++;
        if (error_count <= 60) $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_fatal(string message);
        $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
        $display("BENCH FAIL (%0d errors in %s)", error_count + 1, test_name);
        $finish;
    endfunction

    function automatic string response_name(bit [1:0] response);
        return (response == OKAY) ? "OKAY" : (response == SLVERR) ? "SLVERR" : $sformatf("response %0d", response);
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
    // exactly over a run.
    task automatic run_sub_clock();
        longint edges;
        #(real'(sub_phase_ps) / 1000.0);
        sub_start = $realtime;
        edges = 0;
        forever begin
            clk_sub = !clk_sub;
            edges++;
            #(sub_start + real'(edges) * sub_half - $realtime);
        end
    endtask

    always @(posedge aclk) aclk_rise = $realtime;

    // first aclk rising edge at or after a time
    function automatic realtime aclk_edge_after(realtime at);
        real cycles;
        cycles = $ceil((at - aclk_rise) / aclk_period - 1.0e-6);
        if (cycles < 0.0) cycles = 0.0;
        return aclk_rise + cycles * aclk_period;
    endfunction

    // rising edges of clk_sub by number
    function automatic realtime sub_edge_time(longint number);
        return sub_start + real'(2 * number) * sub_half;
    endfunction

    function automatic longint sub_edge_number(realtime at);
        return longint'((at - sub_start) / (2.0 * sub_half) + 0.5);
    endfunction

    // AXI master, one transfer at a time
    task automatic take_bus();
        while (bus_busy) @(negedge aclk);
        bus_busy = 1'b1;
    endtask

    // Write with the address and data handshake on the first aclk edge at or after
    // not_before at which the slave is ready; returns the time of that edge.
    task automatic axi_write_at(input bit [11:0] address, input bit [31:0] data, input realtime not_before,
                                output bit [1:0] response, output realtime handshake);
        bit taken;
        int cycles;
        take_bus();
        @(negedge aclk);
        while ($realtime + aclk_period / 2.0 < not_before - 0.01) @(negedge aclk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 1'b1;
        taken = 1'b0;
        cycles = 0;
        while (!taken) begin
            taken = s_axi_awready && s_axi_wready;
            @(posedge aclk);
            handshake = $realtime;
            @(negedge aclk);
            if (++cycles > 200) bench_fatal($sformatf("write to 0x%03h: no handshake", address));
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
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

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response);
        realtime handshake;
        axi_write_at(address, data, 0.0, response, handshake);
    endtask

    task automatic write_okay(input bit [11:0] address, input bit [31:0] data);
        bit [1:0] response;
        axi_write(address, data, response);
        if (response != OKAY) bench_error($sformatf("write 0x%08h to 0x%03h: %s", data, address, response_name(response)));
    endtask

    // read with the address handshake on the first aclk edge at or after not_before
    task automatic axi_read_at(input bit [11:0] address, input realtime not_before, output realtime handshake,
                               output bit [31:0] data, output bit [1:0] response);
        bit taken;
        int cycles;
        take_bus();
        @(negedge aclk);
        while ($realtime + aclk_period / 2.0 < not_before - 0.01) @(negedge aclk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        s_axi_rready = 1'b1;
        taken = 1'b0;
        cycles = 0;
        while (!taken) begin
            taken = s_axi_arready;
            @(posedge aclk);
            handshake = $realtime;
            @(negedge aclk);
            if (++cycles > 200) bench_fatal($sformatf("read of 0x%03h: no handshake", address));
        end
        s_axi_arvalid = 1'b0;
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

    task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
        realtime handshake;
        bit [1:0] response;
        axi_read_at(address, 0.0, handshake, data, response);
        if (response != OKAY) bench_error($sformatf("read of 0x%03h: %s", address, response_name(response)));
    endtask

    // wait until STATUS shows the domain out of reset
    task automatic wait_running(int status_bit);
        bit [31:0] data;
        int reads;
        reads = 0;
        do begin
            reg_read(REG_STATUS, data);
            if (++reads > 100) bench_fatal($sformatf("STATUS bit %0d stays set", status_bit));
        end while (data[status_bit]);
    endtask

    // one reset pulse at an absolute time
    task automatic reset_pulse(bit sub, realtime at, realtime width);
        if (at > $realtime) #(at - $realtime);
        if (sub) sub_rst_n = 1'b0;
        else samp_rst_n = 1'b0;
        #(width);
        if (sub) sub_rst_n = 1'b1;
        else samp_rst_n = 1'b1;
    endtask

    // input stream: one constant sample per clk_samp cycle, presented half a cycle before
    // its capture edge, with an epoch every epoch_spacing samples
    function automatic realtime epoch_time(int number);
        return stream_start + real'(FIRST_EPOCH + number * epoch_spacing) * samp_period;
    endfunction

    function automatic int next_epoch(realtime after);
        int number;
        number = 0;
        while (epoch_time(number) <= after) number++;
        return number;
    endfunction

    task automatic start_stream();
        running = 1'b1;
        wait (stream_started);
    endtask

    // The stream pauses once sample_limit samples have been presented. Epoch times hold
    // only for a stream that never paused. Valids are low for the capture edges between
    // gap_from and gap_to, which moves no epoch.
    initial begin : stimulus
        realtime capture;
        wait (running);
        @(negedge clk_samp);
        stream_start = $realtime + samp_period / 2.0;
        stream_started = 1'b1;
        stream_line = 0;
        in_i_re = sample[0];
        in_i_im = sample[1];
        in_q_re = sample[2];
        in_q_im = sample[3];
        forever begin
            if (stream_line < sample_limit) begin
                capture = $realtime + samp_period / 2.0;
                in_i_valid = !(capture > gap_from && capture < gap_to);
                in_q_valid = in_i_valid;
                in_epoch = (stream_line >= FIRST_EPOCH) && ((stream_line - FIRST_EPOCH) % epoch_spacing == 0);
                if (in_epoch) epochs_presented++;
                stream_line++;
            end else begin
                in_i_valid = 1'b0;
                in_q_valid = 1'b0;
                in_epoch = 1'b0;
            end
            @(negedge clk_samp);
        end
    end

    // formatter side
    always @(negedge clk_sub) begin : formatter
        if (fmt_ready && !ready_before) begin
            credits_owed[0] = credits_at_once ? 64 : GRID_CREDITS;
            credits_owed[1] = credits_owed[0];
        end
        if (!fmt_ready) begin
            credits_owed[0] = 0;
            credits_owed[1] = 0;
        end
        ready_before = fmt_ready;
        if (fmt_usb_valid) begin
            received[0].push_back({fmt_usb_epoch, fmt_usb_data});
            received_edge[0].push_back($realtime - sub_half);
            if (credits_at_once) credits_owed[0]++;
        end
        if (fmt_lsb_valid) begin
            received[1].push_back({fmt_lsb_epoch, fmt_lsb_data});
            received_edge[1].push_back($realtime - sub_half);
            if (credits_at_once) credits_owed[1]++;
        end
        fmt_usb_credit = credits_owed[0] > 0;
        fmt_lsb_credit = credits_owed[1] > 0;
        if (credits_owed[0] > 0) credits_owed[0]--;
        if (credits_owed[1] > 0) credits_owed[1]--;
    end

    function automatic void clear_received();
        for (int sb = 0; sb < 2; sb++) begin
            received[sb].delete();
            received_edge[sb].delete();
        end
    endfunction

    task automatic power_up();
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
        note("resets released");
    endtask

    // wait until the copies of the coming epoch have settled and every group reads clean and unarmed
    task automatic wait_all_clean(string where);
        bit [31:0] data;
        int epoch;
        epoch = next_epoch($realtime);
        while ($realtime < epoch_time(epoch) + 600.0 * samp_period) @(negedge aclk);
        reg_read(REG_ARM, data);
        if (data != 32'h0) bench_error($sformatf("%s: ARM 0x%08h after the copies of epoch %0d, expected 0", where, data, epoch));
    endtask

    // load the COEF case
    task automatic load_coef_case();
        for (int j = 0; j < 256; j++) case_words[j] = 36'h0;
        $readmemh("tests/cases/register_resets/coef_reset.hex", case_words);
        sep_usb = case_words[0][31:0];
        sep_lsb = case_words[1][31:0];
        sub_control = case_words[2][31:0];
        thresh_usb = case_words[3][31:0];
        thresh_lsb = case_words[4][31:0];
        for (int j = 0; j < 4; j++) sample[j] = case_words[5 + j][9:0];
        identity_word = case_words[9][31:0];
        coef_word = int'(case_words[10]);
        old_value = case_words[11][31:0];
        new_value = case_words[12][31:0];
        pattern_words = int'(case_words[13]);
        if (pattern_words == 0 || 14 + 4 * pattern_words > 256) bench_fatal("no usable case in tests/cases/register_resets/coef_reset.hex");
    endtask

    // shadows, the inactive bank 1 and every group armed for the first epoch
    task automatic configure_coef_case();
        note($sformatf("configuration: bank 1 as identity, word %0d 0x%08h", coef_word, old_value));
        write_okay(REG_SEP_USB, sep_usb);
        write_okay(REG_SEP_LSB, sep_lsb);
        write_okay(REG_SUB_CTRL, sub_control);
        write_okay(REG_THRESH_USB, thresh_usb);
        write_okay(REG_THRESH_LSB, thresh_lsb);
        fill_bank();
        write_okay(REG_BANK_SELECT, 32'h1);
        write_okay(REG_ARM, 32'h1F);
        start_stream();
        wait_all_clean("after the first epoch");
    endtask

    // write the identity pattern and the old word into the inactive bank
    task automatic fill_bank();
        for (int w = 0; w < 128; w++) write_okay(REG_COEF + 12'(4 * w), (w == coef_word) ? old_value : identity_word);
    endtask

    // Take the words from the first epoch word received on, and compare them with the
    // model's words for the old and the new word.
    task automatic take_pattern(int epoch, output bit matches_old, output bit matches_new);
        int first[2];
        for (int sb = 0; sb < 2; sb++) begin
            first[sb] = -1;
            while (first[sb] < 0 || received[sb].size() < first[sb] + pattern_words) begin
                @(negedge clk_sub);
                if (first[sb] < 0) begin
                    foreach (received[sb][j]) begin
                        if (received[sb][j][32] && first[sb] < 0) first[sb] = j;
                    end
                end
                if ($realtime > epoch_time(epoch) + 10000.0) bench_fatal("no words after the epoch");
            end
        end
        matches_old = 1'b1;
        matches_new = 1'b1;
        for (int sb = 0; sb < 2; sb++) begin
            for (int j = 0; j < pattern_words; j++) begin
                if (received[sb][first[sb] + j] != case_words[14 + sb * pattern_words + j][32:0]) matches_old = 1'b0;
                if (received[sb][first[sb] + j] != case_words[14 + (2 + sb) * pattern_words + j][32:0]) matches_new = 1'b0;
            end
        end
    endtask

    function automatic string pattern_name(bit matches_old, bit matches_new);
        return matches_new ? "written" : (matches_old ? "unchanged" : "neither value");
    endfunction

    // run coef_reset: COEF writes with a clk_samp reset falling near their handshake
    task automatic run_coef_reset();
        bit [1:0] race_response;
        realtime handshake;
        realtime target;
        realtime fall;
        int epoch;
        bit matches_old;
        bit matches_new;
        int okay_count;
        int slverr_count;
        string outcome;

        load_coef_case();
        configure_coef_case();

        okay_count = 0;
        slverr_count = 0;
        for (int step = -8; step <= 17; step++) begin
            // return to bank 0 with group 3 dirty, so that no reset arms it
            write_okay(REG_BANK_SELECT, 32'h1);
            reset_pulse(1'b0, $realtime + 5.0, 200.0);
            wait_running(ST_SAMP_IN_RESET);
            write_okay(REG_COEF + 12'(4 * coef_word), old_value);

            // the write under test, with samp_rst_n falling at an offset from its handshake edge
            target = aclk_edge_after($realtime + 8.0 * aclk_period);
            fall = target + real'(step) * aclk_period / 4.0 + 0.9;
            fork
                reset_pulse(1'b0, fall, 200.0);
                axi_write_at(REG_COEF + 12'(4 * coef_word), new_value, target, race_response, handshake);
            join
            if (handshake - target > 0.01 || target - handshake > 0.01) begin
                bench_error($sformatf("bench: COEF handshake at %0.3f ns, planned at %0.3f ns", handshake, target));
            end
            wait_running(ST_SAMP_IN_RESET);

            // make bank 1 active at the next epoch, keeping the arm clear of an epoch
            epoch = next_epoch($realtime);
            if (epoch_time(epoch) - $realtime < 100.0 * samp_period) begin
                while ($realtime < epoch_time(epoch) + 100.0 * samp_period) @(negedge aclk);
            end
            write_okay(REG_ARM, 32'h08);
            clear_received();
            epoch = next_epoch($realtime);
            take_pattern(epoch, matches_old, matches_new);
            outcome = pattern_name(matches_old, matches_new);
            note($sformatf("fall %7.3f ns after the handshake: %s, word %s", fall - handshake, response_name(race_response), outcome));

            // SLVERR leaves the word as it was, OKAY has written it
            if (race_response == SLVERR && !matches_old) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: SLVERR, yet the resampler shows word %0d %s",
                                      fall - handshake, coef_word, outcome));
            end
            if (race_response == OKAY && !matches_new) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: OKAY, yet the resampler shows word %0d %s",
                                      fall - handshake, coef_word, outcome));
            end
            if (race_response != OKAY && race_response != SLVERR) bench_error($sformatf("COEF write: %s", response_name(race_response)));

            // a write handshaken before the fall is taken, one a cycle or more after it is refused
            if (fall > handshake && race_response != OKAY) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: %s", fall - handshake, response_name(race_response)));
            end
            if (fall <= handshake - aclk_period && race_response != SLVERR) begin
                bench_error($sformatf("fall %0.3f ns before the handshake: %s", handshake - fall, response_name(race_response)));
            end
            if (race_response == OKAY) okay_count++;
            else slverr_count++;
        end
        note($sformatf("%0d COEF writes answered OKAY and %0d SLVERR", okay_count, slverr_count));
    endtask

    // registers of a group in the order of the writes under test, and their writable bits
    function automatic bit [11:0] group_register(int group, int index);
        case (group)
            0: return index == 0 ? REG_SEP_USB : REG_SEP_LSB;
            1: case (index)
                0: return REG_USB_RATE_LO;
                1: return REG_USB_RATE_HI;
                2: return REG_USB_PHASE;
                default: return REG_USB_RATE_CHANGE;
            endcase
            2: case (index)
                0: return REG_LSB_RATE_LO;
                1: return REG_LSB_RATE_HI;
                2: return REG_LSB_PHASE;
                default: return REG_LSB_RATE_CHANGE;
            endcase
            3: return REG_BANK_SELECT;
            default: case (index)
                0: return REG_THRESH_USB;
                1: return REG_THRESH_LSB;
                default: return REG_SUB_CTRL;
            endcase
        endcase
    endfunction

    function automatic int group_writes(int group);
        case (group)
            0: return 2;
            3: return 2;
            4: return 3;
            default: return 4;
        endcase
    endfunction

    function automatic bit [31:0] field_mask(bit [11:0] address);
        case (address)
            REG_SEP_USB, REG_SEP_LSB: return 32'h3FFF_3FFF;
            REG_BANK_SELECT: return 32'h0000_0001;
            REG_SUB_CTRL: return 32'h0000_0107;
            default: return 32'hFFFF_FFFF;
        endcase
    endfunction

    // shadow values as the bench wrote them
    bit [31:0] shadow[bit [11:0]];

    function automatic bit [31:0] trial_value(int group, int index, int trial);
        bit [31:0] value;
        value = 32'h9E37_79B9 * (trial * 8 + index + 1) ^ (32'h1000_0001 * group);
        if (group == 3) value = 32'(trial % 2);
        if (group == 4 && index == 2) value = 32'h100 | 32'(trial % 8);
        return value & field_mask(group_register(group, index));
    endfunction

    // One trial: a clean, unarmed group is written back to back, the first write handshaken
    // delay after the fall of its domain's reset. Either the first write is taken and the
    // group is left dirty and unarmed, or every write is refused and the group is armed with
    // its old values.
    int trials = 0;

    task automatic rearm_trial(int group, real delay);
        bit sub;
        bit [1:0] response[4];
        bit [31:0] value[4];
        bit [31:0] data;
        realtime handshake;
        realtime target;
        realtime fall;
        bit taken;
        bit consistent;
        string outcome;

        sub = (group == 4);
        for (int r = 0; r < group_writes(group); r++) value[r] = trial_value(group, r, trials);
        trials++;

        // place the fall of the reset, then the first handshake after it
        target = aclk_edge_after($realtime + 10.0 * aclk_period);
        fall = target - delay;
        fork
            reset_pulse(sub, fall, 300.0);
            begin
                axi_write_at(group_register(group, 0), value[0], target, response[0], handshake);
                for (int r = 1; r < group_writes(group); r++) axi_write(group_register(group, r), value[r], response[r]);
            end
        join
        if (handshake - target > 0.01 || target - handshake > 0.01) begin
            bench_error($sformatf("bench: handshake at %0.3f ns, planned at %0.3f ns", handshake, target));
        end
        wait_running(sub ? ST_SUB_IN_RESET : ST_SAMP_IN_RESET);

        // judge the responses, ARM and the shadows together
        taken = (response[0] == OKAY);
        consistent = 1'b1;
        for (int r = 1; r < group_writes(group); r++) begin
            if (response[r] != response[0]) consistent = 1'b0;
        end
        reg_read(REG_ARM, data);
        outcome = $sformatf("%s", response_name(response[0]));
        for (int r = 1; r < group_writes(group); r++) outcome = {outcome, " ", response_name(response[r])};
        note($sformatf("group %0d, handshake %0.2f aclk cycles after the fall: %s, ARM 0x%08h",
                       group, (handshake - fall) / aclk_period, outcome, data));
        if (!consistent) bench_error($sformatf("group %0d, handshake %0.3f ns after the fall: responses %s", group, handshake - fall, outcome));
        if (taken && (data[group] || !data[8 + group])) begin
            bench_error($sformatf("group %0d taken %0.3f ns after the fall, yet ARM 0x%08h", group, handshake - fall, data));
        end
        if (!taken && (!data[group] || data[8 + group])) begin
            bench_error($sformatf("group %0d refused %0.3f ns after the fall, yet ARM 0x%08h", group, handshake - fall, data));
        end
        for (int r = 0; r < group_writes(group); r++) begin
            if (response[r] == OKAY) shadow[group_register(group, r)] = value[r];
        end
        for (int r = 0; r < group_writes(group); r++) begin
            reg_read(group_register(group, r), data);
            if ((data & field_mask(group_register(group, r))) != shadow[group_register(group, r)]) begin
                bench_error($sformatf("group %0d: 0x%03h reads 0x%08h, expected 0x%08h", group, group_register(group, r),
                                      data, shadow[group_register(group, r)]));
            end
        end

        // without metastability a write up to two aclk cycles after the fall is taken
        if (taken != (handshake - fall < 2.0 * aclk_period)) begin
            bench_error($sformatf("group %0d %s %0.3f ns after the fall", group, taken ? "taken" : "refused", handshake - fall));
        end

        // arm a written group, so that the next epoch leaves it clean
        if (taken) write_okay(REG_ARM, 32'h1 << group);
    endtask

    // run rearm: writes to clean groups near the fall of samp_rst_n and sub_rst_n
    task automatic run_rearm();
        real delays[$];
        int samp_groups[$];
        real samp_delays[$];
        real sub_delays[$];

        // shadows of every group, armed for the first epoch
        epoch_spacing = 2400;
        for (int g = 0; g < 5; g++) begin
            for (int r = 0; r < group_writes(g); r++) begin
                shadow[group_register(g, r)] = trial_value(g, r, 1000 + g);
                write_okay(group_register(g, r), shadow[group_register(g, r)]);
            end
        end
        write_okay(REG_ARM, 32'h1F);
        start_stream();
        wait_all_clean("after the first epoch");

        // the USB NCO group and group 4 over the whole window, the other groups around its middle
        for (int step = 1; step <= 13; step++) delays.push_back(real'(step) * aclk_period / 4.0 - 0.9);
        foreach (delays[j]) begin
            samp_groups.push_back(1);
            samp_delays.push_back(delays[j]);
            sub_delays.push_back(delays[j]);
        end
        for (int g = 0; g < 4; g++) begin
            if (g == 1) continue;
            for (int step = 4; step <= 10; step++) begin
                samp_groups.push_back(g);
                samp_delays.push_back(real'(step) * aclk_period / 4.0 - 0.9);
            end
        end

        // one clk_samp trial and at most one clk_sub trial between two epochs
        foreach (samp_groups[j]) begin
            rearm_trial(samp_groups[j], samp_delays[j]);
            if (j < sub_delays.size()) rearm_trial(4, sub_delays[j]);
            wait_all_clean($sformatf("after trial %0d", j));
        end
        note($sformatf("%0d trials", trials));
    endtask

    // clk_sub edge that writes or drops word number of a buffer, counted from the epoch word
    function automatic realtime word_edge(longint epoch_edge, int lateness[8], int number);
        return sub_edge_time(epoch_edge + 8 * number + lateness[number % 8]);
    endfunction

    // Find the word grid of each buffer from the words that the credits let through after
    // a clk_sub reset. Both buffers must write on one grid.
    task automatic find_word_grid(output longint epoch_edge, output int lateness[8]);
        longint first_edge[2];
        int late[2][8];
        while (received[0].size() < GRID_CREDITS || received[1].size() < GRID_CREDITS) @(negedge clk_sub);
        for (int sb = 0; sb < 2; sb++) begin
            if (!received[sb][0][32]) bench_error($sformatf("sideband %0d: first word after the reset is no epoch word", sb));
            first_edge[sb] = sub_edge_number(received_edge[sb][0]) - SEND_LATENCY;
            for (int j = 0; j < GRID_CREDITS; j++) begin
                late[sb][j] = int'(sub_edge_number(received_edge[sb][j]) - SEND_LATENCY - first_edge[sb] - 8 * j);
                if (late[sb][j] < -1 || late[sb][j] > 1) begin
                    bench_error($sformatf("sideband %0d: word %0d %0d clk_sub edges off its grid", sb, j, late[sb][j]));
                end
            end
        end
        if (first_edge[0] != first_edge[1] || late[0] != late[1]) bench_error("the two buffers write on different grids");
        epoch_edge = first_edge[0];
        lateness = late[0];
    endtask

    // read a drop count after the drop of a word, while no later drop is on its way
    task automatic read_drop_count(int sb, longint epoch_edge, int lateness[8], int word, output bit [31:0] count);
        realtime handshake;
        bit [1:0] response;
        axi_read_at(sb ? REG_DROP_LSB : REG_DROP_USB, word_edge(epoch_edge, lateness, word) + 110.0, handshake, count, response);
        if (handshake >= word_edge(epoch_edge, lateness, word + 1) + 80.0) bench_error("bench: drop count read too late");
        if (response != OKAY) bench_error($sformatf("DROP_COUNT read: %s", response_name(response)));
    endtask

    // run drop_reset: clk_sub resets shortly after a word dropped by each full output buffer
    task automatic run_drop_reset();
        real delays[$];
        longint epoch_edge;
        int lateness[8];
        int reference_word;
        realtime fall;
        realtime width;
        bit [31:0] count_before[2];
        bit [31:0] count_after[2];
        int later;
        int expected[2];
        int cycle;
        string direction;

        write_okay(REG_ARM, 32'h1F);
        start_stream();

        // Every word dropped before the fall must be counted once, however close to it.
        for (int j = 0; j < 8; j++) delays.push_back(56.0 + 6.0 * j + 0.37);
        for (int j = 0; j < 7; j++) delays.push_back(12.0 + 6.0 * j + 0.37);
        for (int j = 0; j < 4; j++) delays.push_back(0.5 + 2.5 * j);

        cycle = 0;
        count_after = '{32'h0, 32'h0};
        for (int trial = 0; trial < 2 * delays.size(); trial++) begin
            find_word_grid(epoch_edge, lateness);

            // Count drops up to a word well into the dropping, read where no drop is on its way.
            // The word moves from trial to trial, so that the drops meet aclk at other phases.
            reference_word = FIRST_DROP + 40 + trial % 6;
            for (int sb = 0; sb < 2; sb++) begin
                read_drop_count(sb, epoch_edge, lateness, reference_word + sb, count_before[sb]);
                if (count_before[sb] - count_after[sb] != 32'(reference_word + sb - FIRST_DROP + 1)) begin
                    bench_error($sformatf("%s: %0d words dropped since the reset, %0d expected", sb ? "LSB" : "USB",
                                          count_before[sb] - count_after[sb], reference_word + sb - FIRST_DROP + 1));
                end
            end

            // reset a short time after the last drop; the toggle rose there in every other trial
            later = 3;
            fall = word_edge(epoch_edge, lateness, reference_word + later) + delays[trial % delays.size()];
            if (fall >= word_edge(epoch_edge, lateness, reference_word + later + 1)) bench_error("bench: reset after the next drop");
            width = (trial % 5 == 4) ? 6.0 : 500.0;
            direction = ((reference_word + later - FIRST_DROP + 1) % 2 == 1) ? "rose" : "fell";
            reset_pulse(1'b1, fall, width);
            clear_received();
            wait_running(ST_SUB_IN_RESET);
            for (int sb = 0; sb < 2; sb++) begin
                reg_read(sb ? REG_DROP_LSB : REG_DROP_USB, count_after[sb]);
                expected[sb] = later - sb;
            end

            // every drop up to the fall counted once
            for (int sb = 0; sb < 2; sb++) begin
                note($sformatf("%s: reset %0.2f ns after a drop (toggle %s), %0.0f ns low: %0d of %0d drops counted",
                               sb ? "LSB" : "USB", delays[trial % delays.size()], direction, width,
                               count_after[sb] - count_before[sb], expected[sb]));
                if (count_after[sb] - count_before[sb] != expected[sb]) begin
                    bench_error($sformatf("%s: reset %0.2f ns after a drop: %0d drops counted, %0d made", sb ? "LSB" : "USB",
                                          delays[trial % delays.size()], count_after[sb] - count_before[sb], expected[sb]));
                end
            end
            cycle++;
        end
        note($sformatf("%0d resets, every drop counted", cycle));
    endtask

    task automatic aclk_reset_pulse(realtime at, realtime width);
        if (at < $realtime) bench_error("bench: aresetn pulse placed in the past");
        if (at > $realtime) #(at - $realtime);
        aresetn = 1'b0;
        #(width);
        aresetn = 1'b1;
    endtask

    // Refill both buffers after a clk_sub reset and check the first drops, then check a
    // drop 10 aclk cycles or more after the rise of an aresetn pulse of its own. The stream
    // is then paused where the drop toggles rest at 1. A toggle follows from its value after
    // the last reset and the number of words dropped since, which the word grid gives up to
    // the last read and the drop count after it.
    task automatic drop_until_toggles_high(bit toggle_after_reset, int trial);
        longint epoch_edge;
        int lateness[8];
        int reference_word;
        int late_word;
        realtime rise;
        real lead;
        bit [31:0] count[2];
        bit [31:0] preceding[2];
        bit [31:0] following[2];
        int dropped[2];
        bit toggle[2];

        // resume the stream and take the grid
        sample_limit = 64'h7FFF_FFFF_FFFF_FFFF;
        find_word_grid(epoch_edge, lateness);

        // first drops after the reset
        reference_word = FIRST_DROP + trial % 3;
        for (int sb = 0; sb < 2; sb++) begin
            read_drop_count(sb, epoch_edge, lateness, reference_word + sb, count[sb]);
            if (count[sb] != 32'(reference_word + sb - FIRST_DROP + 1)) begin
                bench_error($sformatf("%s: %0d drops counted after the reset, %0d made", sb ? "LSB" : "USB", count[sb],
                                      reference_word + sb - FIRST_DROP + 1));
            end
        end

        // aresetn alone, with a drop a set time after its rise
        late_word = reference_word + 16;
        lead = 10.0 + 0.2 * real'(trial % 4);
        rise = word_edge(epoch_edge, lateness, late_word) - lead * aclk_period;
        aclk_reset_pulse(rise - 20.0 * aclk_period, 20.0 * aclk_period);
        for (int sb = 0; sb < 2; sb++) begin
            read_drop_count(sb, epoch_edge, lateness, late_word + 2 * sb - 1, preceding[sb]);
            read_drop_count(sb, epoch_edge, lateness, late_word + 2 * sb, following[sb]);
            if (following[sb] - preceding[sb] != 32'd1) begin
                bench_error($sformatf("%s: word dropped %0.2f aclk cycles after aresetn rose counted %0d times",
                                      sb ? "LSB" : "USB", (word_edge(epoch_edge, lateness, late_word + 2 * sb) - rise) / aclk_period,
                                      following[sb] - preceding[sb]));
            end
        end

        // pause, and feed a few samples at a time until both toggles are at 1
        sample_limit = stream_line;
        for (int feeds = 0; feeds <= 20; feeds++) begin
            #(2000.0);
            for (int sb = 0; sb < 2; sb++) begin
                reg_read(sb ? REG_DROP_LSB : REG_DROP_USB, count[sb]);
                dropped[sb] = late_word + 2 * sb - FIRST_DROP + 1 + int'(count[sb] - following[sb]);
                toggle[sb] = toggle_after_reset ^ dropped[sb][0];
            end
            if (dropped[0] != dropped[1]) bench_error($sformatf("USB dropped %0d words, LSB %0d", dropped[0], dropped[1]));
            if (toggle[0] && toggle[1]) break;
            if (feeds == 20) bench_fatal("the drop toggles stay at 0");
            sample_limit = stream_line + 12;
        end
        note($sformatf("%0d words dropped since the reset, the drop %0.2f aclk cycles after aresetn rose counted %0d times",
                       dropped[0], lead, following[0] - preceding[0]));
    endtask

    // One reset with the drop toggles at 1 and no word dropped after it: aresetn low for
    // 20 aclk cycles with sub_rst_n falling offset cycles after it rises, or a one-cycle
    // aresetn pulse inside a clk_sub reset. The toggles are cleared when sub_rst_n falls
    // before the retimed aclk reset ends, on the second aclk edge after aresetn rises.
    task automatic guard_trial(real offset, real rise_phase, bit pulse, output bit cleared);
        realtime edge_before;
        realtime rise;
        realtime sub_fall;
        bit [31:0] count[2];
        bit [31:0] status;
        string shape;

        edge_before = aclk_edge_after($realtime + 40.0 * aclk_period);
        rise = edge_before + rise_phase;
        if (pulse) begin
            sub_fall = rise - aclk_period - 100.0;
            fork
                reset_pulse(1'b1, sub_fall, 400.0);
                aclk_reset_pulse(rise - aclk_period, aclk_period);
            join
            cleared = 1'b1;
            shape = "one-cycle aresetn pulse inside sub_rst_n";
        end else begin
            sub_fall = rise + offset * aclk_period;
            fork
                aclk_reset_pulse(rise - 20.0 * aclk_period, 20.0 * aclk_period);
                reset_pulse(1'b1, sub_fall, 300.0);
            join
            cleared = sub_fall < edge_before + 2.0 * aclk_period;
            shape = $sformatf("sub_rst_n %5.2f aclk cycles after aresetn", offset);
        end
        clear_received();
        wait_running(ST_SUB_IN_RESET);

        // no drop counted and no DROP set
        for (int sb = 0; sb < 2; sb++) reg_read(sb ? REG_DROP_LSB : REG_DROP_USB, count[sb]);
        reg_read(REG_STATUS, status);
        note($sformatf("%s, aresetn %0.2f aclk cycles after an edge, toggles %s: DROP_COUNT %0d %0d, STATUS 0x%05h",
                       shape, rise_phase / aclk_period, cleared ? "cleared" : "kept", count[0], count[1], status));
        if (count[0] != 0 || count[1] != 0 || status[ST_DROP_USB] || status[ST_DROP_LSB]) begin
            bench_error($sformatf("%s: DROP_COUNT_USB %0d, DROP_COUNT_LSB %0d, STATUS 0x%05h with no word dropped",
                                  shape, count[0], count[1], status));
        end
    endtask

    // run drop_guard: resets of aclk and clk_sub that overlap while the drop toggles are at 1
    task automatic run_drop_guard();
        real offsets[$];
        real phases[$];
        bit pulses[$];
        bit cleared;

        // sweep sub_rst_n at two phases of aresetn, then pulses
        for (int p = 0; p < 2; p++) begin
            for (int step = -4; step <= 6; step++) begin
                offsets.push_back(real'(step) / 4.0);
                phases.push_back(p ? 0.6 * aclk_period : 0.3);
                pulses.push_back(1'b0);
            end
            offsets.push_back(0.0);
            phases.push_back(p ? 0.45 * aclk_period : 0.3);
            pulses.push_back(1'b1);
        end

        write_okay(REG_ARM, 32'h1F);
        start_stream();
        cleared = 1'b1;
        foreach (offsets[j]) begin
            drop_until_toggles_high(!cleared, j);
            guard_trial(offsets[j], phases[j], pulses[j], cleared);
        end
        drop_until_toggles_high(!cleared, offsets.size());
        note($sformatf("%0d overlapping resets", offsets.size()));
    endtask

    // Write ARM where no epoch is near, so that the copy comes at the next epoch and the
    // first epoch word received after the write is that epoch's.
    task automatic arm_between_epochs(bit [31:0] groups, output int epoch);
        epoch = next_epoch($realtime);
        if (epoch_time(epoch) - $realtime < 150.0 * samp_period || $realtime - epoch_time(epoch - 1) < 150.0 * samp_period) begin
            while ($realtime < epoch_time(epoch) + 150.0 * samp_period) @(negedge aclk);
        end
        write_okay(REG_ARM, groups);
        clear_received();
        epoch = next_epoch($realtime);
    endtask

    // run coef_clean: COEF writes to bank 0 while bank 1 is active from a clean group 3,
    // with samp_rst_n falling near their handshake
    task automatic run_coef_clean();
        real offsets[$];
        bit [1:0] race_response;
        bit [31:0] data;
        realtime handshake;
        realtime target;
        realtime fall;
        int epoch;
        bit active_old;
        bit active_new;
        bit inactive_old;
        bit inactive_new;
        int okay_count;
        int slverr_count;

        // both banks hold the old word, bank 1 is active
        load_coef_case();
        configure_coef_case();
        fill_bank();
        note("bank 0 filled as bank 1, bank 1 active");

        // Quarter aclk cycles from the handshake, 0.3 ns late, and 0.37 ns early next to the
        // issue edge and the edge after it.
        for (int step = -2; step <= 9; step++) offsets.push_back(real'(step) * aclk_period / 4.0 + 0.3);
        offsets.push_back(2.0 * aclk_period - 0.37);
        offsets.push_back(2.5 * aclk_period - 0.37);

        okay_count = 0;
        slverr_count = 0;
        foreach (offsets[trial]) begin
            // bank 1 active from a clean group 3, old word in bank 0
            write_okay(REG_COEF + 12'(4 * coef_word), old_value);
            reg_read(REG_ARM, data);
            if (data != 32'h0) bench_error($sformatf("ARM 0x%08h before the write, expected 0", data));
            reg_read(REG_BANK_ACTIVE, data);
            if (data != 32'h1) bench_error($sformatf("BANK_ACTIVE 0x%08h before the write, expected 1", data));

            // the write under test, with samp_rst_n falling at an offset from its handshake edge
            target = aclk_edge_after($realtime + 8.0 * aclk_period);
            fall = target + offsets[trial];
            fork
                reset_pulse(1'b0, fall, 200.0);
                axi_write_at(REG_COEF + 12'(4 * coef_word), new_value, target, race_response, handshake);
            join
            if (handshake - target > 0.01 || target - handshake > 0.01) begin
                bench_error($sformatf("bench: COEF handshake at %0.3f ns, planned at %0.3f ns", handshake, target));
            end
            wait_running(ST_SAMP_IN_RESET);

            // the reset armed group 3 again, so bank 1 returns at the next epoch
            clear_received();
            epoch = next_epoch($realtime);
            take_pattern(epoch, active_old, active_new);

            // select bank 0 to see where the word went
            write_okay(REG_BANK_SELECT, 32'h0);
            arm_between_epochs(32'h08, epoch);
            take_pattern(epoch, inactive_old, inactive_new);
            note($sformatf("fall %7.3f ns after the handshake: %s, bank 1 %s, bank 0 %s", fall - handshake,
                           response_name(race_response), pattern_name(active_old, active_new),
                           pattern_name(inactive_old, inactive_new)));

            // bank 1 never changes, bank 0 takes the word exactly when the write answers OKAY
            if (!active_old) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: %s, yet bank 1 shows word %0d %s", fall - handshake,
                                      response_name(race_response), coef_word, pattern_name(active_old, active_new)));
            end
            if (race_response == OKAY && !inactive_new) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: OKAY, yet bank 0 shows word %0d %s",
                                      fall - handshake, coef_word, pattern_name(inactive_old, inactive_new)));
            end
            if (race_response == SLVERR && !inactive_old) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: SLVERR, yet bank 0 shows word %0d %s",
                                      fall - handshake, coef_word, pattern_name(inactive_old, inactive_new)));
            end
            if (race_response != OKAY && race_response != SLVERR) bench_error($sformatf("COEF write: %s", response_name(race_response)));
            if (fall > handshake && race_response != OKAY) begin
                bench_error($sformatf("fall %0.3f ns after the handshake: %s", fall - handshake, response_name(race_response)));
            end
            if (fall <= handshake - aclk_period && race_response != SLVERR) begin
                bench_error($sformatf("fall %0.3f ns before the handshake: %s", handshake - fall, response_name(race_response)));
            end
            if (race_response == OKAY) okay_count++;
            else slverr_count++;

            // restore bank 1, then return to it with group 3 clean
            write_okay(REG_COEF + 12'(4 * coef_word), old_value);
            write_okay(REG_BANK_SELECT, 32'h1);
            arm_between_epochs(32'h08, epoch);
            wait_all_clean($sformatf("after the return to bank 1 in trial %0d", trial));
        end
        note($sformatf("%0d COEF writes answered OKAY and %0d SLVERR", okay_count, slverr_count));
    endtask

    // Take the first epoch word received and the seven words after it.
    task automatic take_epoch_words(int epoch, output bit [32:0] words[2][8]);
        int first[2];
        for (int sb = 0; sb < 2; sb++) begin
            first[sb] = -1;
            while (first[sb] < 0 || received[sb].size() < first[sb] + 8) begin
                @(negedge clk_sub);
                if (first[sb] < 0) begin
                    foreach (received[sb][j]) begin
                        if (received[sb][j][32] && first[sb] < 0) first[sb] = j;
                    end
                end
                if ($realtime > epoch_time(epoch) + 10000.0) bench_fatal($sformatf("no words after epoch %0d", epoch));
            end
            for (int j = 0; j < 8; j++) words[sb][j] = received[sb][first[sb] + j];
        end
    endtask

    // compare the words of an epoch with the expected epoch word and seven full words
    function automatic int check_epoch_words(bit [32:0] words[2][8], bit [32:0] epoch_word, string where);
        int wrong;
        wrong = 0;
        for (int sb = 0; sb < 2; sb++) begin
            for (int j = 0; j < 8; j++) begin
                if (words[sb][j] != ((j == 0) ? epoch_word : WORD_AFTER_EPOCH)) begin
                    bench_error($sformatf("%s: %s word %0d is 0x%09h, expected 0x%09h", where, sb ? "LSB" : "USB", j,
                                          words[sb][j], (j == 0) ? epoch_word : WORD_AFTER_EPOCH));
                    wrong++;
                end
            end
        end
        return wrong;
    endfunction

    // run history_reset: the output at a restart epoch that follows a clk_samp reset closely
    // must take no sample of the time before the reset from the resampler history
    task automatic run_history_reset();
        real leads[4] = '{2.5, 3.5, 8.5, 30.5};
        bit gapped[4] = '{1'b0, 1'b1, 1'b1, 1'b1};
        bit [32:0] words[2][8];
        realtime rise;
        realtime fall;
        int epoch;
        int wrong;
        string valid_text;

        // constant input, every active value 0 except bank 1, thresholds of 16 held
        note("configuration: delay bank in both banks, input 100 + j100, thresholds 16");
        sample = '{10'd100, 10'd100, 10'd0, 10'd0};
        write_okay(REG_SEP_USB, 32'h0);
        write_okay(REG_SEP_LSB, 32'h0);
        for (int r = 0; r < 4; r++) begin
            write_okay(REG_USB_PHASE + 12'(4 * r), 32'h0);
            write_okay(REG_LSB_PHASE + 12'(4 * r), 32'h0);
        end
        write_okay(REG_SUB_CTRL, 32'h100);
        write_okay(REG_THRESH_USB, HISTORY_THRESHOLD);
        write_okay(REG_THRESH_LSB, HISTORY_THRESHOLD);
        for (int w = 0; w < 128; w++) write_okay(REG_COEF + 12'(4 * w), (w % 2 == 0) ? DELAY_WORD : 32'h0);
        write_okay(REG_BANK_SELECT, 32'h1);
        write_okay(REG_ARM, 32'h1F);
        start_stream();
        wait_all_clean("after the first epoch");
        for (int w = 0; w < 128; w++) write_okay(REG_COEF + 12'(4 * w), (w % 2 == 0) ? DELAY_WORD : 32'h0);

        // check the delay bank at an epoch with no reset before it
        clear_received();
        epoch = next_epoch($realtime + 100.0 * samp_period);
        take_epoch_words(epoch, words);
        wrong = check_epoch_words(words, WORD_LIVE_HISTORY, $sformatf("epoch %0d without a reset", epoch));
        note($sformatf("epoch %0d without a reset: epoch words 0x%09h 0x%09h, %0d words wrong", epoch, words[0][0],
                       words[1][0], wrong));

        // Release samp_rst_n a few cycles before an epoch. A rise 2.5 cycles before it makes
        // the epoch the first sample taken, at the third edge, with valid high throughout. The
        // later rises keep valid low from the fall up to the epoch.
        foreach (leads[trial]) begin
            epoch = next_epoch($realtime + 100.0 * samp_period);
            rise = epoch_time(epoch) - leads[trial] * samp_period;
            fall = rise - 200.0;
            gap_from = gapped[trial] ? fall : 0.0;
            gap_to = gapped[trial] ? epoch_time(epoch) - samp_period / 2.0 : 0.0;
            clear_received();
            reset_pulse(1'b0, fall, 200.0);
            take_epoch_words(epoch, words);
            wrong = check_epoch_words(words, WORD_CLEARED_HISTORY,
                                      $sformatf("epoch %0d, samp_rst_n rose %0.1f cycles before", epoch, leads[trial]));
            valid_text = gapped[trial] ? "low from the fall" : "high throughout";
            note($sformatf("samp_rst_n rose %4.1f cycles before epoch %0d, valid %s: epoch words 0x%09h 0x%09h, %0d words wrong",
                           leads[trial], epoch, valid_text, words[0][0], words[1][0], wrong));
            wait_all_clean($sformatf("after trial %0d", trial));
        end
    endtask

    initial begin : main
        real period;
        if ($value$plusargs("period_ns=%f", period)) samp_period = period;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("sub_phase_ps=%d", sub_phase_ps));
        aclk_period = 2.0 * samp_period;
        sub_half = samp_period * 75.0 / 128.0;
        note($sformatf("run %s: clk_samp %0.3f ns, clk_sub at phase %0d ps", test_name, samp_period, sub_phase_ps));

        credits_at_once = (test_name != "drop_reset" && test_name != "drop_guard");
        setup_done = 1'b1;
        power_up();
        case (test_name)
            "coef_reset": run_coef_reset();
            "rearm": run_rearm();
            "drop_reset": run_drop_reset();
            "drop_guard": run_drop_guard();
            "coef_clean": run_coef_clean();
            "history_reset": run_history_reset();
            default: bench_fatal($sformatf("no run named %s", test_name));
        endcase
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
        $finish;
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
        #(8_000_000.0);
        bench_fatal("watchdog: 8 ms passed");
    end

endmodule
