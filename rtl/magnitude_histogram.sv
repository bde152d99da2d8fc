// Magnitude histogram and threshold

module magnitude_histogram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] sample,
    input  logic [2:0]  shift,
    input  logic        count,
    input  logic        clear,
    input  logic [7:0]  clear_bin,
    input  logic [25:0] target,
    input  logic [2:0]  window_shift,
    input  logic        copy,
    input  logic [15:0] initial_threshold,
    input  logic        apply,
    output logic [15:0] threshold
);

    logic [11:0] magnitude;
    logic [11:0] scaled_magnitude;
    logic [7:0]  sample_bin;

    logic        address_valid;
    logic        address_clear;
    logic [7:0]  address_bin;

    logic        read_valid;
    logic        read_clear;
    logic [7:0]  read_bin;
    logic        match_update;
    logic        match_written;

    logic        update_valid;
    logic        update_clear;
    logic [7:0]  update_bin;
    logic        forward_update;
    logic        forward_written;
    logic [15:0] stored;
    logic [31:0] read_data;
    logic [15:0] base;
    logic [15:0] update_count;

    logic        written_valid;
    logic [7:0]  written_bin;
    logic [15:0] written_count;
    logic [15:0] older_count;

    logic        sum_valid;
    logic [7:0]  sum_bin;
    logic [15:0] cumulative;
    logic        scaled_valid;
    logic [7:0]  scaled_bin;
    logic [25:0] scaled_sum;
    logic        reached;
    logic        found;
    logic [7:0]  result_bin;
    logic [8:0]  result_edge;

    // bin the magnitude
    assign magnitude = sample[11] ? -sample : sample;
    assign scaled_magnitude = magnitude >> shift;
    assign sample_bin = (scaled_magnitude[11:8] != 4'd0) ? 8'hff : scaled_magnitude[7:0];

    // stage 1: present the bin on port 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= count || clear;
        end
    end

    always_ff @(posedge clk) begin
        address_clear <= clear;
        address_bin <= clear ? clear_bin : sample_bin;
    end

    // stage 2: read, and look for the two writes in flight
    assign match_update = update_valid && (update_bin == read_bin);
    assign match_written = written_valid && (written_bin == read_bin);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= address_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_clear <= address_clear;
        read_bin <= address_bin;
    end

    // Register the read data before any logic, because it settles late in the cycle.
    // The write registered at the start of this cycle lands on the same falling edge as
    // the read, so its value and that of the write following it are forwarded.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_clear <= read_clear;
        update_bin <= read_bin;
        stored <= read_data[15:0];
        forward_update <= match_update;
        forward_written <= match_written;
    end

    // stage 3: increment or clear, and write on port 0
    always_comb begin
        if (forward_update) begin
            base = written_count;
        end else if (forward_written) begin
            base = older_count;
        end else begin
            base = stored;
        end
    end

    // Count in 16 bits and write the upper half as zero, because no bin can pass the
    // 63,742 samples of one integration before it is cleared.
    assign update_count = update_clear ? 16'd0 : base + 16'd1;

    sram_256x32 u_sram (
        .clk              (clk),
        .rst_n            (rst_n),
        .port0_enable     (update_valid),
        .port0_write      (1'b1),
        .port0_mask       (4'hf),
        .port0_address    (update_bin),
        .port0_write_data ({16'd0, update_count}),
        .port0_read_data  (),
        .port1_enable     (address_valid),
        .port1_address    (address_bin),
        .port1_read_data  (read_data)
    );

    // keep the last two writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
        end else begin
            written_valid <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        written_bin <= update_bin;
        written_count <= update_count;
        older_count <= written_count;
    end

    // sum the bins read out
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            scaled_valid <= 1'b0;
        end else begin
            sum_valid <= update_valid && update_clear;
            scaled_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid && update_clear) begin
            cumulative <= ((update_bin == 8'd0) ? 16'd0 : cumulative) + base;
        end
        sum_bin <= update_bin;
        scaled_bin <= sum_bin;
        scaled_sum <= ({10'd0, cumulative} << 10) - ({10'd0, cumulative} << 5) + ({10'd0, cumulative} << 3);
    end

    // find the lowest bin that reaches the target
    assign reached = (scaled_sum >= target);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
        end else if (scaled_valid && ((scaled_bin == 8'd0) || !found)) begin
            found <= reached;
        end
    end

    always_ff @(posedge clk) begin
        if (scaled_valid && ((scaled_bin == 8'd0) || !found)) begin
            result_bin <= scaled_bin;
        end
    end

    // load the initial or the new threshold
    assign result_edge = {1'b0, result_bin} + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 16'd32;
        end else if (copy) begin
            threshold <= initial_threshold;
        end else if (apply && found) begin
            threshold <= {7'd0, result_edge} << window_shift;
        end
    end

endmodule
