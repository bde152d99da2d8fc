// AXI4-Lite register file

module axi_regs #(
    parameter int TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    // AXI4-Lite slave
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // fast domain resets
    input  logic        samp_rst_n,
    input  logic        sub_rst_n,

    // groups 0 to 3
    output logic [3:0]  samp_arm,
    input  logic [3:0]  samp_copied,
    output logic [13:0] sep_usb_re,
    output logic [13:0] sep_usb_im,
    output logic [13:0] sep_lsb_re,
    output logic [13:0] sep_lsb_im,
    output logic [31:0] usb_phase,
    output logic [63:0] usb_rate,
    output logic [31:0] usb_rate_change,
    output logic [31:0] lsb_phase,
    output logic [63:0] lsb_rate,
    output logic [31:0] lsb_rate_change,
    output logic        bank_select,

    // coefficient writes
    output logic        coef_toggle,
    output logic [7:0]  coef_address,
    output logic [31:0] coef_data,
    output logic [3:0]  coef_mask,
    input  logic        coef_done_toggle,

    // group 4
    output logic        sub_request,
    input  logic        sub_acknowledge,
    output logic [2:0]  hist_shift,
    output logic        threshold_hold,
    output logic [15:0] threshold_usb_re,
    output logic [15:0] threshold_usb_im,
    output logic [15:0] threshold_lsb_re,
    output logic [15:0] threshold_lsb_im,

    // events
    input  logic        mismatch_toggle,
    input  logic        overflow_toggle,
    input  logic        underflow_toggle,
    input  logic        drop_usb_toggle,
    input  logic        drop_lsb_toggle,
    input  logic        credit_usb_toggle,
    input  logic        credit_lsb_toggle,

    // active thresholds, from clk_sub
    input  logic        threshold_toggle,
    input  logic [15:0] active_usb_re,
    input  logic [15:0] active_usb_im,
    input  logic [15:0] active_lsb_re,
    input  logic [15:0] active_lsb_im
);

    localparam logic [31:0] ID_VALUE = 32'h5342_0100;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    // register word numbers (byte offset / 4)
    localparam logic [9:0] WORD_ID              = 10'h000;
    localparam logic [9:0] WORD_CONFIG          = 10'h001;
    localparam logic [9:0] WORD_ARM             = 10'h002;
    localparam logic [9:0] WORD_STATUS          = 10'h003;
    localparam logic [9:0] WORD_DROP_COUNT_USB  = 10'h004;
    localparam logic [9:0] WORD_DROP_COUNT_LSB  = 10'h005;
    localparam logic [9:0] WORD_BANK_ACTIVE     = 10'h006;
    localparam logic [9:0] WORD_SEP_USB         = 10'h008;
    localparam logic [9:0] WORD_SEP_LSB         = 10'h009;
    localparam logic [9:0] WORD_USB_PHASE       = 10'h00C;
    localparam logic [9:0] WORD_USB_RATE_LO     = 10'h00D;
    localparam logic [9:0] WORD_USB_RATE_HI     = 10'h00E;
    localparam logic [9:0] WORD_USB_RATE_CHANGE = 10'h00F;
    localparam logic [9:0] WORD_LSB_PHASE       = 10'h010;
    localparam logic [9:0] WORD_LSB_RATE_LO     = 10'h011;
    localparam logic [9:0] WORD_LSB_RATE_HI     = 10'h012;
    localparam logic [9:0] WORD_LSB_RATE_CHANGE = 10'h013;
    localparam logic [9:0] WORD_BANK_SELECT     = 10'h014;
    localparam logic [9:0] WORD_SUB_CTRL        = 10'h018;
    localparam logic [9:0] WORD_THRESH_USB      = 10'h019;
    localparam logic [9:0] WORD_THRESH_LSB      = 10'h01A;
    localparam logic [9:0] WORD_THRESH_ACTIVE_USB = 10'h01D;
    localparam logic [9:0] WORD_THRESH_ACTIVE_LSB = 10'h01E;

    typedef enum logic [2:0] {
        WRITE_COLLECT,
        WRITE_COEF_ISSUE,
        WRITE_COEF_WAIT,
        WRITE_COEF_CONFIRM,
        WRITE_RESPOND
    } write_state_t;

    logic         sync_rst_n;
    logic         samp_reset_caught_n;
    logic         sub_reset_caught_n;
    logic         samp_running;
    logic         sub_running;
    logic         acknowledge_synced;
    logic         acknowledge_seen;

    logic [4:0]   group_armed;
    logic [4:0]   group_written;
    logic [4:0]   group_copied;
    logic [4:0]   dirty;
    logic [4:0]   arm_request;
    logic [3:0]   samp_rearm;
    logic [3:0]   copied_seen;
    logic         sub_rearm;
    logic         sub_pending;
    logic         bank_active;

    logic         aw_take;
    logic         w_take;
    logic         aw_held;
    logic         w_held;
    logic         aw_held_next;
    logic         w_held_next;
    logic [9:0]   write_word;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic [31:0]  strobe_mask;
    write_state_t write_state;
    write_state_t write_state_next;
    logic [1:0]   write_response;
    logic [1:0]   bresp_next;
    logic [4:0]   write_group;
    logic         write_coef;
    logic         write_execute;
    logic         write_okay;

    logic [1:0]   confirm_count;
    logic         coef_idle;
    logic         coef_issue;
    logic         coef_return;
    logic         coef_clear;

    logic         fifo_rst_n;
    logic         underflow_synced;
    logic         drop_usb_synced;
    logic         drop_lsb_synced;
    logic [1:0]   drop_delayed;
    logic [1:0]   drop_seen;
    logic [4:0]   drop_guard;
    logic         credit_usb_synced;
    logic         credit_lsb_synced;
    logic         mismatch_event;
    logic         overflow_event;
    logic         underflow_event;
    logic         drop_usb_event;
    logic         drop_lsb_event;
    logic         credit_usb_event;
    logic         credit_lsb_event;
    logic [6:0]   event_sticky;
    logic [1:0]   reset_sticky;
    logic [6:0]   event_clear;
    logic [1:0]   reset_clear;
    logic [31:0]  drop_count_usb;
    logic [31:0]  drop_count_lsb;

    logic         ar_take;
    logic         read_lookup;
    logic [9:0]   read_word;
    logic [31:0]  read_value;
    logic [1:0]   read_response;
    logic [31:0]  thresh_active_usb;
    logic [31:0]  thresh_active_lsb;

    // Retime rst_n for the registers that clk_samp reads, so that an aclk reset takes
    // effect on a clock edge and never tears a copy or a coefficient write.
    synchronizer u_reset_retime (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (sync_rst_n)
    );

    // Catch each fast domain reset asynchronously first, so that a pulse shorter than
    // an aclk cycle is never missed, then retime it.
    synchronizer u_samp_reset_catch (
        .clk   (clk),
        .rst_n (samp_rst_n),
        .d     (1'b1),
        .q     (samp_reset_caught_n)
    );

    synchronizer u_samp_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (samp_reset_caught_n),
        .q     (samp_running)
    );

    synchronizer u_sub_reset_catch (
        .clk   (clk),
        .rst_n (sub_rst_n),
        .d     (1'b1),
        .q     (sub_reset_caught_n)
    );

    synchronizer u_sub_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (sub_reset_caught_n),
        .q     (sub_running)
    );

    // Leave the acknowledge synchronizer without reset, so that it shows the true
    // acknowledge of a group 4 copy that was in flight at an aclk reset.
    synchronizer u_acknowledge_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (sub_acknowledge),
        .q     (acknowledge_synced)
    );

    // detect copies
    always_ff @(posedge clk) begin
        copied_seen      <= samp_copied;
        acknowledge_seen <= acknowledge_synced;
    end

    assign group_copied[3:0] = samp_copied & ~copied_seen;
    assign group_copied[4]   = acknowledge_synced & !acknowledge_seen & sub_request;

    // collect the armed state
    assign group_armed[3:0] = samp_arm | samp_copied;
    assign group_armed[4]   = sub_pending | sub_request | acknowledge_synced;

    assign arm_request = write_data[4:0] & ~group_armed & {5{write_execute && write_word == WORD_ARM && write_strobe[0]}};

    // Re-arm every clean group while its domain is in reset. The copy clears no arm
    // bit until the reset has been seen to end, because a copy can be made in the
    // cycles between the end of the reset and the end of its retimed copy. A group
    // written in this cycle is dirty from the next edge on, so it is left out here;
    // otherwise the write and the re-arm would both take effect at that edge.
    assign samp_rearm = ~dirty[3:0] & ~group_written[3:0] & {4{!samp_running}};
    assign sub_rearm  = !dirty[4] && !group_written[4] && !group_armed[4] && !sub_running;

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            samp_arm <= '0;
        end else begin
            samp_arm <= arm_request[3:0] | samp_rearm | (samp_arm & ~(samp_copied & {4{samp_running}}));
        end
    end

    // run the group 4 handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sub_pending <= 1'b0;
        end else if (arm_request[4] || sub_rearm) begin
            sub_pending <= 1'b1;
        end else if (!acknowledge_synced) begin
            sub_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sub_request <= 1'b0;
        end else if (sub_pending && !acknowledge_synced) begin
            sub_request <= 1'b1;
        end else if (acknowledge_synced) begin
            sub_request <= 1'b0;
        end
    end

    // track dirty groups
    assign group_written = write_group & {5{write_okay}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty <= '1;
        end else begin
            dirty <= (dirty | group_written) & ~group_copied;
        end
    end

    // Mirror the active bank, which lives in clk_samp. It follows each copy of
    // group 3 and returns to 0 with a clk_samp reset, as the active bank does.
    always_ff @(posedge clk) begin
        if (samp_copied[3]) begin
            bank_active <= bank_select;
        end else if (!samp_running) begin
            bank_active <= 1'b0;
        end
    end

    // take the write address and data
    assign aw_take = s_axi_awvalid && s_axi_awready;
    assign w_take  = s_axi_wvalid && s_axi_wready;

    assign write_execute = (write_state == WRITE_COLLECT) && aw_held && w_held;
    assign aw_held_next  = (aw_held || aw_take) && !write_execute;
    assign w_held_next   = (w_held || w_take) && !write_execute;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
        end else begin
            aw_held       <= aw_held_next;
            w_held        <= w_held_next;
            s_axi_awready <= sync_rst_n && write_state_next == WRITE_COLLECT && !aw_held_next;
            s_axi_wready  <= sync_rst_n && write_state_next == WRITE_COLLECT && !w_held_next;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_take) begin
            write_word <= s_axi_awaddr[11:2];
        end
    end

    always_ff @(posedge clk) begin
        if (w_take) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    // decode the write
    always_comb begin
        write_group    = '0;
        write_coef     = 1'b0;
        write_response = RESP_DECERR;
        case (write_word)
            WORD_ID, WORD_CONFIG, WORD_DROP_COUNT_USB, WORD_DROP_COUNT_LSB, WORD_BANK_ACTIVE,
            WORD_THRESH_ACTIVE_USB, WORD_THRESH_ACTIVE_LSB: begin
                write_response = RESP_SLVERR;
            end
            WORD_ARM, WORD_STATUS: begin
                write_response = RESP_OKAY;
            end
            WORD_SEP_USB, WORD_SEP_LSB: begin
                write_group[0] = 1'b1;
            end
            WORD_USB_PHASE, WORD_USB_RATE_LO, WORD_USB_RATE_HI, WORD_USB_RATE_CHANGE: begin
                write_group[1] = 1'b1;
            end
            WORD_LSB_PHASE, WORD_LSB_RATE_LO, WORD_LSB_RATE_HI, WORD_LSB_RATE_CHANGE: begin
                write_group[2] = 1'b1;
            end
            WORD_BANK_SELECT: begin
                write_group[3] = 1'b1;
            end
            WORD_SUB_CTRL, WORD_THRESH_USB, WORD_THRESH_LSB: begin
                write_group[4] = 1'b1;
            end
            default: begin
                if (write_word[9:8] == 2'b10) begin
                    write_coef     = !write_word[7];
                    write_response = write_word[7] ? RESP_SLVERR : RESP_OKAY;
                end
            end
        endcase
        if (write_group != '0) begin
            write_response = (write_group & group_armed) != '0 ? RESP_SLVERR : RESP_OKAY;
        end
    end

    assign write_okay = write_execute && !write_coef && write_response == RESP_OKAY;

    // sequence the write
    always_comb begin
        write_state_next = write_state;
        bresp_next       = s_axi_bresp;
        case (write_state)
            WRITE_COLLECT: begin
                if (write_execute && write_coef) begin
                    write_state_next = WRITE_COEF_ISSUE;
                end else if (write_execute) begin
                    write_state_next = WRITE_RESPOND;
                    bresp_next       = write_response;
                end
            end
            WRITE_COEF_ISSUE: begin
                if (!samp_running || group_armed[3]) begin
                    write_state_next = WRITE_RESPOND;
                    bresp_next       = RESP_SLVERR;
                end else if (coef_idle) begin
                    write_state_next = WRITE_COEF_WAIT;
                end
            end
            WRITE_COEF_WAIT: begin
                if (coef_toggle && coef_done_toggle) begin
                    write_state_next = WRITE_COEF_CONFIRM;
                end
            end
            WRITE_COEF_CONFIRM: begin
                if (confirm_count == 2'd2) begin
                    write_state_next = WRITE_RESPOND;
                    bresp_next       = RESP_OKAY;
                end
            end
            default: begin
                if (s_axi_bready) begin
                    write_state_next = WRITE_COLLECT;
                end
            end
        endcase
    end

    // A write that has been issued is always written, in or out of a clk_samp reset, so
    // the reset is judged only at the issue. The OKAY is held three cycles after the echo
    // to keep the response time of a COEF write at six aclk cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            confirm_count <= 2'd0;
        end else if (write_state == WRITE_COEF_CONFIRM) begin
            confirm_count <= confirm_count + 2'd1;
        end else begin
            confirm_count <= 2'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state  <= WRITE_COLLECT;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESP_OKAY;
        end else begin
            write_state  <= write_state_next;
            s_axi_bvalid <= write_state_next == WRITE_RESPOND;
            s_axi_bresp  <= bresp_next;
        end
    end

    // write the separator group
    always_ff @(posedge clk) begin
        if (write_okay && write_word == WORD_SEP_USB) begin
            sep_usb_re <= (sep_usb_re & ~strobe_mask[13:0]) | (write_data[13:0] & strobe_mask[13:0]);
            sep_usb_im <= (sep_usb_im & ~strobe_mask[29:16]) | (write_data[29:16] & strobe_mask[29:16]);
        end
        if (write_okay && write_word == WORD_SEP_LSB) begin
            sep_lsb_re <= (sep_lsb_re & ~strobe_mask[13:0]) | (write_data[13:0] & strobe_mask[13:0]);
            sep_lsb_im <= (sep_lsb_im & ~strobe_mask[29:16]) | (write_data[29:16] & strobe_mask[29:16]);
        end
    end

    // write the USB NCO group
    always_ff @(posedge clk) begin
        if (write_okay && write_word == WORD_USB_PHASE) begin
            usb_phase <= (usb_phase & ~strobe_mask) | (write_data & strobe_mask);
        end
        if (write_okay && write_word == WORD_USB_RATE_LO) begin
            usb_rate[31:0] <= (usb_rate[31:0] & ~strobe_mask) | (write_data & strobe_mask);
        end
        if (write_okay && write_word == WORD_USB_RATE_HI) begin
            usb_rate[63:32] <= (usb_rate[63:32] & ~strobe_mask) | (write_data & strobe_mask);
        end
        if (write_okay && write_word == WORD_USB_RATE_CHANGE) begin
            usb_rate_change <= (usb_rate_change & ~strobe_mask) | (write_data & strobe_mask);
        end
    end

    // write the LSB NCO group
    always_ff @(posedge clk) begin
        if (write_okay && write_word == WORD_LSB_PHASE) begin
            lsb_phase <= (lsb_phase & ~strobe_mask) | (write_data & strobe_mask);
        end
        if (write_okay && write_word == WORD_LSB_RATE_LO) begin
            lsb_rate[31:0] <= (lsb_rate[31:0] & ~strobe_mask) | (write_data & strobe_mask);
        end
        if (write_okay && write_word == WORD_LSB_RATE_HI) begin
            lsb_rate[63:32] <= (lsb_rate[63:32] & ~strobe_mask) | (write_data & strobe_mask);
        end
        if (write_okay && write_word == WORD_LSB_RATE_CHANGE) begin
            lsb_rate_change <= (lsb_rate_change & ~strobe_mask) | (write_data & strobe_mask);
        end
    end

    // write the bank group
    always_ff @(posedge clk) begin
        if (write_okay && write_word == WORD_BANK_SELECT && write_strobe[0]) begin
            bank_select <= write_data[0];
        end
    end

    // write the subband group
    always_ff @(posedge clk) begin
        if (write_okay && write_word == WORD_SUB_CTRL && write_strobe[0]) begin
            hist_shift <= write_data[2:0];
        end
        if (write_okay && write_word == WORD_SUB_CTRL && write_strobe[1]) begin
            threshold_hold <= write_data[8];
        end
        if (write_okay && write_word == WORD_THRESH_USB) begin
            threshold_usb_re <= (threshold_usb_re & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);
            threshold_usb_im <= (threshold_usb_im & ~strobe_mask[31:16]) | (write_data[31:16] & strobe_mask[31:16]);
        end
        if (write_okay && write_word == WORD_THRESH_LSB) begin
            threshold_lsb_re <= (threshold_lsb_re & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);
            threshold_lsb_im <= (threshold_lsb_im & ~strobe_mask[31:16]) | (write_data[31:16] & strobe_mask[31:16]);
        end
    end

    // Write each coefficient word with one toggle, then toggle back with mask 0, which
    // writes nothing. Between writes the pair rests at 0, so that an aclk reset can leave
    // at most a mask-0 request behind. The bank answers every request, also while
    // clk_samp is in reset, so a clk_samp reset leaves the pair alone.
    assign coef_idle   = !coef_toggle && !coef_done_toggle;
    assign coef_issue  = write_state == WRITE_COEF_ISSUE && write_state_next == WRITE_COEF_WAIT;
    assign coef_return = coef_toggle && coef_done_toggle;
    assign coef_clear  = !sync_rst_n;

    always_ff @(posedge clk) begin
        if (coef_clear) begin
            coef_toggle  <= 1'b0;
            coef_mask    <= '0;
            coef_address <= '0;
            coef_data    <= '0;
        end else if (coef_issue) begin
            coef_toggle  <= 1'b1;
            coef_mask    <= write_strobe;
            coef_address <= write_word[7:0];
            coef_data    <= write_data;
        end else if (coef_return) begin
            coef_toggle  <= 1'b0;
            coef_mask    <= '0;
        end
    end

    // Reset each status event path with the domain that drives the toggle, so that the
    // fall of a toggle at that reset is never taken for an event. The crossing FIFO is
    // reset by either fast domain reset.
    assign fifo_rst_n = samp_rst_n && sub_rst_n;

    // detect clk_samp events, synchronous to aclk
    toggle_detector u_mismatch_detector (
        .clk      (clk),
        .rst_n    (samp_rst_n),
        .toggle   (mismatch_toggle),
        .detected (mismatch_event)
    );

    toggle_detector u_overflow_detector (
        .clk      (clk),
        .rst_n    (fifo_rst_n),
        .toggle   (overflow_toggle),
        .detected (overflow_event)
    );

    // synchronize and detect clk_sub events
    synchronizer u_underflow_sync (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (underflow_toggle),
        .q     (underflow_synced)
    );

    toggle_detector u_underflow_detector (
        .clk      (clk),
        .rst_n    (fifo_rst_n),
        .toggle   (underflow_synced),
        .detected (underflow_event)
    );

    synchronizer u_credit_usb_sync (
        .clk   (clk),
        .rst_n (sub_rst_n),
        .d     (credit_usb_toggle),
        .q     (credit_usb_synced)
    );

    toggle_detector u_credit_usb_detector (
        .clk      (clk),
        .rst_n    (sub_rst_n),
        .toggle   (credit_usb_synced),
        .detected (credit_usb_event)
    );

    synchronizer u_credit_lsb_sync (
        .clk   (clk),
        .rst_n (sub_rst_n),
        .d     (credit_lsb_toggle),
        .q     (credit_lsb_synced)
    );

    toggle_detector u_credit_lsb_detector (
        .clk      (clk),
        .rst_n    (sub_rst_n),
        .toggle   (credit_lsb_synced),
        .detected (credit_lsb_event)
    );

    // Take the drop toggles with no reset. A clk_sub reset leaves the toggles as they are,
    // so every change is a drop, and no asynchronous clear reaches a flop that enables a
    // drop counter.
    synchronizer u_drop_usb_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (drop_usb_toggle),
        .q     (drop_usb_synced)
    );

    synchronizer u_drop_lsb_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (drop_lsb_toggle),
        .q     (drop_lsb_synced)
    );

    always_ff @(posedge clk) begin
        drop_delayed <= {drop_lsb_synced, drop_usb_synced};
        drop_seen    <= drop_delayed;
    end

    // Ignore drop changes for five edges after the aclk reset. A clk_sub reset that
    // overlaps its end clears a toggle, and that change takes up to five edges to reach
    // the compare.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_guard <= '0;
        end else begin
            drop_guard <= {drop_guard[3:0], 1'b1};
        end
    end

    assign drop_usb_event = drop_guard[4] && drop_delayed[0] != drop_seen[0];
    assign drop_lsb_event = drop_guard[4] && drop_delayed[1] != drop_seen[1];

    // hold sticky status, set wins over clear
    assign event_clear = write_data[6:0] & strobe_mask[6:0] & {7{write_okay && write_word == WORD_STATUS}};
    assign reset_clear = write_data[9:8] & strobe_mask[9:8] & {2{write_okay && write_word == WORD_STATUS}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_sticky <= '0;
            reset_sticky <= '0;
        end else begin
            event_sticky <= (event_sticky & ~event_clear) | {credit_lsb_event, credit_usb_event, drop_lsb_event, drop_usb_event, underflow_event, overflow_event, mismatch_event};
            reset_sticky <= (reset_sticky & ~reset_clear) | {!sub_running, !samp_running};
        end
    end

    // count dropped words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count_usb <= '0;
        end else if (drop_usb_event) begin
            drop_count_usb <= drop_count_usb + 32'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count_lsb <= '0;
        end else if (drop_lsb_event) begin
            drop_count_lsb <= drop_count_lsb + 32'd1;
        end
    end

    // take the thresholds in use from clk_sub
    threshold_readback u_threshold_readback (
        .clk                (clk),
        .sub_reset_caught_n (sub_reset_caught_n),
        .toggle             (threshold_toggle),
        .usb_re             (active_usb_re),
        .usb_im             (active_usb_im),
        .lsb_re             (active_lsb_re),
        .lsb_im             (active_lsb_im),
        .active_usb         (thresh_active_usb),
        .active_lsb         (thresh_active_lsb)
    );

    // take the read address
    assign ar_take = s_axi_arvalid && s_axi_arready;

    always_ff @(posedge clk) begin
        if (ar_take) begin
            read_word <= s_axi_araddr[11:2];
        end
    end

    // decode the read
    always_comb begin
        read_value    = '0;
        read_response = RESP_OKAY;
        case (read_word)
            WORD_ID: begin
                read_value = ID_VALUE;
            end
            WORD_CONFIG: begin
                read_value[3:0] = 4'(TAPS);
            end
            WORD_ARM: begin
                read_value[4:0]  = group_armed;
                read_value[12:8] = dirty;
            end
            WORD_STATUS: begin
                read_value[6:0]   = event_sticky;
                read_value[9:8]   = reset_sticky;
                read_value[16]    = !samp_running;
                read_value[17]    = !sub_running;
            end
            WORD_DROP_COUNT_USB: begin
                read_value = drop_count_usb;
            end
            WORD_DROP_COUNT_LSB: begin
                read_value = drop_count_lsb;
            end
            WORD_BANK_ACTIVE: begin
                read_value[0] = bank_active;
            end
            WORD_SEP_USB: begin
                read_value[13:0]  = sep_usb_re;
                read_value[29:16] = sep_usb_im;
            end
            WORD_SEP_LSB: begin
                read_value[13:0]  = sep_lsb_re;
                read_value[29:16] = sep_lsb_im;
            end
            WORD_USB_PHASE: begin
                read_value = usb_phase;
            end
            WORD_USB_RATE_LO: begin
                read_value = usb_rate[31:0];
            end
            WORD_USB_RATE_HI: begin
                read_value = usb_rate[63:32];
            end
            WORD_USB_RATE_CHANGE: begin
                read_value = usb_rate_change;
            end
            WORD_LSB_PHASE: begin
                read_value = lsb_phase;
            end
            WORD_LSB_RATE_LO: begin
                read_value = lsb_rate[31:0];
            end
            WORD_LSB_RATE_HI: begin
                read_value = lsb_rate[63:32];
            end
            WORD_LSB_RATE_CHANGE: begin
                read_value = lsb_rate_change;
            end
            WORD_BANK_SELECT: begin
                read_value[0] = bank_select;
            end
            WORD_SUB_CTRL: begin
                read_value[2:0] = hist_shift;
                read_value[8]   = threshold_hold;
            end
            WORD_THRESH_USB: begin
                read_value[15:0]  = threshold_usb_re;
                read_value[31:16] = threshold_usb_im;
            end
            WORD_THRESH_LSB: begin
                read_value[15:0]  = threshold_lsb_re;
                read_value[31:16] = threshold_lsb_im;
            end
            WORD_THRESH_ACTIVE_USB: begin
                read_value = thresh_active_usb;
            end
            WORD_THRESH_ACTIVE_LSB: begin
                read_value = thresh_active_lsb;
            end
            default: begin
                read_response = read_word[9:8] == 2'b10 ? RESP_SLVERR : RESP_DECERR;
            end
        endcase
    end

    // register the read response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_lookup   <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_rdata   <= '0;
            s_axi_rresp   <= RESP_OKAY;
        end else begin
            read_lookup   <= ar_take;
            s_axi_arready <= sync_rst_n && !ar_take && !read_lookup && !(s_axi_rvalid && !s_axi_rready);
            if (read_lookup) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rdata  <= read_value;
                s_axi_rresp  <= read_response;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule
