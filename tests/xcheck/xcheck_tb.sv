// Four-state reset check

`timescale 1ns/1ps

`ifndef SAMP_ROOT
`define SAMP_ROOT dut.occ_samp.u_select.u_nand_out.Y
`define SUB_ROOT dut.occ_sub.u_select.u_nand_out.Y
`define CTRL_ROOT dut.aclk_select.u_select.u_nand_out.Y
`endif

`ifndef MACRO_CLOCKS
`define MACRO_CLOCKS dut.u_sample_path.u_coef_bank.u_bank0.u_macro.clk0, dut.u_sample_path.u_coef_bank.u_bank0.u_macro.clk1, dut.u_sample_path.u_coef_bank.u_bank1.u_macro.clk0, dut.u_sample_path.u_coef_bank.u_bank1.u_macro.clk1, dut.u_subband_path.u_histogram_usb_re.u_sram.u_macro.clk0, dut.u_subband_path.u_histogram_usb_re.u_sram.u_macro.clk1, dut.u_subband_path.u_histogram_usb_im.u_sram.u_macro.clk0, dut.u_subband_path.u_histogram_usb_im.u_sram.u_macro.clk1, dut.u_subband_path.u_histogram_lsb_re.u_sram.u_macro.clk0, dut.u_subband_path.u_histogram_lsb_re.u_sram.u_macro.clk1, dut.u_subband_path.u_histogram_lsb_im.u_sram.u_macro.clk0, dut.u_subband_path.u_histogram_lsb_im.u_sram.u_macro.clk1, dut.u_subband_path.u_buffer_usb.u_sram.u_macro.clk0, dut.u_subband_path.u_buffer_usb.u_sram.u_macro.clk1, dut.u_subband_path.u_buffer_lsb.u_sram.u_macro.clk0, dut.u_subband_path.u_buffer_lsb.u_sram.u_macro.clk1
`endif

`ifndef REGISTER_CLOCKS
`define REGISTER_CLOCKS dut.u_sample_path.u_sample_config.u_separator_usb.low_clk, dut.u_sample_path.u_sample_config.u_separator_usb.high_clk, dut.u_sample_path.u_sample_config.u_separator_lsb.low_clk, dut.u_sample_path.u_sample_config.u_separator_lsb.high_clk, dut.u_sample_path.u_sample_config.u_usb_phase.low_clk, dut.u_sample_path.u_sample_config.u_usb_phase.high_clk, dut.u_sample_path.u_sample_config.u_usb_rate_low.low_clk, dut.u_sample_path.u_sample_config.u_usb_rate_low.high_clk, dut.u_sample_path.u_sample_config.u_usb_rate_high.low_clk, dut.u_sample_path.u_sample_config.u_usb_rate_high.high_clk, dut.u_sample_path.u_sample_config.u_usb_rate_change.low_clk, dut.u_sample_path.u_sample_config.u_usb_rate_change.high_clk, dut.u_sample_path.u_sample_config.u_lsb_phase.low_clk, dut.u_sample_path.u_sample_config.u_lsb_phase.high_clk, dut.u_sample_path.u_sample_config.u_lsb_rate_low.low_clk, dut.u_sample_path.u_sample_config.u_lsb_rate_low.high_clk, dut.u_sample_path.u_sample_config.u_lsb_rate_high.low_clk, dut.u_sample_path.u_sample_config.u_lsb_rate_high.high_clk, dut.u_sample_path.u_sample_config.u_lsb_rate_change.low_clk, dut.u_sample_path.u_sample_config.u_lsb_rate_change.high_clk
`endif

module xcheck_tb;

    logic        clk_samp = 1'b0;
    logic        aclk = 1'b0;
    logic        clk_sub = 1'b0;
    logic        samp_rst_n = 1'b0;
    logic        sub_rst_n = 1'b0;
    logic        aresetn = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_epoch = 1'b0;
    logic [9:0]  sample = 10'd0;

    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         fmt_usb_valid;
    wire [31:0]  fmt_usb_data;
    wire         fmt_usb_epoch;
    wire         fmt_lsb_valid;
    wire [31:0]  fmt_lsb_data;
    wire         fmt_lsb_epoch;
    wire         fmt_ready;
    wire [7:0]   scan_out;

    int errors = 0;
    int samples_checked = 0;

    sumbawa_dbe dut (
        .clk_samp       (clk_samp),
        .samp_rst_n     (samp_rst_n),
        .in_i_valid     (in_valid),
        .in_i_re        (sample),
        .in_i_im        (~sample),
        .in_q_valid     (in_valid),
        .in_q_re        (sample ^ 10'h155),
        .in_q_im        (sample + 10'd7),
        .in_epoch       (in_epoch),
        .aclk           (aclk),
        .aresetn        (aresetn),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (12'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (12'd0),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b1),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .clk_sub        (clk_sub),
        .sub_rst_n      (sub_rst_n),
        .fmt_usb_valid  (fmt_usb_valid),
        .fmt_usb_data   (fmt_usb_data),
        .fmt_usb_epoch  (fmt_usb_epoch),
        .fmt_usb_credit (1'b1),
        .fmt_lsb_valid  (fmt_lsb_valid),
        .fmt_lsb_data   (fmt_lsb_data),
        .fmt_lsb_epoch  (fmt_lsb_epoch),
        .fmt_lsb_credit (1'b1),
        .fmt_ready      (fmt_ready),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // clocks
    always #(13.333 / 2.0) clk_samp = ~clk_samp;
    always @(posedge clk_samp) aclk <= ~aclk;
    initial begin
        #3.1;
        forever #(15.625 / 2.0) clk_sub = ~clk_sub;
    end

    // a plain stream with an epoch every 2000 samples
    int count = 0;
    always @(posedge clk_samp) begin
        in_valid <= samp_rst_n;
        sample <= sample + 10'd37;
        count <= count + 1;
        in_epoch <= (count % 2000) == 100;
    end

    wire [15:0] controls = {
        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
        fmt_usb_valid, fmt_usb_epoch, fmt_lsb_valid, fmt_lsb_epoch, fmt_ready,
        `SAMP_ROOT, `SUB_ROOT
    };
    wire        control_root = `CTRL_ROOT;
    wire [15:0] macro_clocks = {`MACRO_CLOCKS};
    wire [19:0] register_clocks = {`REGISTER_CLOCKS};

    // check every control output, clock root and gated clock on every edge once the resets have acted
    logic checking = 1'b0;
    always @(clk_samp or clk_sub or aclk) begin
        #0.5;
        if (checking) begin
            samples_checked++;
            if ($isunknown(controls) || $isunknown(control_root) || $isunknown(scan_out)) begin
                errors++;
                if (errors <= 10) $display("xcheck: FAIL at %0.3f ns: unknown control output %b %b %b", $realtime, controls, control_root, scan_out);
            end
            if ($isunknown(macro_clocks)) begin
                errors++;
                if (errors <= 10) $display("xcheck: FAIL at %0.3f ns: unknown macro clock %b", $realtime, macro_clocks);
            end
            if ($isunknown(register_clocks)) begin
                errors++;
                if (errors <= 10) $display("xcheck: FAIL at %0.3f ns: unknown register clock %b", $realtime, register_clocks);
            end
        end
    end

    initial begin
        $display("xcheck: resets asserted");
        #400;
        checking = 1'b1;
        $display("xcheck: checking outputs while in reset");
        #200;
        samp_rst_n = 1'b1;
        sub_rst_n = 1'b1;
        aresetn = 1'b1;
        $display("xcheck: resets released");
        #60000;
        $display("xcheck: %0d checks, %0d errors, fmt_ready %b", samples_checked, errors, fmt_ready);
        if (errors == 0 && fmt_ready === 1'b1) $display("XCHECK PASS");
        else $display("XCHECK FAIL");
        $finish;
    end

endmodule
