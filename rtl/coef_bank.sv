// Resampler coefficient banks

module coef_bank #(
    parameter int TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bank,
    input  logic        read_enable,
    input  logic [5:0]  read_phase,
    output logic [31:0] coefficient_even,
    output logic [31:0] coefficient_odd,
    input  logic        coef_toggle,
    input  logic [7:0]  coef_address,
    input  logic [31:0] coef_data,
    input  logic [3:0]  coef_mask,
    output logic        coef_done_toggle
);

    localparam bit READ_ODD = TAPS > 2;

    logic        bank_stage2;
    logic        bank_stage3;
    logic        bank_stage4;
    logic        read_bank;
    logic        data_bank;
    logic        bank_settled;
    logic        out_of_reset;
    logic        write_issue;
    logic        write_bank;
    logic [1:0]  reading;
    logic [1:0]  writing;
    logic [7:0]  even_address;
    logic [7:0]  odd_address;
    logic [31:0] even_data [2];
    logic [31:0] odd_data [2];

    // Delay the bank to the read stage, so that samples ahead of an epoch still read
    // the bank they were taken with.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_stage2 <= 1'b0;
            bank_stage3 <= 1'b0;
            bank_stage4 <= 1'b0;
            read_bank <= 1'b0;
        end else begin
            bank_stage2 <= bank;
            bank_stage3 <= bank_stage2;
            bank_stage4 <= bank_stage3;
            read_bank <= bank_stage4;
        end
    end

    // Hold writes while a bank change moves down to the read stage, so that a word
    // never lands in a bank that is still read.
    assign bank_settled = (bank_stage2 == bank) && (bank_stage3 == bank) && (bank_stage4 == bank) && (read_bank == bank);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_of_reset <= 1'b0;
        end else begin
            out_of_reset <= 1'b1;
        end
    end

    // Take the write's bank out of reset while no request is waiting, and hold it through
    // a reset. A write handshaken just before samp_rst_n falls reaches this domain after the
    // reset has made bank 0 active, and must still go to the bank that software is filling,
    // so this flop has no reset.
    always_ff @(posedge clk) begin
        if (out_of_reset && coef_toggle == coef_done_toggle) begin
            write_bank <= !bank;
        end
    end

    // Write a request also in reset, where the bank stages all hold 0 and nothing is read,
    // because the aclk side answers OKAY for every request that it has issued.
    assign write_issue = (coef_toggle != coef_done_toggle) && bank_settled;

    // words 2p and 2p+1 of the phase
    assign even_address = {1'b0, read_phase, 1'b0};
    assign odd_address = {1'b0, read_phase, 1'b1};

    // Let the echo follow the request toggle throughout a reset, so that the echo, which
    // has no reset of its own, is known once the toggle is.
    always_ff @(posedge clk) begin
        if (!out_of_reset || write_issue) begin
            coef_done_toggle <= coef_toggle;
        end
    end

    // Read port 0 and port 1 of the active bank, write port 0 of the other one
    assign reading = {read_bank, !read_bank};
    assign writing = {write_bank, !write_bank} & {2{write_issue}};

    sram_256x32 u_bank0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .port0_enable     (writing[0] || (reading[0] && read_enable)),
        .port0_write      (writing[0]),
        .port0_mask       (coef_mask),
        .port0_address    (writing[0] ? coef_address : even_address),
        .port0_write_data (coef_data),
        .port0_read_data  (even_data[0]),
        .port1_enable     (READ_ODD && reading[0] && read_enable),
        .port1_address    (odd_address),
        .port1_read_data  (odd_data[0])
    );

    sram_256x32 u_bank1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .port0_enable     (writing[1] || (reading[1] && read_enable)),
        .port0_write      (writing[1]),
        .port0_mask       (coef_mask),
        .port0_address    (writing[1] ? coef_address : even_address),
        .port0_write_data (coef_data),
        .port0_read_data  (even_data[1]),
        .port1_enable     (READ_ODD && reading[1] && read_enable),
        .port1_address    (odd_address),
        .port1_read_data  (odd_data[1])
    );

    // register the read data
    always_ff @(posedge clk) begin
        data_bank <= read_bank;
        coefficient_even <= even_data[data_bank];
        coefficient_odd <= odd_data[data_bank];
    end

endmodule
