// Active threshold readback

// Takes the four thresholds that the requantizers use from clk_sub into aclk, as data
// qualified by a synchronized toggle. The subband path flips the toggle at every clk_sub
// edge that can load a threshold (a group 4 copy or the update at sample 264), and the
// thresholds then stay put for at least 264 subband samples, since copies come only at
// epoch samples, updates only at sample 264, and epochs at least 1,024 subband samples
// apart. The copy is taken at the aclk edge after the synchronized toggle shows the flip.
// While a clk_sub reset is caught, the copy takes the reset value 32 in every field, since
// a toggle that the reset returns to 0 shows no flip. No register here has a reset, so an
// aclk reset leaves the copy as it is.
module threshold_readback (
    input  logic        clk,
    input  logic        sub_reset_caught_n,
    input  logic        toggle,
    input  logic [15:0] usb_re,
    input  logic [15:0] usb_im,
    input  logic [15:0] lsb_re,
    input  logic [15:0] lsb_im,
    output logic [31:0] active_usb,
    output logic [31:0] active_lsb
);

    localparam logic [15:0] RESET_THRESHOLD = 16'd32;

    logic toggle_synced;
    logic toggle_seen;
    logic take;

    synchronizer u_toggle_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (toggle),
        .q     (toggle_synced)
    );

    always_ff @(posedge clk) begin
        toggle_seen <= toggle_synced;
    end

    assign take = (toggle_synced != toggle_seen) || !sub_reset_caught_n;

    always_ff @(posedge clk) begin
        if (take) begin
            if (sub_reset_caught_n) begin
                active_usb <= {usb_im, usb_re};
                active_lsb <= {lsb_im, lsb_re};
            end else begin
                active_usb <= {RESET_THRESHOLD, RESET_THRESHOLD};
                active_lsb <= {RESET_THRESHOLD, RESET_THRESHOLD};
            end
        end
    end

endmodule
