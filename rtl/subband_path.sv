// Subband domain path

module subband_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        drop_rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_epoch,
    input  logic [47:0] in_data,
    input  logic        request,
    output logic        acknowledge,
    input  logic [2:0]  hist_shift,
    input  logic        threshold_hold,
    input  logic [15:0] threshold_usb_re,
    input  logic [15:0] threshold_usb_im,
    input  logic [15:0] threshold_lsb_re,
    input  logic [15:0] threshold_lsb_im,
    output logic        fmt_ready,
    output logic        fmt_usb_valid,
    output logic [31:0] fmt_usb_data,
    output logic        fmt_usb_epoch,
    input  logic        fmt_usb_credit,
    output logic        fmt_lsb_valid,
    output logic [31:0] fmt_lsb_data,
    output logic        fmt_lsb_epoch,
    input  logic        fmt_lsb_credit,
    output logic        drop_usb_toggle,
    output logic        drop_lsb_toggle,
    output logic        credit_usb_toggle,
    output logic        credit_lsb_toggle,
    output logic        threshold_toggle,
    output logic [15:0] active_usb_re,
    output logic [15:0] active_usb_im,
    output logic [15:0] active_lsb_re,
    output logic [15:0] active_lsb_im
);

    localparam logic [15:0] LAST_INDEX = 16'd63999;
    localparam logic [15:0] WINDOW_END = 16'd257;
    localparam logic [15:0] APPLY_INDEX = 16'd264;
    localparam logic [8:0]  WINDOW_LAST = 9'd257;
    localparam logic [8:0]  WINDOW_CLOSED = 9'd258;

    logic        copy;
    logic [2:0]  shift;
    logic        hold;

    logic [15:0] next_index;
    logic        sample_valid;
    logic        sample_epoch;
    logic [47:0] sample_data;
    logic [15:0] sample_index;
    logic [8:0]  next_window;
    logic [8:0]  window_index;
    logic [11:0] usb_re;
    logic [11:0] usb_im;
    logic [11:0] lsb_re;
    logic [11:0] lsb_im;

    logic        count;
    logic        clear;
    logic [7:0]  clear_bin;
    logic        window_begin;
    logic        window_end;
    logic [15:0] counted;
    logic [25:0] target;
    logic [2:0]  window_shift;
    logic        cleared;
    logic        compute;
    logic        apply;

    logic [15:0] usb_re_threshold;
    logic [15:0] usb_im_threshold;
    logic [15:0] lsb_re_threshold;
    logic [15:0] lsb_im_threshold;

    logic        usb_code_valid;
    logic        usb_code_epoch;
    logic [1:0]  usb_code_re;
    logic [1:0]  usb_code_im;
    logic        lsb_code_valid;
    logic        lsb_code_epoch;
    logic [1:0]  lsb_code_re;
    logic [1:0]  lsb_code_im;

    logic        usb_word_valid;
    logic        usb_word_epoch;
    logic [31:0] usb_word_data;
    logic        lsb_word_valid;
    logic        lsb_word_epoch;
    logic [31:0] lsb_word_data;

    // formatter ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmt_ready <= 1'b0;
        end else begin
            fmt_ready <= 1'b1;
        end
    end

    // settings handshake
    subband_config u_config (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (request),
        .acknowledge  (acknowledge),
        .epoch        (in_valid && in_epoch),
        .staged_shift (hist_shift),
        .staged_hold  (threshold_hold),
        .copy         (copy),
        .shift        (shift),
        .hold         (hold)
    );

    // index the sample within its integration
    always_comb begin
        if (in_epoch || (sample_index == LAST_INDEX)) begin
            next_index = 16'd0;
        end else begin
            next_index = sample_index + 16'd1;
        end
    end

    // An epoch that falls in the open read-out window does not restart it, because the
    // bins already read and cleared could not be summed again.
    always_comb begin
        if (window_index < WINDOW_LAST) begin
            next_window = window_index + 9'd1;
        end else if (next_index == 16'd0) begin
            next_window = 9'd0;
        end else begin
            next_window = WINDOW_CLOSED;
        end
    end

    // Reset the index past the read-out window and the window closed, so that the first
    // window opens at the first epoch.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_epoch <= 1'b0;
            sample_index <= WINDOW_END + 16'd1;
            window_index <= WINDOW_CLOSED;
        end else begin
            sample_valid <= in_valid;
            sample_epoch <= in_valid && in_epoch;
            if (in_valid) begin
                sample_index <= next_index;
                window_index <= next_window;
            end
        end
    end

    always_ff @(posedge clk) begin
        sample_data <= in_data;
    end

    assign usb_re = sample_data[11:0];
    assign usb_im = sample_data[23:12];
    assign lsb_re = sample_data[35:24];
    assign lsb_im = sample_data[47:36];

    // split the integration into read-out window and counting
    assign count = sample_valid && (sample_index > WINDOW_END);
    assign clear = sample_valid && (window_index >= 9'd2) && (window_index <= WINDOW_LAST);
    assign clear_bin = window_index[7:0] - 8'd2;
    assign window_begin = sample_valid && (window_index == 9'd0);
    assign window_end = sample_valid && (window_index == WINDOW_LAST);

    // Take the shift as the sample that opens a window enters, before a copy at that epoch
    // can change it, because the threshold is scaled by the shift the bins were counted with.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_shift <= 3'd0;
        end else if (in_valid && (next_window == 9'd0)) begin
            window_shift <= shift;
        end
    end

    // The first window after a reset only clears, because the bins hold counts from before it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 16'd0;
            cleared <= 1'b0;
            compute <= 1'b0;
        end else begin
            if (window_begin) begin
                counted <= 16'd0;
                compute <= cleared && (counted != 16'd0);
            end else if (count) begin
                counted <= counted + 16'd1;
            end
            if (window_end) begin
                cleared <= 1'b1;
            end
        end
    end

    // weight the sample count by 673
    always_ff @(posedge clk) begin
        if (window_begin) begin
            target <= ({10'd0, counted} << 9) + ({10'd0, counted} << 7) + ({10'd0, counted} << 5) + {10'd0, counted};
        end
    end

    // apply the new thresholds from the sample with index 264
    assign apply = in_valid && !in_epoch && (sample_index == APPLY_INDEX - 16'd1) && compute && !hold;

    // Flip the toggle at every edge that can load a threshold, for the readback in aclk.
    // A copy comes only at an epoch sample and an update never does, so the two never meet.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_toggle <= 1'b0;
        end else if (copy || apply) begin
            threshold_toggle <= !threshold_toggle;
        end
    end

    assign active_usb_re = usb_re_threshold;
    assign active_usb_im = usb_im_threshold;
    assign active_lsb_re = lsb_re_threshold;
    assign active_lsb_im = lsb_im_threshold;

    // histograms
    magnitude_histogram u_histogram_usb_re (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample            (usb_re),
        .shift             (shift),
        .count             (count),
        .clear             (clear),
        .clear_bin         (clear_bin),
        .target            (target),
        .window_shift      (window_shift),
        .copy              (copy),
        .initial_threshold (threshold_usb_re),
        .apply             (apply),
        .threshold         (usb_re_threshold)
    );

    magnitude_histogram u_histogram_usb_im (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample            (usb_im),
        .shift             (shift),
        .count             (count),
        .clear             (clear),
        .clear_bin         (clear_bin),
        .target            (target),
        .window_shift      (window_shift),
        .copy              (copy),
        .initial_threshold (threshold_usb_im),
        .apply             (apply),
        .threshold         (usb_im_threshold)
    );

    magnitude_histogram u_histogram_lsb_re (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample            (lsb_re),
        .shift             (shift),
        .count             (count),
        .clear             (clear),
        .clear_bin         (clear_bin),
        .target            (target),
        .window_shift      (window_shift),
        .copy              (copy),
        .initial_threshold (threshold_lsb_re),
        .apply             (apply),
        .threshold         (lsb_re_threshold)
    );

    magnitude_histogram u_histogram_lsb_im (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample            (lsb_im),
        .shift             (shift),
        .count             (count),
        .clear             (clear),
        .clear_bin         (clear_bin),
        .target            (target),
        .window_shift      (window_shift),
        .copy              (copy),
        .initial_threshold (threshold_lsb_im),
        .apply             (apply),
        .threshold         (lsb_im_threshold)
    );

    // requantizers
    requantizer u_requantizer_usb (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_epoch (sample_epoch),
        .sample_re    (usb_re),
        .sample_im    (usb_im),
        .threshold_re (usb_re_threshold),
        .threshold_im (usb_im_threshold),
        .code_valid   (usb_code_valid),
        .code_epoch   (usb_code_epoch),
        .code_re      (usb_code_re),
        .code_im      (usb_code_im)
    );

    requantizer u_requantizer_lsb (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_epoch (sample_epoch),
        .sample_re    (lsb_re),
        .sample_im    (lsb_im),
        .threshold_re (lsb_re_threshold),
        .threshold_im (lsb_im_threshold),
        .code_valid   (lsb_code_valid),
        .code_epoch   (lsb_code_epoch),
        .code_re      (lsb_code_re),
        .code_im      (lsb_code_im)
    );

    // packers
    sample_packer u_packer_usb (
        .clk        (clk),
        .rst_n      (rst_n),
        .code_valid (usb_code_valid),
        .code_epoch (usb_code_epoch),
        .code_re    (usb_code_re),
        .code_im    (usb_code_im),
        .word_valid (usb_word_valid),
        .word_epoch (usb_word_epoch),
        .word_data  (usb_word_data)
    );

    sample_packer u_packer_lsb (
        .clk        (clk),
        .rst_n      (rst_n),
        .code_valid (lsb_code_valid),
        .code_epoch (lsb_code_epoch),
        .code_re    (lsb_code_re),
        .code_im    (lsb_code_im),
        .word_valid (lsb_word_valid),
        .word_epoch (lsb_word_epoch),
        .word_data  (lsb_word_data)
    );

    // output buffers
    output_buffer u_buffer_usb (
        .clk           (clk),
        .rst_n         (rst_n),
        .drop_rst_n    (drop_rst_n),
        .scan_en       (scan_en),
        .ready         (fmt_ready),
        .word_valid    (usb_word_valid),
        .word_epoch    (usb_word_epoch),
        .word_data     (usb_word_data),
        .fmt_valid     (fmt_usb_valid),
        .fmt_data      (fmt_usb_data),
        .fmt_epoch     (fmt_usb_epoch),
        .fmt_credit    (fmt_usb_credit),
        .drop_toggle   (drop_usb_toggle),
        .credit_toggle (credit_usb_toggle)
    );

    output_buffer u_buffer_lsb (
        .clk           (clk),
        .rst_n         (rst_n),
        .drop_rst_n    (drop_rst_n),
        .scan_en       (scan_en),
        .ready         (fmt_ready),
        .word_valid    (lsb_word_valid),
        .word_epoch    (lsb_word_epoch),
        .word_data     (lsb_word_data),
        .fmt_valid     (fmt_lsb_valid),
        .fmt_data      (fmt_lsb_data),
        .fmt_epoch     (fmt_lsb_epoch),
        .fmt_credit    (fmt_lsb_credit),
        .drop_toggle   (drop_lsb_toggle),
        .credit_toggle (credit_lsb_toggle)
    );

endmodule
