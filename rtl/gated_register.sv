// Register behind clock gates with test enable

module gated_register #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic             test_enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int LOW = WIDTH / 2;

    logic low_clk;
    logic high_clk;

    // Clock each half through a gate of its own, so that a gate drives at most 16 flops
    // and its leaf tree stays one buffer deep.
    test_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (low_clk)
    );

    test_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            q[LOW-1:0] <= '0;
        end else begin
            q[LOW-1:0] <= d[LOW-1:0];
        end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            q[WIDTH-1:LOW] <= '0;
        end else begin
            q[WIDTH-1:LOW] <= d[WIDTH-1:LOW];
        end
    end

endmodule
