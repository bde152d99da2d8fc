// Sample domain configuration groups

module sample_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        epoch_arriving,
    input  logic [3:0]  arm,
    output logic [3:0]  copied,

    // shadow values
    input  logic [13:0] sep_usb_re,
    input  logic [13:0] sep_usb_im,
    input  logic [13:0] sep_lsb_re,
    input  logic [13:0] sep_lsb_im,
    input  logic [31:0] usb_phase,
    input  logic [63:0] usb_rate,
    input  logic [31:0] usb_rate_change,
    input  logic [31:0] lsb_phase,
    input  logic [63:0] lsb_rate,
    input  logic [31:0] lsb_rate_change,
    input  logic        bank_select,

    // active values, from the cycle after the epoch sample
    output logic [13:0] active_usb_re,
    output logic [13:0] active_usb_im,
    output logic [13:0] active_lsb_re,
    output logic [13:0] active_lsb_im,
    output logic [31:0] active_usb_phase,
    output logic [63:0] active_usb_rate,
    output logic [31:0] active_usb_rate_change,
    output logic [31:0] active_lsb_phase,
    output logic [63:0] active_lsb_rate,
    output logic [31:0] active_lsb_rate_change,
    output logic        active_bank
);

    logic [3:0]  copy;

    // Decide the copy of each armed group as the epoch sample is registered, so that
    // the wide loads in the next cycle are enabled straight from a flop. A group copied
    // at one epoch sample is not taken again at an epoch sample right behind it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy <= 4'b0000;
        end else begin
            copy <= {4{epoch_arriving}} & arm & ~copied & ~copy;
        end
    end

    // hold each copy until its arm clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copied <= 4'b0000;
        end else begin
            copied <= copy | (copied & arm);
        end
    end

    // Clock each configuration word only at its copy, because it holds its value for the
    // rest of the run. The test enable keeps the gates open in scan shift.

    // separator group
    gated_register #(
        .WIDTH (28)
    ) u_separator_usb (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[0]),
        .test_enable (scan_en),
        .d           ({sep_usb_re, sep_usb_im}),
        .q           ({active_usb_re, active_usb_im})
    );

    gated_register #(
        .WIDTH (28)
    ) u_separator_lsb (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[0]),
        .test_enable (scan_en),
        .d           ({sep_lsb_re, sep_lsb_im}),
        .q           ({active_lsb_re, active_lsb_im})
    );

    // USB NCO group
    gated_register #(
        .WIDTH (32)
    ) u_usb_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[1]),
        .test_enable (scan_en),
        .d           (usb_phase),
        .q           (active_usb_phase)
    );

    gated_register #(
        .WIDTH (32)
    ) u_usb_rate_low (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[1]),
        .test_enable (scan_en),
        .d           (usb_rate[31:0]),
        .q           (active_usb_rate[31:0])
    );

    gated_register #(
        .WIDTH (32)
    ) u_usb_rate_high (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[1]),
        .test_enable (scan_en),
        .d           (usb_rate[63:32]),
        .q           (active_usb_rate[63:32])
    );

    gated_register #(
        .WIDTH (32)
    ) u_usb_rate_change (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[1]),
        .test_enable (scan_en),
        .d           (usb_rate_change),
        .q           (active_usb_rate_change)
    );

    // LSB NCO group
    gated_register #(
        .WIDTH (32)
    ) u_lsb_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[2]),
        .test_enable (scan_en),
        .d           (lsb_phase),
        .q           (active_lsb_phase)
    );

    gated_register #(
        .WIDTH (32)
    ) u_lsb_rate_low (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[2]),
        .test_enable (scan_en),
        .d           (lsb_rate[31:0]),
        .q           (active_lsb_rate[31:0])
    );

    gated_register #(
        .WIDTH (32)
    ) u_lsb_rate_high (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[2]),
        .test_enable (scan_en),
        .d           (lsb_rate[63:32]),
        .q           (active_lsb_rate[63:32])
    );

    gated_register #(
        .WIDTH (32)
    ) u_lsb_rate_change (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy[2]),
        .test_enable (scan_en),
        .d           (lsb_rate_change),
        .q           (active_lsb_rate_change)
    );

    // bank group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
        end else if (copy[3]) begin
            active_bank <= bank_select;
        end
    end

endmodule
