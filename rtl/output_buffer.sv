// Output word buffer with credit port

module output_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        drop_rst_n,
    input  logic        scan_en,
    input  logic        ready,
    input  logic        word_valid,
    input  logic        word_epoch,
    input  logic [31:0] word_data,
    output logic        fmt_valid,
    output logic [31:0] fmt_data,
    output logic        fmt_epoch,
    input  logic        fmt_credit,
    output logic        drop_toggle,
    output logic        credit_toggle
);

    logic [8:0]  write_address;
    logic [8:0]  read_address;
    logic [9:0]  stored;
    logic        full;
    logic        empty;
    logic        dropping;
    logic        write;
    logic        drop;

    localparam int BANKS = 32;
    localparam int BANK_SIZE = 16;

    logic [BANKS*BANK_SIZE-1:0] epoch_flags;
    logic [3:0]           flag_newest;
    logic [3:0]           flag_position;

    logic        credit;
    logic [9:0]  credits;
    logic        credit_lost;
    logic        credit_lost_before;
    logic        send;
    logic        sending;
    logic        sending_epoch;
    logic [31:0] read_data;

    assign full = stored[9];
    assign empty = (stored == 10'd0);

    // After a drop, skip words up to the next epoch word so that gaps fall on a second.
    assign write = word_valid && !full && (!dropping || word_epoch);
    assign drop = word_valid && !write;

    // send while a word and a credit are held
    assign send = !empty && (credits != 10'd0);

    // Lose a credit only when the count would pass 1023.
    assign credit_lost = credit && !send && (credits == 10'd1023);

    sram_512x32 u_sram (
        .clk              (clk),
        .rst_n            (rst_n),
        .port0_enable     (write),
        .port0_write      (1'b1),
        .port0_mask       (4'hf),
        .port0_address    (write_address),
        .port0_write_data (word_data),
        .port0_read_data  (),
        .port1_enable     (send),
        .port1_address    (read_address),
        .port1_read_data  (read_data)
    );

    // track the buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 9'd0;
            read_address <= 9'd0;
            stored <= 10'd0;
            dropping <= 1'b0;
        end else begin
            if (write) begin
                write_address <= write_address + 9'd1;
            end
            if (send) begin
                read_address <= read_address + 9'd1;
            end
            if (write && !send) begin
                stored <= stored + 10'd1;
            end else if (send && !write) begin
                stored <= stored - 10'd1;
            end
            if (drop) begin
                dropping <= 1'b1;
            end else if (write) begin
                dropping <= 1'b0;
            end
        end
    end

    // Keep the drop toggle through a clk_sub reset, so that a drop just before it still
    // reaches the drop count. Its reset holds only while the aclk side is reset as well.
    always_ff @(posedge clk or negedge drop_rst_n) begin
        if (!drop_rst_n) begin
            drop_toggle <= 1'b0;
        end else if (drop) begin
            drop_toggle <= !drop_toggle;
        end
    end

    // Keep the epoch flag of each entry beside the SRAM, whose word has no spare bit. The
    // entries of a bank are written in address order, so each bank is a shift register
    // clocked only by the writes into it, and needs neither a reset nor a hold path. An entry
    // is read only after it has been written since reset.
    genvar bank;

    for (bank = 0; bank < BANKS; bank++) begin : g_flag_bank
        wire                  bank_clk;
        logic [BANK_SIZE-1:0] flags;

        test_clock_gate u_flag_gate (
            .clk         (clk),
            .enable      (write && (write_address[8:4] == bank)),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            flags <= {flags[BANK_SIZE-2:0], word_epoch};
        end

        assign epoch_flags[bank*BANK_SIZE +: BANK_SIZE] = flags;
    end

    // Find the read entry's place in its bank: the newest write of a bank that the write
    // pointer has left is its last entry, and the bank being written is counted from the
    // write pointer.
    assign flag_newest = (read_address[8:4] == write_address[8:4]) ? write_address[3:0] - 4'd1 : 4'd15;
    assign flag_position = flag_newest - read_address[3:0];

    // count credits taken while ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 1'b0;
            credits <= 10'd0;
            credit_lost_before <= 1'b0;
            credit_toggle <= 1'b0;
        end else begin
            credit <= fmt_credit && ready;
            if (credit && !send && !credit_lost) begin
                credits <= credits + 10'd1;
            end else if (send && !credit) begin
                credits <= credits - 10'd1;
            end
            // Toggle once per run of lost credits, so that the slower control clock sees
            // every change.
            credit_lost_before <= credit_lost;
            if (credit_lost && !credit_lost_before) begin
                credit_toggle <= !credit_toggle;
            end
        end
    end

    // register the word sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            sending_epoch <= 1'b0;
            fmt_valid <= 1'b0;
            fmt_epoch <= 1'b0;
            fmt_data <= 32'd0;
        end else begin
            sending <= send;
            sending_epoch <= send && epoch_flags[{read_address[8:4], flag_position}];
            fmt_valid <= sending;
            fmt_epoch <= sending_epoch;
            if (sending) begin
                fmt_data <= read_data;
            end
        end
    end

endmodule
