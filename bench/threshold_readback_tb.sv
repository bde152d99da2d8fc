// Active threshold readback testbench

`timescale 1ns/1ps

module threshold_readback_tb;

    localparam bit [1:0] OKAY = 2'd0;
    localparam bit [1:0] SLVERR = 2'd2;

    localparam bit [11:0] REG_ARM = 12'h008;
    localparam bit [11:0] REG_SUB_CTRL = 12'h060;
    localparam bit [11:0] REG_THRESH_USB = 12'h064;
    localparam bit [11:0] REG_THRESH_LSB = 12'h068;
    localparam bit [11:0] REG_ACTIVE_USB = 12'h074;
    localparam bit [11:0] REG_ACTIVE_LSB = 12'h078;

    localparam int ACT_GROUP4_ARM = 1;
    localparam int ACT_SUB_RESET_ON = 2;
    localparam int ACT_SUB_RESET_OFF = 3;
    localparam int ACT_SAMP_RESET_ON = 4;
    localparam int ACT_SAMP_RESET_OFF = 5;
    localparam int ACT_ACLK_RESET = 6;
    localparam int ACT_READ_ONLY_WRITES = 7;
    localparam int ACT_CHECK = 8;
    localparam int ACT_GROUP4_WRITE = 9;

    // Edges of clk_sub from the one that registers subband sample 8w into the subband
    // path to the one at which fmt_*_valid shows word w, when the eight samples of the
    // word come one per cycle: requantizer, packer, buffer write, SRAM read, port register.
    localparam int WORD_LATENCY = 11;

    // aclk edges, counted from the clk_sub edge or reset that changes a threshold, before
    // a read whose address handshake falls on that edge returns the new value
    localparam int UPDATE_EDGES = 3;
    localparam int RESET_EDGES = 1;

    localparam real COINCIDENCE_NS = 0.2;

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
    real       sub_period = 15.625;
    int        sub_phase_ps = 0;
    string     test_name = "updates";
    int        error_count = 0;
    bit        setup_done = 1'b0;

    // case file: counts, power-up writes, action data, program lines, expectations per epoch
    logic [47:0] case_words[0:65535];
    int        config_count;
    int        data_count;
    int        line_count;
    int        epoch_count;
    int        config_base;
    int        data_base;
    int        line_base;
    int        expect_base;
    int        data_next;

    // time base of the program
    realtime   epoch_time[$];
    bit        running = 1'b0;
    bit        program_done = 1'b0;
    realtime   judge_from;

    // threshold changes: time, values from then on, aclk edges of latency, name
    realtime   change_time[$];
    bit [31:0] change_usb[$];
    bit [31:0] change_lsb[$];
    int        change_edges[$];
    string     change_name[$];

    // reads of the readback
    realtime   read_time[$];
    bit        read_lsb[$];
    bit [31:0] read_value[$];
    int        judged = 0;

    // outcome of each read by aclk edge from its change, where the change moved the word
    int        tally_new[string][int];
    int        tally_old[string][int];
    int        ambiguous_reads = 0;

    // formatter side
    longint    sub_edges = 0;
    realtime   sub_edge_time[1024];
    int        word_index = -1;
    longint    word_edge[2];
    int        credits_owed = 0;
    bit        ready_before = 1'b0;
    int        anchors = 0;

    // learned offsets of the change edges, for placing the sweeps
    realtime   copy_offset = 0.0;
    realtime   apply_offset = 0.0;
    bit        copy_offset_known = 1'b0;
    bit        apply_offset_known = 1'b0;
    realtime   copy_edge[int];
    int        sweep_count = 0;

    // AXI bus
    bit        bus_busy = 1'b0;
    bit        bus_blocked = 1'b0;

    // reporting
    function automatic void note(string message);
        $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_error(string message);
        error_count++;
        if (error_count <= 40) $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    endfunction

    function automatic void bench_fatal(string message);
        $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
        $display("BENCH FAIL (%0d errors in %s)", error_count + 1, test_name);
        $finish;
    endfunction

    function automatic bit [31:0] expected_word(int epoch, int which);
        return case_words[expect_base + 6 * epoch + which][31:0];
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
        while (bus_busy || bus_blocked) @(negedge aclk);
        bus_busy = 1'b1;
    endtask

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             output bit [1:0] response);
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
        s_axi_wstrb = strobe;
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

    // Read with the address handshake on the first aclk edge at or after not_before; returns
    // the time of the handshake edge.
    task automatic axi_read(input bit [11:0] address, input realtime not_before, output realtime handshake,
                            output bit [31:0] data, output bit [1:0] response);
        bit taken;
        int cycles;
        take_bus();
        @(negedge aclk);
        while ($realtime + samp_period <= not_before) @(negedge aclk);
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

    // read one readback word and keep it for judging
    task automatic read_active(input bit lsb, input realtime not_before);
        realtime handshake;
        bit [31:0] data;
        bit [1:0] response;
        axi_read(lsb ? REG_ACTIVE_LSB : REG_ACTIVE_USB, not_before, handshake, data, response);
        if (response != OKAY) bench_error($sformatf("read of %s: response %0d", lsb ? "LSB" : "USB", response));
        read_time.push_back(handshake);
        read_lsb.push_back(lsb);
        read_value.push_back(data);
    endtask

    // read both words now and compare with the model
    task automatic check_both(bit [31:0] usb, bit [31:0] lsb, string where);
        realtime handshake;
        bit [31:0] data;
        bit [1:0] response;
        for (int side = 0; side < 2; side++) begin
            axi_read(side ? REG_ACTIVE_LSB : REG_ACTIVE_USB, 0.0, handshake, data, response);
            if (response != OKAY || data != (side ? lsb : usb)) begin
                bench_error($sformatf("%s: THRESH_ACTIVE_%s 0x%08h response %0d, the model has 0x%08h", where,
                                      side ? "LSB" : "USB", data, response, side ? lsb : usb));
            end
            read_time.push_back(handshake);
            read_lsb.push_back(side);
            read_value.push_back(data);
        end
        note($sformatf("%s: USB 0x%08h, LSB 0x%08h as the model", where, usb, lsb));
    endtask

    // timeline of threshold changes, kept in time order
    function automatic void add_change(realtime at, bit [31:0] usb, bit [31:0] lsb, int edges, string name);
        int position;
        position = change_time.size();
        while (position > 0 && change_time[position - 1] > at) position--;
        change_time.insert(position, at);
        change_usb.insert(position, usb);
        change_lsb.insert(position, lsb);
        change_edges.insert(position, edges);
        change_name.insert(position, name);
    endfunction

    // aclk edges in (from, at]: at is an aclk edge
    function automatic int edges_after(realtime from, realtime at, output bit close);
        real ratio;
        ratio = (at - from) / aclk_period;
        close = (ratio - $floor(ratio)) * aclk_period < COINCIDENCE_NS
                || ($floor(ratio) + 1.0 - ratio) * aclk_period < COINCIDENCE_NS;
        if (at > from) return int'($floor(ratio)) + 1;
        return -int'($floor(-ratio));
    endfunction

    // judge every read whose changes are all known
    function automatic void judge_reads(realtime up_to);
        int c;
        int edges;
        bit close;
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [31:0] value;
        string side;
        while (judged < read_time.size() && read_time[judged] <= up_to) begin
            c = change_time.size() - 1;
            while (c > 0 && change_time[c] >= read_time[judged]) c--;
            value = read_value[judged];
            side = read_lsb[judged] ? "LSB" : "USB";
            new_value = read_lsb[judged] ? change_lsb[c] : change_usb[c];
            old_value = (c == 0) ? new_value : (read_lsb[judged] ? change_lsb[c - 1] : change_usb[c - 1]);
            edges = edges_after(change_time[c], read_time[judged], close);
            if (read_time[judged] < judge_from) begin
                judged++;
                continue;
            end
            if (value != old_value && value != new_value) begin
                bench_error($sformatf("%s read at %0.3f ns, aclk edge %0d after %s: 0x%08h is neither 0x%08h nor 0x%08h",
                                      side, read_time[judged], edges, change_name[c], value, old_value, new_value));
            end else if (close && (edges == change_edges[c] || edges == change_edges[c] + 1)) begin
                ambiguous_reads++;
            end else if (edges >= change_edges[c] && value != new_value) begin
                bench_error($sformatf("%s read at %0.3f ns, aclk edge %0d after %s: old 0x%08h, new 0x%08h due from edge %0d",
                                      side, read_time[judged], edges, change_name[c], value, new_value, change_edges[c]));
            end else if (edges < change_edges[c] && value != old_value) begin
                bench_error($sformatf("%s read at %0.3f ns, aclk edge %0d after %s: new 0x%08h before edge %0d",
                                      side, read_time[judged], edges, change_name[c], value, change_edges[c]));
            end
            if (old_value != new_value && edges < 13) begin
                if (value == new_value) tally_new[change_name[c].substr(0, 4)][edges]++;
                else tally_old[change_name[c].substr(0, 4)][edges]++;
            end

            // reads just ahead of the next change
            if (c + 1 < change_time.size()) begin
                old_value = new_value;
                new_value = read_lsb[judged] ? change_lsb[c + 1] : change_usb[c + 1];
                edges = edges_after(change_time[c + 1], read_time[judged], close);
                if (old_value != new_value && edges > -4) begin
                    if (value == new_value) tally_new[change_name[c + 1].substr(0, 4)][edges]++;
                    else tally_old[change_name[c + 1].substr(0, 4)][edges]++;
                end
            end
            judged++;
        end
    endfunction

    // words at the formatter mark the clk_sub edges of copies and updates
    always @(posedge clk_sub) begin
        sub_edges++;
        sub_edge_time[sub_edges % 1024] = $realtime;
    end

    always @(negedge clk_sub) begin : formatter
        int epoch;
        realtime edge_time;
        if (fmt_ready && !ready_before) credits_owed += 64;
        if (!fmt_ready) credits_owed = 0;
        ready_before = fmt_ready;
        if (fmt_usb_valid) begin
            credits_owed++;
            word_edge[0] = word_edge[1];
            word_edge[1] = sub_edges;
            word_index = fmt_usb_epoch ? 0 : (word_index < 0 ? -1 : word_index + 1);
            edge_time = sub_edge_time[(sub_edges - WORD_LATENCY) % 1024];
            epoch = epoch_time.size() - 1;
            if (word_index == 0) begin
                if (epoch < 0 || $realtime - epoch_time[epoch] > 3000.0) begin
                    bench_error("epoch word with no epoch presented in the last 3 us");
                end else begin
                    add_change(edge_time, expected_word(epoch, 2), expected_word(epoch, 3), UPDATE_EDGES,
                               $sformatf("copy at epoch %0d", epoch));
                    copy_edge[epoch] = edge_time;
                    note($sformatf("epoch %0d word out, copy edge at %0.3f ns", epoch, edge_time));
                    copy_offset = edge_time - epoch_time[epoch];
                    copy_offset_known = 1'b1;
                    anchors++;
                    if (change_usb[change_usb.size() - 2] != expected_word(epoch, 0)
                        || change_lsb[change_lsb.size() - 2] != expected_word(epoch, 1)) begin
                        bench_error($sformatf("epoch %0d: thresholds before the copy differ from the model's", epoch));
                    end
                end
            end
            if (word_index == 33 && epoch >= 0) begin
                if (word_edge[1] - word_edge[0] != 8) begin
                    bench_error($sformatf("epoch %0d: words 32 and 33 %0d clk_sub edges apart, so the update edge is unknown",
                                          epoch, word_edge[1] - word_edge[0]));
                end
                add_change(edge_time, expected_word(epoch, 4), expected_word(epoch, 5), UPDATE_EDGES,
                           $sformatf("update at epoch %0d", epoch));
                note($sformatf("epoch %0d word 33 out, update edge at %0.3f ns", epoch, edge_time));
                if (copy_edge.exists(epoch)) begin
                    apply_offset = edge_time - copy_edge[epoch];
                    apply_offset_known = 1'b1;
                end
                anchors++;
            end
        end
        fmt_usb_credit = credits_owed > 0;
        fmt_lsb_credit = credits_owed > 0;
        if (credits_owed > 0) credits_owed--;
    end

    // reads swept over the aclk edges around each copy and update
    task automatic sweep(realtime center, int first, string name);
        int reads;
        reads = 0;
        for (int step = 0; step < 4; step++) begin
            if (bus_blocked || !aresetn) continue;
            read_active((step + sweep_count) % 2 == 1, center + real'(first + 4 * step - 1) * aclk_period);
            reads++;
        end
        sweep_count++;
        note($sformatf("sweep around %s: %0d reads from aclk edge %0d", name, reads, first));
    endtask

    initial begin : sweeper
        realtime center;
        int first;
        wait (running);
        for (int epoch = 0; epoch < epoch_count; epoch++) begin
            while (epoch_time.size() <= epoch && !program_done) @(posedge clk_samp);
            if (program_done) break;
            first = -3 + epoch % 4;

            // around the copy at the epoch sample
            if (copy_offset_known) begin
                center = epoch_time[epoch] + copy_offset;
                while ($realtime < center - 8.0 * aclk_period) @(posedge clk_samp);
                sweep(center, first, $sformatf("the copy at epoch %0d", epoch));
            end

            // around the update at s = 264
            while (!copy_edge.exists(epoch) && $realtime < epoch_time[epoch] + 2000.0) @(posedge clk_samp);
            if (apply_offset_known && copy_edge.exists(epoch)) begin
                center = copy_edge[epoch] + apply_offset;
                while ($realtime < center - 8.0 * aclk_period) @(posedge clk_samp);
                sweep(center, first, $sformatf("the update at epoch %0d", epoch));
            end
        end
    end

    // actions of the program
    task automatic aclk_reset_pulse();
        take_bus();
        bus_blocked = 1'b1;
        bus_busy = 1'b0;
        @(negedge clk_samp);
        aresetn = 1'b0;
        note("aresetn low");
        repeat (40) @(posedge aclk);
        @(negedge clk_samp);
        aresetn = 1'b1;
        repeat (6) @(posedge aclk);
        bus_blocked = 1'b0;
        note("aresetn released");
    endtask

    // a clk_sub reset placed between reads at a phase that moves with each use
    int sub_resets = 0;

    task automatic sub_reset_with_reads();
        realtime center;
        int first;
        first = 1 - sub_resets % 4;

        // place the reset half a clk_samp cycle from an aclk edge, after a rising or a falling one
        @(negedge aclk);
        center = $realtime + 6.0 * aclk_period + ((sub_resets % 2) ? samp_period / 2.0 : -samp_period / 2.0);
        fork
            begin
                #(center - $realtime);
                sub_rst_n = 1'b0;
                add_change($realtime, 32'h0020_0020, 32'h0020_0020, RESET_EDGES, "clk_sub reset");
                note("sub_rst_n low");
            end
            for (int step = 0; step < 4; step++) begin
                read_active(step % 2 == 1, center + real'(first + 4 * step - 1) * aclk_period);
            end
        join
        sub_resets++;
    endtask

    task automatic do_action(int action, int data_at);
        bit [1:0] response;
        bit [31:0] usb;
        bit [31:0] lsb;
        string armed;
        case (action)
            ACT_GROUP4_ARM, ACT_GROUP4_WRITE: begin
                for (int r = 0; r < 3; r++) begin
                    axi_write(REG_SUB_CTRL + 12'(4 * r), case_words[data_at + r][31:0], 4'hF, response);
                    if (response != OKAY) bench_error($sformatf("group 4 write: response %0d", response));
                end
                if (action == ACT_GROUP4_ARM) begin
                    axi_write(REG_ARM, 32'h10, 4'hF, response);
                    if (response != OKAY) bench_error($sformatf("ARM write: response %0d", response));
                end
                armed = (action == ACT_GROUP4_ARM) ? "and armed" : "but not armed";
                note($sformatf("group 4 written %s: SUB_CTRL 0x%03h, THRESH_USB 0x%08h, THRESH_LSB 0x%08h",
                               armed, case_words[data_at][31:0],
                               case_words[data_at + 1][31:0], case_words[data_at + 2][31:0]));
            end
            ACT_SUB_RESET_ON: sub_reset_with_reads();
            ACT_SUB_RESET_OFF: begin
                sub_rst_n = 1'b1;
                note("sub_rst_n released");
            end
            ACT_SAMP_RESET_ON: begin
                samp_rst_n = 1'b0;
                note("samp_rst_n low");
            end
            ACT_SAMP_RESET_OFF: begin
                samp_rst_n = 1'b1;
                note("samp_rst_n released");
            end
            ACT_ACLK_RESET: aclk_reset_pulse();
            ACT_READ_ONLY_WRITES: begin
                usb = case_words[data_at][31:0];
                lsb = case_words[data_at + 1][31:0];
                axi_write(REG_ACTIVE_USB, ~usb, 4'hF, response);
                if (response != SLVERR) bench_error($sformatf("write to 0x074: response %0d", response));
                axi_write(REG_ACTIVE_LSB, 32'h0, 4'hF, response);
                if (response != SLVERR) bench_error($sformatf("write to 0x078: response %0d", response));
                axi_write(12'h07A, 32'hFFFF_FFFF, 4'b0101, response);
                if (response != SLVERR) bench_error($sformatf("write to 0x07A: response %0d", response));
                note("writes to THRESH_ACTIVE_USB and THRESH_ACTIVE_LSB answered SLVERR");
                check_both(usb, lsb, "after the refused writes");
                check_group4_shadows();
            end
            ACT_CHECK: check_both(case_words[data_at][31:0], case_words[data_at + 1][31:0], "check");
            default: ;
        endcase
    endtask

    // the refused writes leave the shadow registers alone
    task automatic check_group4_shadows();
        realtime handshake;
        bit [31:0] data;
        bit [1:0] response;
        axi_read(REG_THRESH_LSB, 0.0, handshake, data, response);
        if (data == 32'h0 || response != OKAY) bench_error($sformatf("THRESH_LSB 0x%08h after the refused writes", data));
        axi_read(12'h077, 0.0, handshake, data, response);
        if (response != OKAY) bench_error($sformatf("read of 0x077: response %0d", response));
        read_time.push_back(handshake);
        read_lsb.push_back(1'b0);
        read_value.push_back(data);
    endtask

    // one program line per clk_samp cycle, presented half a cycle before its capture edge
    initial begin : stimulus
        bit [47:0] line;
        int action;
        int data_at;
        wait (running);
        for (int index = 0; index < line_count; index++) begin
            @(negedge clk_samp);
            line = case_words[line_base + index];
            in_i_re = line[9:0];
            in_i_im = line[19:10];
            in_q_re = line[29:20];
            in_q_im = line[39:30];
            in_i_valid = line[40];
            in_q_valid = line[41];
            in_epoch = line[42];
            if (line[42] && line[40]) begin
                epoch_time.push_back($realtime + samp_period / 2.0);
                note($sformatf("epoch %0d presented", epoch_time.size() - 1));
            end
            action = int'(line[47:44]);
            if (action != 0) begin
                data_at = data_next;
                case (action)
                    ACT_GROUP4_ARM, ACT_GROUP4_WRITE: data_next += 3;
                    ACT_READ_ONLY_WRITES, ACT_CHECK: data_next += 2;
                    default: ;
                endcase
                fork
                    do_action(action, data_at);
                join_none
            end
            if (index % 2000 == 1999) judge_reads($realtime - 2000.0);
        end
        @(negedge clk_samp);
        in_i_valid = 1'b0;
        in_q_valid = 1'b0;
        in_epoch = 1'b0;
        program_done = 1'b1;
    end

    task automatic power_up();
        bit [1:0] response;
        bit [47:0] word;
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
        judge_from = $realtime;
        check_both(32'h0020_0020, 32'h0020_0020, "after power-up");

        note($sformatf("configuration: %0d writes", config_count));
        for (int j = 0; j < config_count; j++) begin
            word = case_words[config_base + j];
            axi_write(word[43:32], word[31:0], 4'hF, response);
            if (response != OKAY) bench_error($sformatf("configuration write to 0x%03h: response %0d", word[43:32], response));
        end
    endtask

    initial begin : main
        real period;
        string path;
        if ($value$plusargs("period_ns=%f", period)) samp_period = period;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("sub_phase_ps=%d", sub_phase_ps));
        aclk_period = 2.0 * samp_period;
        sub_period = samp_period * 75.0 / 64.0;

        path = {"tests/cases/threshold_readback/", test_name, ".hex"};
        for (int j = 0; j < 4; j++) case_words[j] = 48'h0;
        $readmemh(path, case_words);
        config_count = int'(case_words[0]);
        data_count = int'(case_words[1]);
        line_count = int'(case_words[2]);
        epoch_count = int'(case_words[3]);
        if (line_count == 0 || config_count + data_count + line_count + 6 * epoch_count + 4 > 65536) begin
            $display("BENCH FAIL no usable case in %s", path);
            $finish;
        end
        config_base = 4;
        data_base = config_base + config_count;
        line_base = data_base + data_count;
        expect_base = line_base + line_count;
        data_next = data_base;
        note($sformatf("run %s from %s: %0d lines, %0d epochs; clk_samp %0.3f ns, clk_sub at phase %0d ps",
                       test_name, path, line_count, epoch_count, samp_period, sub_phase_ps));

        add_change(0.0, 32'h0020_0020, 32'h0020_0020, RESET_EDGES, "power-up reset");
        setup_done = 1'b1;
        power_up();
        @(negedge clk_samp);
        running = 1'b1;
        wait (program_done);
        while (bus_busy || bus_blocked) @(negedge aclk);
        repeat (20) @(posedge aclk);
        finish_run();
    end

    task automatic finish_run();
        string line;
        judge_reads($realtime);
        note($sformatf("%0d reads judged against %0d threshold changes, %0d anchors at the formatter, %0d reads at an edge too close to call",
                       read_time.size(), change_time.size(), anchors, ambiguous_reads));
        foreach (tally_new[kind]) begin
            line = "";
            for (int edge_number = -3; edge_number < 13; edge_number++) begin
                if (tally_new[kind].exists(edge_number) || tally_old[kind].exists(edge_number)) begin
                    line = {line, $sformatf(" %0d:%0d/%0d", edge_number,
                                            tally_old[kind].exists(edge_number) ? tally_old[kind][edge_number] : 0,
                                            tally_new[kind].exists(edge_number) ? tally_new[kind][edge_number] : 0)};
                end
            end
            note($sformatf("%s reads by aclk edge, old/new:%s", kind, line));
        end
        foreach (tally_old[kind]) begin
            if (!tally_new.exists(kind)) note($sformatf("%s: only old values read", kind));
        end
        if (anchors < 2 * epoch_count - 4) bench_error($sformatf("only %0d of %0d anchors seen", anchors, 2 * epoch_count));
        if (data_next != data_base + data_count) bench_error("bench: action data left over");
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
        $finish;
    endtask

    initial begin : samp_clock
        wait (setup_done);
        run_samp_clock();
    end

    initial begin : sub_clock
        wait (setup_done);
        run_sub_clock();
    end

    initial begin : watchdog
        #(2_000_000.0);
        bench_fatal("watchdog: 2 ms passed");
    end

endmodule
