// Sumbawa-DBE subband back end

module sumbawa_dbe #(
    parameter int TAPS = 2
) (
    // input streams
    input  logic        clk_samp,
    input  logic        samp_rst_n,
    input  logic        in_i_valid,
    input  logic [9:0]  in_i_re,
    input  logic [9:0]  in_i_im,
    input  logic        in_q_valid,
    input  logic [9:0]  in_q_re,
    input  logic [9:0]  in_q_im,
    input  logic        in_epoch,

    // control
    input  logic        aclk,
    input  logic        aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // formatter
    input  logic        clk_sub,
    input  logic        sub_rst_n,
    output logic        fmt_usb_valid,
    output logic [31:0] fmt_usb_data,
    output logic        fmt_usb_epoch,
    input  logic        fmt_usb_credit,
    output logic        fmt_lsb_valid,
    output logic [31:0] fmt_lsb_data,
    output logic        fmt_lsb_epoch,
    input  logic        fmt_lsb_credit,
    output logic        fmt_ready,

    // test
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        samp_clk;
    logic        sub_clk;
    logic        ctrl_clk;
    logic        samp_rst_sync_n;
    logic        sub_rst_sync_n;
    logic        ctrl_rst_sync_n;
    logic        fifo_write_rst_n;
    logic        fifo_read_rst_n;
    logic        fast_rst_n;
    logic        drop_rst_n;

    logic [3:0]  samp_arm;
    logic [3:0]  samp_copied;
    logic [13:0] sep_usb_re;
    logic [13:0] sep_usb_im;
    logic [13:0] sep_lsb_re;
    logic [13:0] sep_lsb_im;
    logic [31:0] usb_phase;
    logic [63:0] usb_rate;
    logic [31:0] usb_rate_change;
    logic [31:0] lsb_phase;
    logic [63:0] lsb_rate;
    logic [31:0] lsb_rate_change;
    logic        bank_select;
    logic        coef_toggle;
    logic [7:0]  coef_address;
    logic [31:0] coef_data;
    logic [3:0]  coef_mask;
    logic        coef_done_toggle;

    logic        sub_request;
    logic        sub_acknowledge;
    logic [2:0]  hist_shift;
    logic        threshold_hold;
    logic [15:0] threshold_usb_re;
    logic [15:0] threshold_usb_im;
    logic [15:0] threshold_lsb_re;
    logic [15:0] threshold_lsb_im;

    logic        mismatch_toggle;
    logic        overflow_toggle;
    logic        underflow_toggle;
    logic        drop_usb_toggle;
    logic        drop_lsb_toggle;
    logic        credit_usb_toggle;
    logic        credit_lsb_toggle;
    logic        threshold_toggle;
    logic [15:0] active_usb_re;
    logic [15:0] active_usb_im;
    logic [15:0] active_lsb_re;
    logic [15:0] active_lsb_im;

    logic        resampled_valid;
    logic        resampled_epoch;
    logic [47:0] resampled_data;
    logic        subband_valid;
    logic        subband_epoch;
    logic [47:0] subband_data;

    // clock roots
    fast_clock_controller occ_samp (
        .clk_in    (clk_samp),
        .scan_clk  (scan_clk),
        .rst_n     (samp_rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (samp_clk)
    );

    fast_clock_controller occ_sub (
        .clk_in    (clk_sub),
        .scan_clk  (scan_clk),
        .rst_n     (sub_rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (sub_clk)
    );

    control_clock_controller aclk_select (
        .clk_in    (aclk),
        .scan_clk  (scan_clk),
        .rst_n     (aresetn),
        .test_mode (test_mode),
        .clk_out   (ctrl_clk)
    );

    // domain resets
    reset_synchronizer u_samp_reset (
        .clk        (samp_clk),
        .rst_n      (samp_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (samp_rst_sync_n)
    );

    reset_synchronizer u_sub_reset (
        .clk        (sub_clk),
        .rst_n      (sub_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (sub_rst_sync_n)
    );

    reset_synchronizer u_ctrl_reset (
        .clk        (ctrl_clk),
        .rst_n      (aresetn),
        .test_mode  (test_mode),
        .rst_sync_n (ctrl_rst_sync_n)
    );

    // Reset the drop toggles only while both clk_sub and aclk are reset, as at power-up, so
    // that neither reset alone loses a drop on its way to the count.
    assign drop_rst_n = sub_rst_sync_n | ctrl_rst_sync_n;

    // Reset both sides of the crossing FIFO when either fast domain is reset.
    assign fast_rst_n = samp_rst_n & sub_rst_n;

    reset_synchronizer u_fifo_write_reset (
        .clk        (samp_clk),
        .rst_n      (fast_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (fifo_write_rst_n)
    );

    reset_synchronizer u_fifo_read_reset (
        .clk        (sub_clk),
        .rst_n      (fast_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (fifo_read_rst_n)
    );

    // control registers
    axi_regs #(
        .TAPS (TAPS)
    ) u_axi_regs (
        .clk               (ctrl_clk),
        .rst_n             (ctrl_rst_sync_n),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .samp_rst_n        (samp_rst_sync_n),
        .sub_rst_n         (sub_rst_sync_n),
        .samp_arm          (samp_arm),
        .samp_copied       (samp_copied),
        .sep_usb_re        (sep_usb_re),
        .sep_usb_im        (sep_usb_im),
        .sep_lsb_re        (sep_lsb_re),
        .sep_lsb_im        (sep_lsb_im),
        .usb_phase         (usb_phase),
        .usb_rate          (usb_rate),
        .usb_rate_change   (usb_rate_change),
        .lsb_phase         (lsb_phase),
        .lsb_rate          (lsb_rate),
        .lsb_rate_change   (lsb_rate_change),
        .bank_select       (bank_select),
        .coef_toggle       (coef_toggle),
        .coef_address      (coef_address),
        .coef_data         (coef_data),
        .coef_mask         (coef_mask),
        .coef_done_toggle  (coef_done_toggle),
        .sub_request       (sub_request),
        .sub_acknowledge   (sub_acknowledge),
        .hist_shift        (hist_shift),
        .threshold_hold    (threshold_hold),
        .threshold_usb_re  (threshold_usb_re),
        .threshold_usb_im  (threshold_usb_im),
        .threshold_lsb_re  (threshold_lsb_re),
        .threshold_lsb_im  (threshold_lsb_im),
        .mismatch_toggle   (mismatch_toggle),
        .overflow_toggle   (overflow_toggle),
        .underflow_toggle  (underflow_toggle),
        .drop_usb_toggle   (drop_usb_toggle),
        .drop_lsb_toggle   (drop_lsb_toggle),
        .credit_usb_toggle (credit_usb_toggle),
        .credit_lsb_toggle (credit_lsb_toggle),
        .threshold_toggle  (threshold_toggle),
        .active_usb_re     (active_usb_re),
        .active_usb_im     (active_usb_im),
        .active_lsb_re     (active_lsb_re),
        .active_lsb_im     (active_lsb_im)
    );

    // sample-rate path
    sample_path #(
        .TAPS (TAPS)
    ) u_sample_path (
        .clk              (samp_clk),
        .rst_n            (samp_rst_sync_n),
        .scan_en          (scan_en),
        .in_i_valid       (in_i_valid),
        .in_i_re          (in_i_re),
        .in_i_im          (in_i_im),
        .in_q_valid       (in_q_valid),
        .in_q_re          (in_q_re),
        .in_q_im          (in_q_im),
        .in_epoch         (in_epoch),
        .arm              (samp_arm),
        .copied           (samp_copied),
        .sep_usb_re       (sep_usb_re),
        .sep_usb_im       (sep_usb_im),
        .sep_lsb_re       (sep_lsb_re),
        .sep_lsb_im       (sep_lsb_im),
        .usb_phase        (usb_phase),
        .usb_rate         (usb_rate),
        .usb_rate_change  (usb_rate_change),
        .lsb_phase        (lsb_phase),
        .lsb_rate         (lsb_rate),
        .lsb_rate_change  (lsb_rate_change),
        .bank_select      (bank_select),
        .coef_toggle      (coef_toggle),
        .coef_address     (coef_address),
        .coef_data        (coef_data),
        .coef_mask        (coef_mask),
        .coef_done_toggle (coef_done_toggle),
        .mismatch_toggle  (mismatch_toggle),
        .out_valid        (resampled_valid),
        .out_epoch        (resampled_epoch),
        .out_data         (resampled_data)
    );

    // domain crossing
    sample_fifo u_sample_fifo (
        .write_clk        (samp_clk),
        .write_rst_n      (fifo_write_rst_n),
        .write_valid      (resampled_valid),
        .write_epoch      (resampled_epoch),
        .write_data       (resampled_data),
        .overflow_toggle  (overflow_toggle),
        .read_clk         (sub_clk),
        .read_rst_n       (fifo_read_rst_n),
        .read_valid       (subband_valid),
        .read_epoch       (subband_epoch),
        .read_data        (subband_data),
        .underflow_toggle (underflow_toggle)
    );

    // subband path
    subband_path u_subband_path (
        .clk               (sub_clk),
        .rst_n             (sub_rst_sync_n),
        .drop_rst_n        (drop_rst_n),
        .scan_en           (scan_en),
        .in_valid          (subband_valid),
        .in_epoch          (subband_epoch),
        .in_data           (subband_data),
        .request           (sub_request),
        .acknowledge       (sub_acknowledge),
        .hist_shift        (hist_shift),
        .threshold_hold    (threshold_hold),
        .threshold_usb_re  (threshold_usb_re),
        .threshold_usb_im  (threshold_usb_im),
        .threshold_lsb_re  (threshold_lsb_re),
        .threshold_lsb_im  (threshold_lsb_im),
        .fmt_ready         (fmt_ready),
        .fmt_usb_valid     (fmt_usb_valid),
        .fmt_usb_data      (fmt_usb_data),
        .fmt_usb_epoch     (fmt_usb_epoch),
        .fmt_usb_credit    (fmt_usb_credit),
        .fmt_lsb_valid     (fmt_lsb_valid),
        .fmt_lsb_data      (fmt_lsb_data),
        .fmt_lsb_epoch     (fmt_lsb_epoch),
        .fmt_lsb_credit    (fmt_lsb_credit),
        .drop_usb_toggle   (drop_usb_toggle),
        .drop_lsb_toggle   (drop_lsb_toggle),
        .credit_usb_toggle (credit_usb_toggle),
        .credit_lsb_toggle (credit_lsb_toggle),
        .threshold_toggle  (threshold_toggle),
        .active_usb_re     (active_usb_re),
        .active_usb_im     (active_usb_im),
        .active_lsb_re     (active_lsb_re),
        .active_lsb_im     (active_lsb_im)
    );

    // Tie the scan outputs low until the chains are stitched after placement.
    assign scan_out = 8'h00;

endmodule
