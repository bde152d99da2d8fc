// Interface timing probe

`timescale 1ns/1ps

module probe_tb;

    logic clk_samp = 1'b0;
    logic aclk = 1'b0;
    logic clk_sub = 1'b0;
    logic samp_rst_n = 1'b0;
    logic sub_rst_n = 1'b0;
    logic aresetn = 1'b0;
    logic in_valid = 1'b0;
    logic mismatch_now = 1'b0;
    logic credit_on = 1'b1;
    bit gap_request = 1'b0;
    bit force_epoch = 1'b0;
    bit restart_pending = 1'b0;
    bit sub_stopped = 1'b0;
    bit mismatch_request = 1'b0;
    string test_name = "lost";
    logic in_epoch = 1'b0;
    logic [9:0] in_data = 10'h0;
    logic fmt_usb_valid;
    logic fmt_lsb_valid;
    logic fmt_usb_epoch;
    logic fmt_lsb_epoch;
    logic [31:0] fmt_usb_data;
    logic [31:0] fmt_lsb_data;
    logic fmt_ready;
    logic [7:0] scan_out;
    logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    logic s_axi_awvalid = 1'b0, s_axi_wvalid = 1'b0, s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_awaddr = 12'h0, s_axi_araddr = 12'h0;
    logic [31:0] s_axi_wdata = 32'h0;
    logic [1:0] s_axi_bresp, s_axi_rresp;
    logic [31:0] s_axi_rdata;

    sumbawa_dbe dut (
        .clk_samp (clk_samp), .samp_rst_n (samp_rst_n),
        .in_i_valid (in_valid), .in_i_re (in_data), .in_i_im (in_data),
        .in_q_valid (in_valid && !mismatch_now), .in_q_re (in_data), .in_q_im (in_data), .in_epoch (in_epoch),
        .aclk (aclk), .aresetn (aresetn),
        .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready), .s_axi_awaddr (s_axi_awaddr),
        .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready), .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (4'hf),
        .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (s_axi_arready), .s_axi_araddr (s_axi_araddr),
        .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
        .clk_sub (clk_sub), .sub_rst_n (sub_rst_n),
        .fmt_usb_valid (fmt_usb_valid), .fmt_usb_data (fmt_usb_data), .fmt_usb_epoch (fmt_usb_epoch), .fmt_usb_credit (credit_on),
        .fmt_lsb_valid (fmt_lsb_valid), .fmt_lsb_data (fmt_lsb_data), .fmt_lsb_epoch (fmt_lsb_epoch), .fmt_lsb_credit (credit_on),
        .fmt_ready (fmt_ready),
        .scan_clk (1'b0), .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'h0), .scan_out (scan_out)
    );

    localparam real SAMP_PERIOD = 13.333;
    localparam int SECOND = 1200;
    int sub_phase_ps = 0;
    // clk_sub off its lock by this many parts per million: its edges then pass slowly across
    // the clk_samp edges, as a synchronizer whose first flop resolves late would see them
    real sub_ppm = 0.0;
    int trials = 200;

    // clocks, with aclk rising on every other clk_samp rising edge
    initial begin
        bit second_edge = 1'b0;
        forever begin
            #(SAMP_PERIOD / 2.0);
            clk_samp = 1'b1;
            aclk = !second_edge;
            second_edge = !second_edge;
            #(SAMP_PERIOD / 2.0);
            clk_samp = 1'b0;
        end
    end

    initial begin
        real half;
        real start;
        longint edges;
        void'($value$plusargs("sub_phase_ps=%d", sub_phase_ps));
        void'($value$plusargs("sub_ppm=%f", sub_ppm));
        half = SAMP_PERIOD * 75.0 / 128.0 * (1.0 + sub_ppm * 1.0e-6);
        #(real'(sub_phase_ps) / 1000.0);
        start = $realtime;
        edges = 0;
        forever begin
            if (!sub_stopped) clk_sub = !clk_sub;
            edges++;
            #(start + real'(edges) * half - $realtime);
        end
    end

    // stream: one sample per cycle, an epoch every SECOND samples
    int accepted = 0;
    longint accepted_total = 0;
    longint second_starts[$];
    longint samp_edge = 0;
    longint epoch_edge = -1;
    always @(posedge clk_samp) begin
        samp_edge <= samp_edge + 1;
        if (in_valid) accepted_total <= accepted_total + 1;
        if (in_valid && in_epoch) begin
            second_starts.push_back(accepted_total);
            accepted <= 1;
            epoch_edge <= samp_edge;
        end else if (in_valid) begin
            accepted <= accepted + 1;
        end
    end

    initial begin
        forever begin
            @(negedge clk_samp);
            in_valid = !gap_request;
            gap_request = 1'b0;
            mismatch_now = mismatch_request;
            mismatch_request = 1'b0;
            in_epoch = force_epoch || ((accepted % SECOND) == 0 && samp_rst_n && !restart_pending);
            in_data = 10'($urandom);
        end
    end

    // M1: port edge of an epoch sample to the FIFO write of its entry
    int write_latency_min = 1000;
    int write_latency_max = -1;
    always @(posedge clk_samp) begin
        if (dut.u_sample_fifo.write_enable && dut.u_sample_fifo.write_epoch && epoch_edge >= 0) begin
            int latency;
            latency = int'(samp_edge - epoch_edge);
            if (latency < write_latency_min) write_latency_min = latency;
            if (latency > write_latency_max) write_latency_max = latency;
        end
    end

    // M2: subband samples read from the FIFO since its last epoch entry
    int reads = 0;
    longint read_second = 0;
    always @(posedge clk_sub) begin
        if (dut.u_sample_fifo.read_valid) begin
            if (dut.u_sample_fifo.read_epoch) begin
                while (second_starts.size() > 1 && second_starts[0] < accepted_total - 2 * SECOND) void'(second_starts.pop_front());
                read_second = second_starts[$];
                for (int i = 0; i < second_starts.size(); i++) begin
                    if (second_starts[i] <= accepted_total - 11) read_second = second_starts[i];
                end
            end
            reads <= dut.u_sample_fifo.read_epoch ? 1 : reads + 1;
        end
    end

    // AXI write and read, one at a time, driven after the falling aclk edge
    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response);
        @(negedge aclk);
        s_axi_awvalid = 1'b1; s_axi_awaddr = address; s_axi_wvalid = 1'b1; s_axi_wdata = data;
        while (s_axi_awvalid || s_axi_wvalid) begin
            @(posedge aclk);
            if (s_axi_awready) s_axi_awvalid <= 1'b0;
            if (s_axi_wready) s_axi_wvalid <= 1'b0;
            @(negedge aclk);
        end
        while (!s_axi_bvalid) @(negedge aclk);
        response = s_axi_bresp;
        @(negedge aclk);
    endtask

    // Returns the data of a read whose address handshake is on the given edge number of aclk.
    longint aclk_edge = 0;
    always @(posedge aclk) aclk_edge <= aclk_edge + 1;

    task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output longint handshake);
        @(negedge aclk);
        s_axi_arvalid = 1'b1; s_axi_araddr = address;
        while (s_axi_arvalid) begin
            @(posedge aclk);
            if (s_axi_arready) begin
                s_axi_arvalid <= 1'b0;
                handshake = aclk_edge;
            end
            @(negedge aclk);
        end
        while (!s_axi_rvalid) @(negedge aclk);
        data = s_axi_rdata;
        @(negedge aclk);
    endtask

    // Tag each crossing FIFO entry with the number of the accepted sample at which it was
    // made, the sample accepted 11 clk_samp edges before its write (the write latency that
    // M1 measures), so that the oldest entry not yet read names the earliest lost sample.
    longint accepted_history[$];
    longint entry_made_at [16];
    always @(posedge clk_samp) begin
        accepted_history.push_back(accepted_total);
        if (accepted_history.size() > 16) void'(accepted_history.pop_front());
        if (dut.u_sample_fifo.write_enable && accepted_history.size() > 11)
            entry_made_at[dut.u_sample_fifo.write_pointer[3:0]] = accepted_history[accepted_history.size() - 12];
    end

    // The words that a samp_rst_n fall keeps from: each FIFO write of the second in progress,
    // by its number from the epoch entry, with the sample that made it. The first word of that
    // second that never comes is completed by sample 8W + 7, where W words of the second came.
    longint second_made_at[$];
    always @(posedge clk_samp) begin
        if (dut.u_sample_fifo.write_enable && accepted_history.size() > 11) begin
            if (dut.u_sample_fifo.write_epoch) second_made_at.delete();
            second_made_at.push_back(accepted_history[accepted_history.size() - 12]);
        end
    end

    longint fall_made_at[$];
    longint fall_accepted;
    bit usb_pending = 1'b0;
    bit lsb_pending = 1'b0;
    int usb_words = 0;
    int lsb_words = 0;
    int word_lost_max = -1;
    int word_lost_min = 1000;
    function automatic void record_word_loss(int words);
        int last;
        int lost;
        last = 8 * words + 7;
        if (last < fall_made_at.size()) begin
            lost = int'(fall_accepted - fall_made_at[last]);
            if (lost > word_lost_max) word_lost_max = lost;
            if (lost < word_lost_min) word_lost_min = lost;
        end
    endfunction
    always @(posedge clk_sub) begin
        if (fmt_usb_valid && fmt_usb_epoch && usb_pending) begin
            record_word_loss(usb_words);
            usb_pending = 1'b0;
        end
        if (fmt_lsb_valid && fmt_lsb_epoch && lsb_pending) begin
            record_word_loss(lsb_words);
            lsb_pending = 1'b0;
        end
        if (fmt_usb_valid) usb_words = fmt_usb_epoch ? 1 : usb_words + 1;
        if (fmt_lsb_valid) lsb_words = fmt_lsb_epoch ? 1 : lsb_words + 1;
    end

    // With +late_start, hold the read side's start one clk_sub edge, as when a bit of the
    // write pointer's synchronizer resolves late at the level that starts it.
    bit late_start = 1'b0;
    initial void'($value$plusargs("late_start=%d", late_start));
    always @(negedge clk_sub) begin
        if (late_start && dut.u_sample_fifo.read_rst_n && !dut.u_sample_fifo.reading
                && dut.u_sample_fifo.level >= 5'd6) begin
            @(posedge clk_sub);
            #0.001;
            force dut.u_sample_fifo.reading = 1'b0;
            @(negedge clk_sub);
            release dut.u_sample_fifo.reading;
        end
    end

    int lost_max = -1;
    int lost_min = 1000;
    initial begin
        void'($value$plusargs("test=%s", test_name));
        if (test_name != "lost") begin
            wait (0);
        end
        repeat (3) @(posedge clk_samp);
        samp_rst_n = 1'b1;
        sub_rst_n = 1'b1;
        aresetn = 1'b1;
        for (int trial = 0; trial < trials; trial++) begin
            int wait_cycles;
            int lost;
            logic [3:0] oldest;
            wait_cycles = 2 * SECOND + int'($urandom % SECOND);
            repeat (wait_cycles) @(posedge clk_samp);
            #(real'($urandom % 13000) / 1000.0);
            // the accepted samples from the one that made the oldest entry that the subband
            // path has not taken: an entry read at the last clk_sub edge is still in the FIFO's
            // read register, whose valid the reset clears
            oldest = dut.u_sample_fifo.read_pointer[3:0] - (dut.u_sample_fifo.read_valid ? 4'd1 : 4'd0);
            if (dut.u_sample_fifo.read_valid || dut.u_sample_fifo.read_pointer != dut.u_sample_fifo.write_pointer) begin
                lost = int'(accepted_total - entry_made_at[oldest]);
                if (lost > lost_max) lost_max = lost;
                if (lost < lost_min) lost_min = lost;
            end
            fall_made_at = second_made_at;
            fall_accepted = accepted_total;
            usb_pending = 1'b1;
            lsb_pending = 1'b1;
            restart_pending = 1'b1;
            samp_rst_n = 1'b0;
            #(107.0 + real'($urandom % 300000) / 1000.0);
            samp_rst_n = 1'b1;
            // restart at an epoch 1 to 75 samples after the release, so that the FIFO
            // starts again at every fill level and clk_sub phase
            repeat (1 + $urandom % 75) @(negedge clk_samp);
            #0.001;
            force_epoch = 1'b1;
            @(negedge clk_samp);
            #0.001;
            force_epoch = 1'b0;
            restart_pending = 1'b0;
        end
        $display("PROBE write_latency %0d %0d", write_latency_min, write_latency_max);
        $display("PROBE unread_at_samp_reset %0d %0d", lost_min, lost_max);
        $display("PROBE lost_at_samp_reset %0d %0d", word_lost_min, word_lost_max);
        $finish;
    end

    // register views, in aclk edges from an event
    realtime aclk_times[$];
    always @(posedge aclk) aclk_times.push_back($realtime);

    // the number of the first aclk edge after t at which the condition holds, counted from 1
    function automatic int edges_after(realtime t, realtime seen);
        int count = 0;
        foreach (aclk_times[i]) begin
            if (aclk_times[i] > t + 0.001 && aclk_times[i] <= seen + 0.001) count++;
        end
        return count;
    endfunction

    // range of a figure over trials
    int figure_min[string];
    int figure_max[string];
    function automatic void record(string name, int value);
        if (!figure_min.exists(name) || value < figure_min[name]) figure_min[name] = value;
        if (!figure_max.exists(name) || value > figure_max[name]) figure_max[name] = value;
    endfunction

    realtime port_epoch_time;
    always @(posedge clk_samp) if (in_valid && in_epoch && !mismatch_now && samp_rst_n) port_epoch_time = $realtime;

    task automatic wait_change_aclk(input int which, output realtime at);
        bit start_value;
        int guard = 0;
        case (which)
            0: start_value = dut.u_axi_regs.samp_running;
            1: start_value = dut.u_axi_regs.sub_running;
        endcase
        forever begin
            @(posedge aclk);
            #0.001;
            case (which)
                0: if (dut.u_axi_regs.samp_running != start_value) break;
                1: if (dut.u_axi_regs.sub_running != start_value) break;
            endcase
            if (++guard > 1000) $fatal(1, "no change");
        end
        at = $realtime - 0.001;
    endtask

    initial begin : registers
        bit [1:0] response;
        realtime t0;
        realtime t1;
        realtime seen;
        if (test_name != "registers") disable registers;
        repeat (3) @(posedge clk_samp);
        samp_rst_n = 1'b1;
        sub_rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (10) @(posedge aclk);
        axi_write(12'h008, 32'h1f, response);
        repeat (3 * SECOND) @(posedge clk_samp);
        $display("PROBE arm after start %08h dirty %05b", dut.u_axi_regs.group_armed, dut.u_axi_regs.dirty);
        for (int trial = 0; trial < 24; trial++) begin
            // shift the epoch's phase against aclk
            if (trial % 2) begin
                @(negedge clk_samp);
                gap_request = 1'b1;
            end

            // copies of groups 0 to 3 and of group 4
            axi_write(12'h020, 32'h0001_0001, response);
            axi_write(12'h050, trial % 2, response);
            axi_write(12'h060, 32'h0, response);
            axi_write(12'h008, 32'h1f, response);
            @(posedge dut.u_sample_path.u_sample_config.copy[0]);
            t0 = port_epoch_time;
            fork
                begin
                    wait (!dut.u_axi_regs.group_armed[0]);
                    record("arm0_clear", edges_after(t0, $realtime));
                end
                begin
                    wait (!dut.u_axi_regs.dirty[0]);
                    record("dirty0_clear", edges_after(t0, $realtime));
                end
                begin
                    if (dut.u_axi_regs.bank_active != (trial % 2)) begin
                        wait (dut.u_axi_regs.bank_active == (trial % 2));
                        record("bank_active", edges_after(t0, $realtime));
                    end
                end
                begin
                    realtime copy_time;
                    @(posedge dut.u_subband_path.copy);
                    @(posedge clk_sub);
                    copy_time = $realtime;
                    wait (!dut.u_axi_regs.group_armed[4]);
                    record("arm4_clear_from_sub_copy", edges_after(copy_time, $realtime));
                end
            join
            repeat (SECOND / 2) @(posedge clk_samp);

            // live reset bits and the sticky reset bits
            #(real'($urandom % 26666) / 1000.0);
            t0 = $realtime;
            samp_rst_n = 1'b0;
            wait_change_aclk(0, seen);
            record("samp_in_reset_set", edges_after(t0, seen));
            #(200.0 + real'($urandom % 13333) / 1000.0);
            t1 = $realtime;
            samp_rst_n = 1'b1;
            wait_change_aclk(0, seen);
            record("samp_in_reset_clear", edges_after(t1, seen));
            repeat (SECOND / 2) @(posedge clk_samp);
            #(real'($urandom % 26666) / 1000.0);
            t0 = $realtime;
            sub_rst_n = 1'b0;
            wait_change_aclk(1, seen);
            record("sub_in_reset_set", edges_after(t0, seen));
            #(200.0 + real'($urandom % 15625) / 1000.0);
            t1 = $realtime;
            sub_rst_n = 1'b1;
            wait_change_aclk(1, seen);
            record("sub_in_reset_clear", edges_after(t1, seen));
            repeat (2 * SECOND) @(posedge clk_samp);

            // a valid mismatch into STATUS
            @(negedge clk_samp);
            if (trial % 2) @(negedge clk_samp);
            mismatch_request = 1'b1;
            @(posedge clk_samp);
            t0 = $realtime;
            wait (dut.u_axi_regs.event_sticky[0]);
            record("mismatch_status", edges_after(t0, $realtime));
            axi_write(12'h00c, 32'h7f, response);

            // a FIFO overflow into STATUS, with clk_sub stopped while its clock is low
            @(negedge clk_sub);
            sub_stopped = 1'b1;
            @(dut.u_sample_fifo.overflow_toggle);
            t0 = $realtime;
            wait (dut.u_axi_regs.event_sticky[1]);
            record("overflow_status_from_write", edges_after(t0, $realtime));
            sub_stopped = 1'b0;
            sub_rst_n = 1'b0;
            #300;
            sub_rst_n = 1'b1;
            repeat (2 * SECOND) @(posedge clk_samp);
            axi_write(12'h00c, 32'h37f, response);

            // a drop into STATUS and DROP_COUNT
            credit_on = 1'b0;
            @(dut.u_subband_path.u_buffer_usb.drop_toggle);
            t0 = $realtime;
            fork
                begin
                    wait (dut.u_axi_regs.event_sticky[3]);
                    record("drop_status", edges_after(t0, $realtime));
                end
                begin
                    longint count_start;
                    count_start = dut.u_axi_regs.drop_count_usb;
                    wait (dut.u_axi_regs.drop_count_usb != count_start);
                    record("drop_count", edges_after(t0, $realtime));
                end
            join
            credit_on = 1'b1;
            sub_rst_n = 1'b0;
            #300;
            sub_rst_n = 1'b1;
            repeat (2 * SECOND) @(posedge clk_samp);
            axi_write(12'h00c, 32'h37f, response);

            // the last clk_samp edge at which an armed group can be copied after aresetn falls
            axi_write(12'h008, 32'h0f, response);
            #(real'($urandom % 26666) / 1000.0);
            t0 = $realtime;
            aresetn = 1'b0;
            wait (dut.u_axi_regs.samp_arm == 4'h0);
            record("arm_after_aresetn_ns", int'($realtime - t0));
            #100;
            aresetn = 1'b1;
            repeat (20) @(posedge aclk);
            axi_write(12'h008, 32'h1f, response);
            repeat (3 * SECOND) @(posedge clk_samp);
        end
        foreach (figure_min[name]) $display("PROBE %s %0d %0d", name, figure_min[name], figure_max[name]);
        $finish;
    end

    // the shortest samp_rst_n pulse after which every clean group is copied at the epoch on
    // the first sample accepted after it
    initial begin : pulses
        bit [1:0] response;
        real widths [6] = '{40.0, 53.4, 66.7, 80.0, 93.4, 106.7};
        if (test_name != "pulses") disable pulses;
        repeat (3) @(posedge clk_samp);
        samp_rst_n = 1'b1;
        sub_rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (10) @(posedge aclk);
        axi_write(12'h008, 32'h1f, response);
        repeat (3 * SECOND) @(posedge clk_samp);
        foreach (widths[w]) begin
            int restored;
            int missed;
            restored = 0;
            missed = 0;
            for (int trial = 0; trial < 40; trial++) begin
                bit copied_now;
                repeat (SECOND / 4) @(posedge clk_samp);
                #(real'($urandom % 26666) / 1000.0);
                samp_rst_n = 1'b0;
                #(widths[w]);
                samp_rst_n = 1'b1;
                force_epoch = 1'b1;
                repeat (3) @(posedge clk_samp);
                #1;
                force_epoch = 1'b0;
                copied_now = dut.u_sample_path.u_sample_config.copy == 4'hf;
                if (copied_now) restored++; else missed++;
                repeat (SECOND) @(posedge clk_samp);
                if (dut.u_axi_regs.group_armed[3:0] != 4'h0) begin
                    repeat (2 * SECOND) @(posedge clk_samp);
                end
            end
            $display("PROBE pulse %.1f ns restored %0d missed %0d", widths[w], restored, missed);
        end
        $finish;
    end

endmodule
