// Sample clock path

module sample_path #(
    parameter int TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // input streams
    input  logic        in_i_valid,
    input  logic [9:0]  in_i_re,
    input  logic [9:0]  in_i_im,
    input  logic        in_q_valid,
    input  logic [9:0]  in_q_re,
    input  logic [9:0]  in_q_im,
    input  logic        in_epoch,

    // configuration groups 0 to 3
    input  logic [3:0]  arm,
    output logic [3:0]  copied,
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

    // coefficient writes
    input  logic        coef_toggle,
    input  logic [7:0]  coef_address,
    input  logic [31:0] coef_data,
    input  logic [3:0]  coef_mask,
    output logic        coef_done_toggle,

    // status and output
    output logic        mismatch_toggle,
    output logic        out_valid,
    output logic        out_epoch,
    output logic [47:0] out_data
);

    // Cycles from the input ports to the rotator output register
    localparam int ROTATOR_LATENCY = 8;

    logic        epoch_arriving;
    logic        sample_valid;
    logic        sample_epoch;
    logic [9:0]  i_re;
    logic [9:0]  i_im;
    logic [9:0]  q_re;
    logic [9:0]  q_im;

    logic [13:0] active_usb_re;
    logic [13:0] active_usb_im;
    logic [13:0] active_lsb_re;
    logic [13:0] active_lsb_im;
    logic [31:0] active_usb_phase;
    logic [63:0] active_usb_rate;
    logic [31:0] active_usb_rate_change;
    logic [31:0] active_lsb_phase;
    logic [63:0] active_lsb_rate;
    logic [31:0] active_lsb_rate_change;
    logic        active_bank;

    logic        separated_valid;
    logic        separated_epoch;
    logic [11:0] usb_re;
    logic [11:0] usb_im;
    logic [11:0] lsb_re;
    logic [11:0] lsb_im;

    logic [9:0]  usb_phase_index;
    logic [9:0]  lsb_phase_index;

    logic        usb_rotated_valid;
    logic        usb_rotated_epoch;
    logic [12:0] usb_rotated_re;
    logic [12:0] usb_rotated_im;
    logic        lsb_rotated_valid;
    logic        lsb_rotated_epoch;
    logic [12:0] lsb_rotated_re;
    logic [12:0] lsb_rotated_im;

    logic        read_enable;
    logic [5:0]  read_phase;
    logic [31:0] coefficient_even;
    logic [31:0] coefficient_odd;

    // input register
    input_stage u_input_stage (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_i_valid      (in_i_valid),
        .in_i_re         (in_i_re),
        .in_i_im         (in_i_im),
        .in_q_valid      (in_q_valid),
        .in_q_re         (in_q_re),
        .in_q_im         (in_q_im),
        .in_epoch        (in_epoch),
        .epoch_arriving  (epoch_arriving),
        .sample_valid    (sample_valid),
        .sample_epoch    (sample_epoch),
        .i_re            (i_re),
        .i_im            (i_im),
        .q_re            (q_re),
        .q_im            (q_im),
        .mismatch_toggle (mismatch_toggle)
    );

    // configuration copy at the epoch
    sample_config u_sample_config (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .epoch_arriving         (epoch_arriving),
        .arm                    (arm),
        .copied                 (copied),
        .sep_usb_re             (sep_usb_re),
        .sep_usb_im             (sep_usb_im),
        .sep_lsb_re             (sep_lsb_re),
        .sep_lsb_im             (sep_lsb_im),
        .usb_phase              (usb_phase),
        .usb_rate               (usb_rate),
        .usb_rate_change        (usb_rate_change),
        .lsb_phase              (lsb_phase),
        .lsb_rate               (lsb_rate),
        .lsb_rate_change        (lsb_rate_change),
        .bank_select            (bank_select),
        .active_usb_re          (active_usb_re),
        .active_usb_im          (active_usb_im),
        .active_lsb_re          (active_lsb_re),
        .active_lsb_im          (active_lsb_im),
        .active_usb_phase       (active_usb_phase),
        .active_usb_rate        (active_usb_rate),
        .active_usb_rate_change (active_usb_rate_change),
        .active_lsb_phase       (active_lsb_phase),
        .active_lsb_rate        (active_lsb_rate),
        .active_lsb_rate_change (active_lsb_rate_change),
        .active_bank            (active_bank)
    );

    // sideband separator
    sideband_separator u_separator (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (sample_valid),
        .in_epoch      (sample_epoch),
        .i_re          (i_re),
        .i_im          (i_im),
        .q_re          (q_re),
        .q_im          (q_im),
        .usb_weight_re (active_usb_re),
        .usb_weight_im (active_usb_im),
        .lsb_weight_re (active_lsb_re),
        .lsb_weight_im (active_lsb_im),
        .out_valid     (separated_valid),
        .out_epoch     (separated_epoch),
        .usb_re        (usb_re),
        .usb_im        (usb_im),
        .lsb_re        (lsb_re),
        .lsb_im        (lsb_im)
    );

    // fringe phase
    fringe_nco u_usb_nco (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_epoch (sample_epoch),
        .phase        (active_usb_phase),
        .rate         (active_usb_rate),
        .rate_change  (active_usb_rate_change),
        .phase_index  (usb_phase_index)
    );

    fringe_nco u_lsb_nco (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_epoch (sample_epoch),
        .phase        (active_lsb_phase),
        .rate         (active_lsb_rate),
        .rate_change  (active_lsb_rate_change),
        .phase_index  (lsb_phase_index)
    );

    // fringe rotation
    fringe_rotator u_usb_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_index (usb_phase_index),
        .in_valid    (separated_valid),
        .in_epoch    (separated_epoch),
        .in_re       (usb_re),
        .in_im       (usb_im),
        .out_valid   (usb_rotated_valid),
        .out_epoch   (usb_rotated_epoch),
        .out_re      (usb_rotated_re),
        .out_im      (usb_rotated_im)
    );

    fringe_rotator u_lsb_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_index (lsb_phase_index),
        .in_valid    (separated_valid),
        .in_epoch    (separated_epoch),
        .in_re       (lsb_re),
        .in_im       (lsb_im),
        .out_valid   (lsb_rotated_valid),
        .out_epoch   (lsb_rotated_epoch),
        .out_re      (lsb_rotated_re),
        .out_im      (lsb_rotated_im)
    );

    // resampler and its coefficients
    polyphase_resampler #(
        .TAPS (TAPS)
    ) u_resampler (
        .clk              (clk),
        .rst_n            (rst_n),
        .schedule_valid   (separated_valid),
        .schedule_epoch   (separated_epoch),
        .read_enable      (read_enable),
        .read_phase       (read_phase),
        .coefficient_even (coefficient_even),
        .coefficient_odd  (coefficient_odd),
        .in_valid         (usb_rotated_valid),
        .in_epoch         (usb_rotated_epoch),
        .usb_re           (usb_rotated_re),
        .usb_im           (usb_rotated_im),
        .lsb_re           (lsb_rotated_re),
        .lsb_im           (lsb_rotated_im),
        .out_valid        (out_valid),
        .out_epoch        (out_epoch),
        .out_data         (out_data)
    );

    coef_bank #(
        .TAPS (TAPS)
    ) u_coef_bank (
        .clk              (clk),
        .rst_n            (rst_n),
        .bank             (active_bank),
        .read_enable      (read_enable),
        .read_phase       (read_phase),
        .coefficient_even (coefficient_even),
        .coefficient_odd  (coefficient_odd),
        .coef_toggle      (coef_toggle),
        .coef_address     (coef_address),
        .coef_data        (coef_data),
        .coef_mask        (coef_mask),
        .coef_done_toggle (coef_done_toggle)
    );

    // Check the fixed latency from the ports to the rotator output, of which the input
    // register takes the first cycle. Every sample at the rotator output must have been
    // accepted exactly that many cycles before, with the same epoch tag. The check looks
    // back with $past because Verilator 5 takes no delay after an implication, and it
    // starts from the output because a reset may flush samples on their way. It is
    // written without an implication for Icarus.
    assert property (@(posedge clk) disable iff (!rst_n) !(usb_rotated_valid || usb_rotated_epoch) || ($past(sample_valid, ROTATOR_LATENCY - 1) && (usb_rotated_epoch == $past(sample_epoch, ROTATOR_LATENCY - 1))));
    assert property (@(posedge clk) disable iff (!rst_n) !(lsb_rotated_valid || lsb_rotated_epoch) || ($past(sample_valid, ROTATOR_LATENCY - 1) && (lsb_rotated_epoch == $past(sample_epoch, ROTATOR_LATENCY - 1))));

endmodule
