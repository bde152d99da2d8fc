// Clock controller simulation

`timescale 1ns/1ps

`ifndef SAMP_ROOT
`define SAMP_ROOT dut.occ_samp.u_select.u_nand_out.Y
`define SUB_ROOT dut.occ_sub.u_select.u_nand_out.Y
`define CTRL_ROOT dut.aclk_select.u_select.u_nand_out.Y
`endif

// Zero-delay runs match root edges to source edges exactly. Timed runs allow each root
// edge to trail its source by up to the latency and the width to differ by the tolerance.
`ifndef LATENCY_MAX
`define LATENCY_MAX 0.0
`endif
`ifndef WIDTH_TOLERANCE
`define WIDTH_TOLERANCE 0.0
`endif
// A fall of scan_en less than this time before a source edge may be taken one edge late:
// with zero delay only at the edge itself, with the layout's delays as far ahead as the
// interface specification allows (section Test modes).
`ifndef CLOSE_NS
`define CLOSE_NS 0.001
`endif

module occ_tb;

    localparam real SAMP_HALF = 13.333 / 2.0;
    localparam real SUB_HALF = 15.625 / 2.0;
    localparam real SCAN_HALF = 20.0;
    localparam real SETTLE = 250.0;
    localparam real LATENCY = `LATENCY_MAX;
    localparam real TOLERANCE = `WIDTH_TOLERANCE;
    localparam real CLOSE = `CLOSE_NS;

    logic clk_samp = 1'b0;
    logic aclk = 1'b0;
    logic clk_sub = 1'b0;
    logic scan_clk = 1'b0;
    logic samp_rst_n = 1'b0;
    logic sub_rst_n = 1'b0;
    logic aresetn = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    wire samp_root = `SAMP_ROOT;
    wire sub_root = `SUB_ROOT;
    wire ctrl_root = `CTRL_ROOT;

    int  errors = 0;
    int  checks = 0;
    int  triggers = 0;
    real sub_phase;
    int  seed;

    sumbawa_dbe dut (
        .clk_samp       (clk_samp),
        .samp_rst_n     (samp_rst_n),
        .in_i_valid     (1'b0),
        .in_i_re        (10'd0),
        .in_i_im        (10'd0),
        .in_q_valid     (1'b0),
        .in_q_re        (10'd0),
        .in_q_im        (10'd0),
        .in_epoch       (1'b0),
        .aclk           (aclk),
        .aresetn        (aresetn),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_awaddr   (12'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b1),
        .s_axi_bresp    (),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_araddr   (12'd0),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b1),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .clk_sub        (clk_sub),
        .sub_rst_n      (sub_rst_n),
        .fmt_usb_valid  (),
        .fmt_usb_data   (),
        .fmt_usb_epoch  (),
        .fmt_usb_credit (1'b0),
        .fmt_lsb_valid  (),
        .fmt_lsb_data   (),
        .fmt_lsb_epoch  (),
        .fmt_lsb_credit (1'b0),
        .fmt_ready      (),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (8'd0),
        .scan_out       ()
    );

`ifdef SDF_FILE
    // annotate before the first event
    initial $sdf_annotate(`SDF_FILE, dut);
`endif

    // source clocks
    initial begin
        forever begin
            #(SAMP_HALF) clk_samp = ~clk_samp;
        end
    end

    always @(posedge clk_samp) begin
        aclk <= ~aclk;
    end

    initial begin
        int start;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        start = seed;
        sub_phase = ($urandom(start) % 1000) / 1000.0 * 15.625;
        #(sub_phase);
        forever begin
            #(SUB_HALF) clk_sub = ~clk_sub;
        end
    end

    // Edge bookkeeping of every source and root. A root pulse is full width when its rise
    // and its fall each trail the same source pulse, with no later source rise, by at most
    // the latency, and its width matches that pulse within the tolerance.
    real samp_rise, samp_fall, sub_rise, sub_fall, ctrl_src_rise, ctrl_src_fall;
    real scan_rise, scan_fall;

    always @(posedge clk_samp) samp_rise = $realtime;
    always @(negedge clk_samp) samp_fall = $realtime;
    always @(posedge clk_sub) sub_rise = $realtime;
    always @(negedge clk_sub) sub_fall = $realtime;
    always @(posedge aclk) ctrl_src_rise = $realtime;
    always @(negedge aclk) ctrl_src_fall = $realtime;
    always @(posedge scan_clk) scan_rise = $realtime;
    always @(negedge scan_clk) scan_fall = $realtime;

    // Rising edges of each fast source, counted so that a root pulse can be placed among
    // them: the interface specification (section Test modes) puts the two capture pulses of
    // each fast root on the sixth and seventh rising edges of its clock after scan_en falls,
    // or one edge later when the fall comes less than 5 ns before an edge.
    int samp_edges = 0, sub_edges = 0;
    always @(posedge clk_samp) samp_edges++;
    always @(posedge clk_sub) sub_edges++;

    int samp_fast_pulses, samp_scan_pulses, sub_fast_pulses, sub_scan_pulses, ctrl_fast_pulses, ctrl_scan_pulses;

    // widths and latencies seen at each root, by root and source, for the summary
    localparam int SAMP = 0, SUB = 2, CTRL = 4, FAST = 0, SCAN = 1;
    string span_names[6] = '{"samp root fast", "samp root scan", "sub root fast", "sub root scan",
                             "aclk root fast", "aclk root scan"};
    real width_low[6], width_high[6], latency_low[6], latency_high[6];
    int  span_count[6];

    // source edge of each root's first and last fast pulse since the counts were cleared
    int  first_fast_edge[6], last_fast_edge[6];

    function automatic void note(input int index, input real width, input real latency);
        if (span_count[index] == 0 || width < width_low[index]) width_low[index] = width;
        if (span_count[index] == 0 || width > width_high[index]) width_high[index] = width;
        if (span_count[index] == 0 || latency < latency_low[index]) latency_low[index] = latency;
        if (span_count[index] == 0 || latency > latency_high[index]) latency_high[index] = latency;
        span_count[index]++;
    endfunction

    task automatic fail(input string what);
        errors++;
        $display("occ: FAIL at %0.3f ns: %s", $realtime, what);
    endtask

    function automatic bit trails(input real root_edge, input real source_edge);
        return root_edge >= source_edge && root_edge - source_edge <= LATENCY;
    endfunction

    function automatic bit full_width(input real width, input real source_width);
        return width >= source_width - TOLERANCE && width <= source_width + TOLERANCE;
    endfunction

    // classify the pulses of one root
    `define ROOT_MONITOR(ROOT, RISE, FALL, EDGES, FAST_COUNT, SCAN_COUNT, INDEX, NAME) \
    begin : monitor_``ROOT \
        real rise_time, fast_rise, scan_rise_seen, width; \
        bit  fast_rose, scan_rose, fast_match, scan_match; \
        int  fast_edge; \
        forever begin \
            @(posedge ROOT); \
            rise_time = $realtime; \
            #0.001; \
            fast_rise = RISE; \
            fast_edge = EDGES; \
            scan_rise_seen = scan_rise; \
            fast_rose = trails(rise_time, fast_rise); \
            scan_rose = trails(rise_time, scan_rise_seen); \
            if (!fast_rose && !scan_rose) fail({NAME, " rose with no single source edge"}); \
            @(negedge ROOT); \
            width = $realtime - rise_time; \
            fast_match = fast_rose && RISE == fast_rise && FALL > fast_rise \
                && trails($realtime, FALL) && full_width(width, FALL - fast_rise); \
            scan_match = scan_rose && scan_rise == scan_rise_seen && scan_fall > scan_rise_seen \
                && trails($realtime, scan_fall) && full_width(width, scan_fall - scan_rise_seen); \
            if (fast_match && scan_match) fail({NAME, " rose with no single source edge"}); \
            else if (fast_match) begin \
                FAST_COUNT++; \
                note(INDEX + FAST, width, rise_time - fast_rise); \
                if (first_fast_edge[INDEX] < 0) first_fast_edge[INDEX] = fast_edge; \
                last_fast_edge[INDEX] = fast_edge; \
            end \
            else if (scan_match) begin \
                SCAN_COUNT++; \
                note(INDEX + SCAN, width, rise_time - scan_rise_seen); \
            end \
            else if (fast_rose && !scan_rose) fail({NAME, " fast pulse cut short or stretched"}); \
            else if (scan_rose && !fast_rose) fail({NAME, " scan pulse cut short or stretched"}); \
            else if (fast_rose) fail($sformatf("%s pulse of %0.3f ns matches no source pulse", NAME, width)); \
        end \
    end

    int ctrl_edges = 0;
    always @(posedge aclk) ctrl_edges++;

    initial `ROOT_MONITOR(samp_root, samp_rise, samp_fall, samp_edges, samp_fast_pulses, samp_scan_pulses, SAMP, "samp root")
    initial `ROOT_MONITOR(sub_root, sub_rise, sub_fall, sub_edges, sub_fast_pulses, sub_scan_pulses, SUB, "sub root")
    initial `ROOT_MONITOR(ctrl_root, ctrl_src_rise, ctrl_src_fall, ctrl_edges, ctrl_fast_pulses, ctrl_scan_pulses, CTRL, "aclk root")

    task automatic clear_counts;
        samp_fast_pulses = 0;
        samp_scan_pulses = 0;
        sub_fast_pulses = 0;
        sub_scan_pulses = 0;
        ctrl_fast_pulses = 0;
        ctrl_scan_pulses = 0;
        foreach (first_fast_edge[index]) begin
            first_fast_edge[index] = -1;
            last_fast_edge[index] = -1;
        end
    endtask

    task automatic expect_count(input string what, input int seen, input int wanted);
        checks++;
        if (seen != wanted) fail($sformatf("%s: %0d pulses, expected %0d", what, seen, wanted));
    endtask

    // Place the capture pulses of one fast root among its source edges after the fall of
    // scan_en. The later edge is allowed only when the fall comes less than CLOSE before a
    // source edge. A fall at the very time of an edge may also be taken by that edge, which
    // the count already holds, and then shows one edge early.
    int  edge_seen[2][8];
    int  late_allowed[2];
    // Time from each fall to the next source edge: the least for a fall taken on time, and
    // the most for one taken an edge late. They bound where the first flop takes the fall.
    real on_time_least[2] = '{1.0e9, 1.0e9};
    real late_most[2] = '{-1.0, -1.0};

    task automatic expect_capture_edges(input string what, input int index, input int side,
                                        input int edges_at_fall, input real lead, input real period);
        bit close, at_edge;
        int first, last;
        checks++;
        first = first_fast_edge[index] - edges_at_fall;
        last = last_fast_edge[index] - edges_at_fall;
        at_edge = lead >= period - 0.001 || lead <= 0.001;
        close = lead < CLOSE || at_edge;
        if (first_fast_edge[index] < 0) begin
            fail($sformatf("%s capture pulses: none placed", what));
            return;
        end
        edge_seen[side][first > 7 ? 7 : (first < 0 ? 0 : first)]++;
        if (close) late_allowed[side]++;
        if (first == 6 && lead < on_time_least[side]) on_time_least[side] = lead;
        if (first == 7 && lead > late_most[side]) late_most[side] = lead;
        if (last != first + 1) fail($sformatf("%s capture pulses on edges %0d and %0d, not consecutive", what, first, last));
        else if (!(first == 6 || (close && first == 7) || (at_edge && first == 5))) begin
            if (close) fail($sformatf("%s capture pulses on edges %0d and %0d after scan_en falls %0.3f ns before an edge, expected 6 and 7 or 7 and 8",
                                      what, first, last, lead));
            else fail($sformatf("%s capture pulses on edges %0d and %0d after scan_en falls %0.3f ns before an edge, expected 6 and 7",
                                what, first, last, lead));
        end
    endtask

    task automatic random_wait(input real span);
        #(($urandom % 10000) / 10000.0 * span);
    endtask

    // let the last root edge arrive before its pulses are counted
    task automatic await_roots;
        if (LATENCY > 0.0) #(LATENCY);
    endtask

    task automatic scan_pulses(input int count);
        repeat (count) begin
            #(SCAN_HALF) scan_clk = 1'b1;
            #(SCAN_HALF) scan_clk = 1'b0;
        end
    endtask

    // one shift and capture trigger
    task automatic trigger(input int shift_length);
        real fall_time;
        int  samp_edges_at_fall, sub_edges_at_fall;
        real samp_lead, sub_lead;
        clear_counts();
        scan_pulses(shift_length);
        random_wait(20.0);
        await_roots();
        expect_count("samp root fast pulses while shifting", samp_fast_pulses, 0);
        expect_count("sub root fast pulses while shifting", sub_fast_pulses, 0);
        expect_count("aclk root fast pulses while shifting", ctrl_fast_pulses, 0);
        expect_count("samp root shift pulses", samp_scan_pulses, shift_length);
        expect_count("sub root shift pulses", sub_scan_pulses, shift_length);
        expect_count("aclk root shift pulses", ctrl_scan_pulses, shift_length);

        clear_counts();
        scan_en = 1'b0;
        fall_time = $realtime;
        samp_edges_at_fall = samp_edges;
        sub_edges_at_fall = sub_edges;
        samp_lead = samp_rise + SAMP_HALF * 2.0 - fall_time;
        sub_lead = sub_rise + SUB_HALF * 2.0 - fall_time;
        #(SETTLE);
        expect_count("samp root capture pulses", samp_fast_pulses, 2);
        expect_count("sub root capture pulses", sub_fast_pulses, 2);
        expect_capture_edges("samp root", SAMP, 0, samp_edges_at_fall, samp_lead, SAMP_HALF * 2.0);
        expect_capture_edges("sub root", SUB, 1, sub_edges_at_fall, sub_lead, SUB_HALF * 2.0);
        expect_count("aclk root pulses before its capture", ctrl_fast_pulses + ctrl_scan_pulses, 0);

        clear_counts();
        scan_pulses(1);
        random_wait(20.0);
        await_roots();
        expect_count("aclk root capture pulse", ctrl_scan_pulses, 1);
        expect_count("samp root pulses at the aclk capture", samp_fast_pulses + samp_scan_pulses, 0);
        expect_count("sub root pulses at the aclk capture", sub_fast_pulses + sub_scan_pulses, 0);

        scan_en = 1'b1;
        #(SETTLE);
        triggers++;
    endtask

    task automatic functional_check(input real span);
        int samp_edges_before;
        clear_counts();
        #(span);
        checks++;
        if (samp_scan_pulses + sub_scan_pulses + ctrl_scan_pulses != 0) fail("scan pulses in functional mode");
        if (samp_fast_pulses < int'(span / 13.333) - 1) fail("samp root lost pulses in functional mode");
        if (sub_fast_pulses < int'(span / 15.625) - 1) fail("sub root lost pulses in functional mode");
        if (ctrl_fast_pulses < int'(span / 26.666) - 1) fail("aclk root lost pulses in functional mode");
    endtask

    initial begin
        int rounds;
        if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
        $display("occ: seed %0d, clk_sub phase %0.3f ns, %0d rounds", seed, sub_phase, rounds);

        // reset, then functional mode
        #200;
        samp_rst_n = 1'b1;
        sub_rst_n = 1'b1;
        aresetn = 1'b1;
        #200;
        functional_check(400.0);
        $display("occ: functional mode after reset checked");

        for (int round = 0; round < rounds; round++) begin
            // Enter test mode at a random phase, with scan_en already high in half the rounds.
            random_wait(40.0);
            if (round % 2 == 1) begin
                scan_en = 1'b1;
                random_wait(10.0);
            end
            test_mode = 1'b1;
            random_wait(10.0);
            scan_en = 1'b1;
            #(SETTLE);

            repeat (1 + round % 3) trigger(3 + round % 5);

            // Leave test mode at a random phase, with scan_en low in half the rounds.
            if (round % 2 == 0) begin
                scan_en = 1'b0;
                random_wait(10.0);
            end
            test_mode = 1'b0;
            random_wait(10.0);
            scan_en = 1'b0;
            #(SETTLE);
            functional_check(300.0);
            $display("occ: round %0d done, %0d triggers, %0d errors", round, triggers, errors);
        end

        for (int index = 0; index < 6; index++) begin
            if (span_count[index] > 0) begin
                $display("occ: %s pulses %0d, width %0.3f to %0.3f ns, latency %0.3f to %0.3f ns",
                    span_names[index], span_count[index], width_low[index], width_high[index],
                    latency_low[index], latency_high[index]);
            end
`ifdef SDF_FILE
            // A root without latency was left untimed by the annotation.
            checks++;
            if (span_count[index] == 0) fail({span_names[index], " pulses never seen"});
            else if (latency_low[index] <= 0.0) fail({span_names[index], " pulses without delay"});
`endif
        end
        for (int side = 0; side < 2; side++) begin
            string counts;
            counts = "";
            for (int first = 0; first < 8; first++) counts = {counts, $sformatf(" %0d", edge_seen[side][first])};
            $display("occ: %s first capture pulse on edge 0 to 7 or later after scan_en falls:%s; %0d falls allowed the later edge",
                side == 0 ? "samp root" : "sub root", counts, late_allowed[side]);
            $display("occ: %s falls before the next edge: on time from %0.3f ns, an edge late up to %0.3f ns (-1: none)",
                side == 0 ? "samp root" : "sub root", on_time_least[side], late_most[side]);
        end
        $display("occ: %0d checks, %0d triggers, %0d errors", checks, triggers, errors);
        if (errors == 0) $display("OCC PASS");
        else $display("OCC FAIL");
        $finish;
    end

endmodule
