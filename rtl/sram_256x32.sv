// 256x32 dual-port SRAM wrapper

module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port0_enable,
    input  logic        port0_write,
    input  logic [3:0]  port0_mask,
    input  logic [7:0]  port0_address,
    input  logic [31:0] port0_write_data,
    output logic [31:0] port0_read_data,
    input  logic        port1_enable,
    input  logic [7:0]  port1_address,
    output logic [31:0] port1_read_data
);

    logic port0_clk;
    logic port1_clk;
    logic port0_release;
    logic port1_release;

    // Clock each port in the cycles that it is enabled and in the cycle after, because the
    // macro draws its clock-pin energy on every edge, selected or not, and keeps the wordline
    // of its last access on for as long as its clock stays low. The edge after an access
    // registers the deselect that turns it off. Both ports are clocked throughout reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port0_release <= 1'b1;
            port1_release <= 1'b1;
        end else begin
            port0_release <= port0_enable;
            port1_release <= port1_enable;
        end
    end

    clock_gate u_gate0 (
        .clk       (clk),
        .enable    (port0_enable || port0_release),
        .gated_clk (port0_clk)
    );

    clock_gate u_gate1 (
        .clk       (clk),
        .enable    (port1_enable || port1_release),
        .gated_clk (port1_clk)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (port0_clk),
        .csb0   (~port0_enable),
        .web0   (~port0_write),
        .wmask0 (port0_mask),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (port1_clk),
        .csb1   (~port1_enable),
        .addr1  (port1_address),
        .dout1  (port1_read_data)
    );

endmodule
