// Reset synchronizer unit test

`timescale 1ns/1ps

module reset_sync_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    wire  rst_sync_n;
    int   errors = 0;

    reset_synchronizer dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    always #5 clk = ~clk;

    task automatic expect_level(input logic level, input string what);
        if (rst_sync_n !== level) begin
            errors++;
            $display("reset_sync: FAIL at %0t ps: %s, output %b", $time, what, rst_sync_n);
        end
    endtask

    initial begin
        $display("reset_sync: asserted before the first edge");
        #1 rst_n = 1'b0;
        #0.5 expect_level(1'b0, "output high with the pin low before any edge");

        // release on the second edge after the pin rises
        repeat (3) @(posedge clk);
        #2 rst_n = 1'b1;
        @(posedge clk) #1 expect_level(1'b0, "released on the first edge");
        @(posedge clk) #1 expect_level(1'b1, "not released on the second edge");

        // assert at once, between edges and with no edge to follow
        $display("reset_sync: assertion between edges");
        repeat (4) @(posedge clk);
        #2 rst_n = 1'b0;
        #0.5 expect_level(1'b0, "assertion waited for a clock edge");
        #1 rst_n = 1'b1;
        #0.5 expect_level(1'b0, "a pulse between edges was lost");
        @(posedge clk) #1 expect_level(1'b0, "released on the first edge after a pulse");
        @(posedge clk) #1 expect_level(1'b1, "not released after a pulse");

        // follow the pin in test mode
        $display("reset_sync: test mode bypass");
        test_mode = 1'b1;
        #1 rst_n = 1'b0;
        #0.5 expect_level(1'b0, "test mode does not pass the pin low");
        #1 rst_n = 1'b1;
        #0.5 expect_level(1'b1, "test mode does not pass the pin high");

        if (errors == 0) $display("RESET_SYNC PASS");
        else $display("RESET_SYNC FAIL: %0d errors", errors);
        $finish;
    end

endmodule
