// Epoch marks in the output buffers testbench

`timescale 1ns/1ps

// Taps per phase of the build under test, which CONFIG must report.
localparam int BUILD_TAPS = 2;

`include "reference.svh"

module epoch_marks_tb;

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
    real       sub_period = 15.625;
    int        sub_phase_ps = 0;
    int        seed = 1;
    string     test_name = "drops";
    int        error_count = 0;
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    // Epochs 1,200 accepted samples apart give 1,024 subband samples, so 128 words, per second.
    localparam int SPACING = 1200;
    localparam int SECOND_WORDS = 128;

    // reporting
    function automatic void note(string message);
        $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endfunction

    function automatic void phase(string message);
        $display("[%10.3f us] phase: %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_error(string message);
        error_count++;
        if (error_count <= 40) $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
        if (error_count == 40) $display("[%10.3f us] further errors are counted only", $realtime / 1000.0);
    endfunction

    function automatic void bench_fatal(string message);
        $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
        $display("BENCH FAIL (%0d errors, stopped in %s)", error_count + 1, test_name);
        $finish;
    endfunction

    // bench random numbers, independent of the simulator's own generator
    function automatic bit [31:0] random32();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    `include "registers.svh"
    `include "streams.svh"
    `include "formatter.svh"
    `include "runs.svh"

    function automatic int epoch_run_limit_us(string name);
        case (name)
            "drops": return 500;
            "short_seconds": return 500;
            default: return 100;
        endcase
    endfunction

    // epoch words delivered so far
    function automatic int epoch_words(int sb);
        return second_counts[sb].size();
    endfunction

    // compare the epoch words delivered since a snapshot with the epochs presented since then
    function automatic void check_epoch_words(int delivered_before[2], int epochs_before, int lost_epochs,
                                              string where);
        int want;
        int got;
        want = epoch_count - epochs_before - lost_epochs;
        for (int sb = 0; sb < 2; sb++) begin
            got = epoch_words(sb) - delivered_before[sb];
            note($sformatf("%s: %0d epoch words delivered %s, %0d expected", sideband_name(sb), got, where, want));
            if (got != want) begin
                bench_error($sformatf("%s: %0d epoch words delivered %s, expected %0d", sideband_name(sb), got,
                                      where, want));
            end
        end
    endfunction

    // A second holds at most 128 words, so a longer run between flags hides an epoch word.
    function automatic void check_seconds();
        int longest;
        for (int sb = 0; sb < 2; sb++) begin
            longest = second_words[sb];
            foreach (second_counts[sb][j]) begin
                if (second_counts[sb][j] > longest) longest = second_counts[sb][j];
            end
            note($sformatf("%s: %0d epoch words delivered, longest second %0d words", sideband_name(sb),
                           epoch_words(sb), longest));
            if (longest > SECOND_WORDS) begin
                bench_error($sformatf("%s: %0d words between two epoch words, more than the %0d of a second",
                                      sideband_name(sb), longest, SECOND_WORDS));
            end
        end
    endfunction

    // Words are numbered from the first epoch word after a clk_sub reset, with credits held
    // back. Words 0 to 511 fill each buffer and epoch word 512 is dropped. 200 credits send
    // words 0 to 199, epoch word 640 is written and words 641 to 839 fill the buffer again.
    // One credit then frees the slot for epoch word 896, the fifth epoch word held, and words
    // 897 to 1023 are dropped.
    task automatic run_drops();
        int delivered_before[2];
        int epochs_before;
        gen_mode = GEN_NOISE;
        power_up();
        setting_realistic();
        configure(COEF_LAGRANGE);
        start_epochs(300, SPACING);
        wait_epochs(2);
        wait_settled();
        wait_into_second(600);

        phase("clk_sub reset, then no credit returned");
        for (int sb = 0; sb < 2; sb++) begin
            credit_enable[sb] = 1'b0;
            drop_allowed[sb] = 1'b1;
        end
        assert_sub_reset();
        wait_cycles(30);
        wait_drive_point();
        sub_rst_n = 1'b1;
        epochs_before = epoch_count;
        for (int sb = 0; sb < 2; sb++) delivered_before[sb] = epoch_words(sb);

        // epoch word 0, then words 0 to 511 in the buffer and epoch word 512 dropped
        wait_epochs(5);
        wait_into_second(400);
        check_status((32'h1 << ST_DROP_USB) | (32'h1 << ST_DROP_LSB), 32'h0);

        phase("200 credits before epoch word 640");
        for (int sb = 0; sb < 2; sb++) credit_single[sb] = 200;
        wait_epochs(2);
        wait_into_second(1000);
        for (int sb = 0; sb < 2; sb++) begin
            if (words_since_ready[sb] != 200) begin
                bench_error($sformatf("%s: %0d words sent on 200 credits", sideband_name(sb), words_since_ready[sb]));
            end
        end

        phase("one credit after word 840 was dropped, so that epoch word 896 finds one free slot");
        for (int sb = 0; sb < 2; sb++) credit_single[sb] = 1;
        wait_epochs(1);
        wait_into_second(600);

        phase("credits returned at once; the buffers hold epoch words 256, 384, 640, 768 and 896");
        for (int sb = 0; sb < 2; sb++) credit_enable[sb] = 1'b1;
        wait_epochs(2);
        wait_into_second(600);
        check_epoch_words(delivered_before, epochs_before, 1, "since the clk_sub reset");
        for (int sb = 0; sb < 2; sb++) begin
            drop_allowed[sb] = 1'b0;
            note($sformatf("%s: %0d words dropped, output resumed in second %0d", sideband_name(sb),
                           skipped_drop[sb], resume_second[sb]));
            if (skipped_drop[sb] != 311) begin
                bench_error($sformatf("%s: %0d words dropped, expected 311 (up to words 640, 896 and 1024)",
                                      sideband_name(sb), skipped_drop[sb]));
            end
        end
        wait_epochs(1);
        wait_into_second(300);
    endtask

    // Seven clk_samp resets cut seconds to 200 to 300 accepted samples while the formatter takes
    // nothing, so each buffer holds seven epoch words among fewer than 300 words. Every second
    // ends before subband sample 264, because each of its epochs falls in the read-out window,
    // which the design carries on across the epoch and the locked reference restarts, so the
    // two would apply different thresholds from s = 264 on.
    task automatic run_short_seconds();
        int lengths[7] = '{200, 300, 240, 290, 270, 280, 220};
        int delivered_before[2];
        int epochs_before;
        gen_mode = GEN_NOISE;

        // Few formatter slots leave few credits in hand when the formatter stops.
        for (int sb = 0; sb < 2; sb++) fmt_slots[sb] = 8;
        power_up();
        setting_realistic();
        configure(COEF_LAGRANGE);
        start_epochs(300, SPACING);
        wait_epochs(2);
        wait_settled();
        wait_epochs(1);
        wait_into_second(60);

        phase("formatter takes nothing");
        for (int sb = 0; sb < 2; sb++) credit_enable[sb] = 1'b0;
        epochs_before = epoch_count;
        for (int sb = 0; sb < 2; sb++) delivered_before[sb] = epoch_words(sb);
        foreach (lengths[pulse]) begin
            wait_into_second(lengths[pulse]);
            note($sformatf("clk_samp reset %0d after %0d accepted samples of the second", pulse + 1, since_epoch));
            set_samp_reset(1'b0);
            wait_cycles(20);
            set_samp_reset(1'b1);

            // Hold the restart epoch back by more than the reference's lag of 1,000 cycles, so
            // that the reference takes the reset before the checker meets the words after it.
            start_epochs(1100, SPACING);
            wait_epochs(1);
        end
        wait_into_second(300);
        for (int sb = 0; sb < 2; sb++) begin
            if (epoch_words(sb) != delivered_before[sb]) begin
                bench_error($sformatf("bench: %s epoch word delivered while the formatter takes nothing",
                                      sideband_name(sb)));
            end
        end

        phase("credits returned at once");
        for (int sb = 0; sb < 2; sb++) credit_enable[sb] = 1'b1;
        wait_into_second(900);
        check_epoch_words(delivered_before, epochs_before, 0, "since the formatter stopped");
        check_status(32'h0, (32'h1 << ST_DROP_USB) | (32'h1 << ST_DROP_LSB));
        wait_epochs(1);
        wait_into_second(300);
    endtask

    // clk_samp and aclk from one process, so that their rising edges coincide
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

    bit        setup_done = 1'b0;
    int        limit_us = 100;

    initial begin : main
        real period;
        if ($value$plusargs("period_ns=%f", period)) samp_period = period;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("sub_phase_ps=%d", sub_phase_ps));
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ (64'(seed) * 64'h1000_0000_01B3);
        for (int j = 0; j < 8; j++) void'(random32());
        bench_setup();
        limit_us = epoch_run_limit_us(test_name);
        sub_period = samp_period * 75.0 / 64.0;
        $display("run %s: clk_samp %0.3f ns, clk_sub %0.3f ns at phase %0d ps, seed %0d", test_name,
                 samp_period, sub_period, sub_phase_ps, seed);
        setup_done = 1'b1;
        case (test_name)
            "drops": run_drops();
            "short_seconds": run_short_seconds();
            default: bench_fatal($sformatf("unknown run %s", test_name));
        endcase
        check_seconds();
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
        wait (setup_done);
        #(real'(limit_us) * 1000.0);
        bench_fatal($sformatf("watchdog: run %s passed %0d us", test_name, limit_us));
    end

endmodule
