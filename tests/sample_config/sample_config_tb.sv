// Sample configuration unit test

`timescale 1ns/1ps

module sample_config_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         epoch_arriving = 1'b0;
    logic [3:0]   arm = 4'b0000;
    wire  [3:0]   copied;
    logic [312:0] shadow;
    wire  [312:0] active;
    int           errors = 0;

    sample_config dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .epoch_arriving         (epoch_arriving),
        .arm                    (arm),
        .copied                 (copied),
        .sep_usb_re             (shadow[13:0]),
        .sep_usb_im             (shadow[27:14]),
        .sep_lsb_re             (shadow[41:28]),
        .sep_lsb_im             (shadow[55:42]),
        .usb_phase              (shadow[87:56]),
        .usb_rate               (shadow[151:88]),
        .usb_rate_change        (shadow[183:152]),
        .lsb_phase              (shadow[215:184]),
        .lsb_rate               (shadow[279:216]),
        .lsb_rate_change        (shadow[311:280]),
        .bank_select            (shadow[312]),
        .active_usb_re          (active[13:0]),
        .active_usb_im          (active[27:14]),
        .active_lsb_re          (active[41:28]),
        .active_lsb_im          (active[55:42]),
        .active_usb_phase       (active[87:56]),
        .active_usb_rate        (active[151:88]),
        .active_usb_rate_change (active[183:152]),
        .active_lsb_phase       (active[215:184]),
        .active_lsb_rate        (active[279:216]),
        .active_lsb_rate_change (active[311:280]),
        .active_bank            (active[312])
    );

    always #5 clk = ~clk;

    task automatic expect_active(input logic [312:0] value, input string what);
        if (active !== value) begin
            errors++;
            $display("sample_config: FAIL at %0t ps: %s, active differs in bits %h", $time, what,
                active ^ value);
        end
    endtask

    task automatic fill_shadow(input logic first_bit);
        for (int word = 0; word < 9; word++) begin
            shadow[word * 32 +: 32] = $urandom;
        end
        shadow[312:288] = $urandom;
        shadow[0] = first_bit;
        shadow[56] = first_bit;
        shadow[184] = first_bit;
    endtask

    // Arm every group and give one epoch sample, then wait for the copy.
    task automatic copy_all();
        @(negedge clk) arm = 4'b1111;
        @(negedge clk) epoch_arriving = 1'b1;
        @(negedge clk) epoch_arriving = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    logic [312:0] first;
    logic [312:0] second;

    initial begin
        $display("sample_config: reset");
        fill_shadow(1'b1);
        repeat (3) @(negedge clk);
        expect_active('0, "not cleared in reset");
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        expect_active('0, "loaded without a copy");

        $display("sample_config: copy at an epoch");
        first = shadow[312:0];
        copy_all();
        expect_active(first, "first copy");
        if (copied !== 4'b1111) begin
            errors++;
            $display("sample_config: FAIL at %0t ps: copied %b after the copy", $time, copied);
        end

        $display("sample_config: hold while the shadows change");
        fill_shadow(1'b0);
        second = shadow[312:0];
        repeat (3) @(negedge clk);
        @(negedge clk) epoch_arriving = 1'b1;
        @(negedge clk) epoch_arriving = 1'b0;
        repeat (3) @(negedge clk);
        expect_active(first, "changed without a new arm");

        $display("sample_config: second copy");
        @(negedge clk) arm = 4'b0000;
        repeat (2) @(negedge clk);
        copy_all();
        expect_active(second, "second copy");

        $display("sample_config: gates open in scan shift");
        fill_shadow(1'b1);
        @(negedge clk) scan_en = 1'b1;
        @(negedge clk) expect_active({second[312], shadow[311:0]}, "gated groups closed in shift");
        @(negedge clk) scan_en = 1'b0;
        first = active;
        fill_shadow(1'b0);
        repeat (3) @(negedge clk);
        expect_active(first, "gated groups open after shift");

        $display("sample_config: %0d errors", errors);
        if (errors == 0) $display("SAMPLE_CONFIG PASS");
        else $display("SAMPLE_CONFIG FAIL");
        $finish;
    end

endmodule
