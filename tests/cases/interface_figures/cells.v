// Kit cell models for the probe

module sky130_fd_sc_hd__inv_2 (input A, output Y);
    assign Y = !A;
endmodule

module sky130_fd_sc_hd__nand2_8 (input A, input B, output Y);
    assign Y = !(A && B);
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
    reg latched;
    always @(CLK or GATE) if (!CLK) latched = GATE;
    assign GCLK = CLK && latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg latched;
    always @(CLK or GATE or SCE) if (!CLK) latched = GATE || SCE;
    assign GCLK = CLK && latched;
endmodule
