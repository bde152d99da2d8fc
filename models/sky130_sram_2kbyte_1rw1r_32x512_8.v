// Simulation model of sky130_sram_2kbyte_1rw1r_32x512_8

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] mem [0:511];
    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;

    // register the inputs on the rising edge
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
    end

    // write on the falling edge
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
    end

    // Give read data 3 ns after the falling edge, as the macro's own model does, and
    // hold it until the next read.
    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg) dout0 <= #3 mem[addr0_reg];
    end

    always @(negedge clk1) begin
        if (!csb1_reg) dout1 <= #3 mem[addr1_reg];
    end

    // Stop on a write into a row that port 1 may still select. The macro keeps a port's
    // wordline on for as long as its clock stays low after an access, with the bitlines
    // floating, so the write drives against them. A row holds 4 words, and a port that
    // has had no edge since power-up may hold any row. The scan simulation leaves the check
    // out, since shifting drives the chip selects from the chains. The first edge of port 0 is
    // left out too: from a random start, its inputs can come from flops that a reset held low
    // from time 0 has not cleared yet, because a simulator applies such a reset only at its
    // first event, a clock edge at the latest.
`ifndef NO_HELD_ROW_CHECK
    realtime edge0 = -1.0;
    int      edges0 = 0;
    realtime edge1 = -1.0;

    always @(posedge clk0) begin
        edge0 = $realtime;
        edges0++;
    end
    always @(posedge clk1) edge1 = $realtime;

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg && edges0 >= 2 && (edge1 < 0.0 || (!csb1_reg && edge1 < edge0
                && addr0_reg[8:2] == addr1_reg[8:2]))) begin
            $display("ERROR: %m: write to row %0d, which port 1 still selects", addr0_reg[8:2]);
            $fatal(1);
        end
    end
`endif

endmodule
