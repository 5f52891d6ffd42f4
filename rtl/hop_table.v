`default_nettype none

module hop_table (
    input  wire         reg_clk,
    input  wire         reg_rst,

    // shadow bank access from reg_bus
    input  wire         hm_valid,
    input  wire         hm_write,
    input  wire [11:0]  hm_addr,
    input  wire [31:0]  hm_wdata,
    output reg          hm_done,
    output reg  [2:0]   hm_status,
    output wire [31:0]  hm_rdata,

    // control registers
    input  wire         cmd_ht_swap,
    output wire         busy_ht_swap,
    output wire         sts_ht_live,
    output wire [2:0]   sts_ht_status,
    output reg  [31:0]  sts_ht_swaps,

    input  wire         sys_clk,
    // sys_rst is also read in reg_clk as a level through a synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  wire         sys_rst,
    /* verilator lint_on SYNCASYNCNET */

    // pulses and target positions for the drain
    input  wire         xs_valid,
    input  wire [47:0]  xs_ts,
    input  wire [77:0]  xs_word,
    input  wire [7:0]   tgt_enabled,
    input  wire [7:0]   tgt_active,
    input  wire [367:0] tgt_read_word,

    // read port, equalizer in bit 0 and target i in bit i + 1
    input  wire [8:0]   ht_rd_req,
    input  wire [80:0]  ht_rd_addr,
    output reg  [8:0]   ht_rd_ack,
    output wire [511:0] ht_rd_data,
    output reg          ht_live_bank,
    output reg          ht_loaded
);

    /* verilator lint_off UNUSEDPARAM */
    `include "drfm_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [2:0] ST_OK = 3'd0, ST_BUSY = 3'd2, ST_ERROR = 3'd3;
    localparam [47:0] GUARD_TS = {16'd0, GUARD[31:0]};
    localparam [47:0] TRAIL_TS = {16'd0, EV_TRAIL_AT[31:0]};
    localparam [47:0] FAR = {16'd0, MAX_DELAY[31:0]} + 48'd1024 + GUARD_TS;

    wire unused_word = &{1'b0, xs_word[77:38], xs_word[35:0]};

    reg live;
    reg draining;
    wire write_ok = !draining;

    // sixteen 512 x 32 memories, word j of every row in memory j; both banks start with unity taps.
    // Each is written from reg_clk and read from sys_clk only, so it fits one DP16KD at 36 bits;
    // the PC reads the shadow bank back through the sys_clk read port.
    reg  [8:0]  a_addr;
    reg  [8:0]  b_addr;
    reg         b_enable;
    reg  [15:0] b_zero;

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : words
            localparam [31:0] INIT = (j == 0 || j == 15) ? 32'h00004000 : 32'h00000000;
            reg [31:0] memory [0:511];
            reg [31:0] b_data;
            integer k;

            initial
                for (k = 0; k < 512; k = k + 1)
                    memory[k] = INIT;

            always @(posedge reg_clk)
                if (hm_valid && hm_write && hm_addr[3:0] == j && write_ok)
                    memory[a_addr] <= hm_wdata;

            always @(posedge sys_clk)
                if (b_zero[j])
                    b_data <= 32'd0;
                else if (b_enable)
                    b_data <= memory[b_addr];

            assign ht_rd_data[32*j +: 32] = b_data;
        end
    endgenerate

    // ---- reg_clk side: live bank and drain survive a reg_clk reset
    reg [1:0] view;
    reg live_sent;
    reg drain_due;
    reg [3:0] settle;
    wire reset_seen;
    wire loaded_seen;

    initial begin
        live = 1'b0;
        draining = 1'b0;
        sts_ht_swaps = 32'd0;
    end

    localparam [1:0] V_UNKNOWN = 2'd0, V_RUN = 2'd1, V_RESET = 2'd2, V_REPLAY = 2'd3;

    always @(*) begin
        a_addr = {!live, hm_addr[11:4]};
    end

    // shadow bank access; a read goes through sys_clk and waits for its answer
    wire        read_ready;
    reg         read_send;
    wire        read_sys_valid;
    wire [12:0] read_sys_word;
    reg         read_sys_ack;
    wire        answer_ready;
    reg         answer_send;
    wire [31:0] answer_word;
    wire        answer_valid;
    wire [31:0] answer_data;
    reg         read_wait;
    reg  [31:0] read_data;

    cdc_handshake #(.WIDTH(13)) read_to_sys (
        .src_clk(reg_clk), .src_rst(reg_rst), .src_valid(read_send), .src_data({a_addr, hm_addr[3:0]}),
        .src_ready(read_ready),
        .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_valid(read_sys_valid), .dst_data(read_sys_word),
        .dst_ack(read_sys_ack)
    );

    cdc_handshake #(.WIDTH(32)) read_to_reg (
        .src_clk(sys_clk), .src_rst(sys_rst), .src_valid(answer_send), .src_data(answer_word),
        .src_ready(answer_ready),
        .dst_clk(reg_clk), .dst_rst(reg_rst), .dst_valid(answer_valid), .dst_data(answer_data),
        .dst_ack(answer_valid)
    );

    always @(posedge reg_clk or posedge reg_rst) begin
        if (reg_rst) begin
            hm_done <= 1'b0;
            read_send <= 1'b0;
            read_wait <= 1'b0;
        end else begin
            hm_done <= 1'b0;
            read_send <= 1'b0;
            if (hm_valid) begin
                if (hm_write || reset_seen || !read_ready) begin
                    hm_done <= 1'b1;
                end else begin
                    read_send <= 1'b1;
                    read_wait <= 1'b1;
                end
            end
            if (read_wait && (answer_valid || reset_seen)) begin
                read_wait <= 1'b0;
                hm_done <= 1'b1;
            end
        end
    end

    always @(posedge reg_clk) begin
        if (hm_valid) begin
            hm_status <= hm_write ? (write_ok ? ST_OK : ST_BUSY) : ST_ERROR;
            read_data <= 32'd0;
        end
        if (read_wait && (answer_valid || reset_seen)) begin
            hm_status <= answer_valid ? ST_OK : ST_ERROR;
            read_data <= answer_data;
        end
    end

    assign hm_rdata = read_data;

    // transfers {replay, bank} into sys_clk and drain reports back
    wire       to_ready;
    reg        to_valid;
    reg  [1:0] to_word;
    wire       to_sys_valid;
    wire [1:0] to_sys_word;
    reg        back_valid;
    reg        back_bank;
    wire       back_ready;
    wire       back_reg_valid;
    wire       back_reg_bank;
    wire       to_sys_ack = to_sys_valid;

    cdc_handshake #(.WIDTH(2)) to_sys (
        .src_clk(reg_clk), .src_rst(reg_rst), .src_valid(to_valid), .src_data(to_word),
        .src_ready(to_ready),
        .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_valid(to_sys_valid), .dst_data(to_sys_word),
        .dst_ack(to_sys_ack)
    );

    cdc_handshake #(.WIDTH(1)) to_reg (
        .src_clk(sys_clk), .src_rst(sys_rst), .src_valid(back_valid), .src_data(back_bank),
        .src_ready(back_ready),
        .dst_clk(reg_clk), .dst_rst(reg_rst), .dst_valid(back_reg_valid), .dst_data(back_reg_bank),
        .dst_ack(back_reg_valid)
    );

    sync_bit #(.STAGES(2)) reset_crossing (.clk(reg_clk), .d(sys_rst), .q(reset_seen));
    sync_bit #(.STAGES(2)) loaded_crossing (.clk(reg_clk), .d(ht_loaded), .q(loaded_seen));

    assign busy_ht_swap = draining || view != V_RUN || !live_sent || drain_due;
    assign sts_ht_live = live;
    assign sts_ht_status = {loaded_seen, drain_due, draining};

    wire swap = cmd_ht_swap && !busy_ht_swap;

    always @(posedge reg_clk or posedge reg_rst) begin
        if (reg_rst) begin
            view <= V_UNKNOWN;
            live_sent <= 1'b0;
            drain_due <= 1'b0;
            to_valid <= 1'b0;
            settle <= 4'd0;
        end else begin
            if (to_valid && to_ready)
                to_valid <= 1'b0;
            if (settle != 4'd0)
                settle <= settle - 4'd1;

            case (view)
                V_UNKNOWN:
                    if (reset_seen || !loaded_seen) begin
                        view <= V_RESET;
                    end else begin
                        view <= V_RUN;
                        settle <= 4'd15;
                    end
                V_RUN:
                    if (reset_seen || (settle == 4'd0 && !loaded_seen)) begin
                        view <= V_RESET;
                        live_sent <= 1'b0;
                        drain_due <= 1'b0;
                        to_valid <= 1'b0;
                    end
                V_RESET:
                    if (!reset_seen && !to_valid) begin
                        view <= V_REPLAY;
                        live_sent <= 1'b0;
                        drain_due <= 1'b0;
                    end
                default:
                    if (reset_seen) begin
                        view <= V_RESET;
                        to_valid <= 1'b0;
                    end else if (loaded_seen && live_sent && !drain_due) begin
                        view <= V_RUN;
                        settle <= 4'd15;
                    end
            endcase

            if (!live_sent && !to_valid && to_ready && !reset_seen && (view == V_RUN || view == V_REPLAY)) begin
                to_valid <= 1'b1;
                to_word <= {view == V_REPLAY, live};
                live_sent <= 1'b1;
                drain_due <= 1'b1;
            end

            if (swap)
                live_sent <= 1'b0;

            // a report is taken only while one is due and only for the present shadow bank
            if (back_reg_valid && drain_due && back_reg_bank == !live)
                drain_due <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (swap) begin
            live <= !live;
            draining <= 1'b1;
            sts_ht_swaps <= sts_ht_swaps + 32'd1;
        end else if (!reg_rst && back_reg_valid && drain_due && back_reg_bank == !live) begin
            draining <= 1'b0;
        end
    end

    // ---- sys_clk side
    reg         drain_check;
    reg  [1:0]  used;
    reg         open_pulse;
    reg         open_bank;
    reg  [47:0] last_te [0:1];
    wire [1:0]  event_code = xs_word[37:36];
    wire        old_bank = !ht_live_bank;

    // a bank is free when no echo of the last pulse that took it can still be read. The targets
    // are checked one per cycle through three register stages, so a scan counts only if nothing
    // changed under it or in the two cycles before it.
    reg  [2:0]  scan;
    reg  [2:0]  select_index;
    reg  [45:0] select_word;
    reg         select_enabled;
    reg         select_active;
    reg  [2:0]  position_index;
    reg  [47:0] position;
    reg         position_enabled;
    reg         position_active;
    reg  [2:0]  check_index;
    reg         check_ok;
    reg  [47:0] limit;
    reg  [47:0] far_limit;
    reg         far;
    reg  [1:0]  changed;
    reg         scan_ok;
    reg         scan_clean;
    reg         passed;

    wire        trail_now = xs_valid && event_code == 2'd2 && open_pulse;
    wire        live_now = to_sys_valid && (ht_loaded || to_sys_word[1]);
    wire        dirty = trail_now || live_now || changed != 2'b00;

    wire old_free = !used[old_bank] || (!(open_pulse && open_bank == old_bank) && passed);

    always @(posedge sys_clk) begin
        select_word      <= tgt_read_word[46*scan +: 46];
        position         <= {1'b0, select_word, 1'b0} + {2'b00, select_word};
        limit            <= last_te[old_bank] + GUARD_TS;
        far_limit        <= last_te[old_bank] + FAR;
        far              <= xs_ts > far_limit;
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            ht_loaded <= 1'b0;
            ht_live_bank <= 1'b0;
            drain_check <= 1'b0;
            used <= 2'b00;
            open_pulse <= 1'b0;
            open_bank <= 1'b0;
            back_valid <= 1'b0;
            scan <= 3'd0;
            select_index <= 3'd0;
            select_enabled <= 1'b0;
            select_active <= 1'b0;
            position_index <= 3'd0;
            position_enabled <= 1'b0;
            position_active <= 1'b0;
            check_index <= 3'd0;
            check_ok <= 1'b0;
            changed <= 2'b11;
            scan_ok <= 1'b1;
            scan_clean <= 1'b0;
            passed <= 1'b0;
        end else begin
            back_valid <= 1'b0;

            // drain scan
            scan <= scan + 3'd1;
            select_index <= scan;
            select_enabled <= tgt_enabled[scan];
            select_active <= tgt_active[scan];
            position_index <= select_index;
            position_enabled <= select_enabled;
            position_active <= select_active;
            check_index <= position_index;
            check_ok <= !position_enabled || (position_active && position > limit);
            changed <= {changed[0], trail_now || live_now};
            scan_ok <= (check_index == 3'd0 ? 1'b1 : scan_ok) && check_ok;
            scan_clean <= (check_index == 3'd0 ? 1'b1 : scan_clean) && !dirty;
            if (check_index == 3'd7)
                passed <= ((scan_ok && check_ok) || far) && scan_clean && !dirty;
            if (dirty)
                passed <= 1'b0;

            if (live_now) begin
                ht_live_bank <= to_sys_word[0];
                ht_loaded <= 1'b1;
                drain_check <= 1'b1;
            end

            if (xs_valid && event_code == 2'd1) begin
                open_pulse <= 1'b1;
                open_bank <= ht_live_bank;
                used[ht_live_bank] <= 1'b1;
            end else if (xs_valid && event_code == 2'd2 && open_pulse) begin
                open_pulse <= 1'b0;
            end

            if (drain_check && old_free && back_ready && !back_valid && !to_sys_valid) begin
                drain_check <= 1'b0;
                back_valid <= 1'b1;
                back_bank <= old_bank;
            end
        end
    end

    always @(posedge sys_clk)
        if (xs_valid && event_code == 2'd2 && open_pulse)
            last_te[open_bank] <= xs_ts - TRAIL_TS;

    // read port: the equalizer first, then the targets in turn, then a readback for reg_clk.
    // The grant is registered and selects the row address in the next cycle, so the row comes
    // with the acknowledge two cycles after the grant and no request reaches the block RAM
    // address in the cycle it is raised.
    reg  [8:0] granted;
    reg        granted_readback;
    reg        readback_data;
    reg  [8:1] after_turn;

    wire [8:0] waiting          = ht_rd_req & ~ht_rd_ack & ~granted;
    wire       readback_request = read_sys_valid && !granted_readback && !readback_data && !read_sys_ack &&
                                  answer_ready && !answer_send;

    // round robin: the lowest waiting target above the last one served, else the lowest waiting
    // one; written as plain logic, because a carry chain for the lowest bit is slower here
    wire [8:1] ahead = waiting[8:1] & after_turn;
    reg  [8:1] pick;
    reg  [8:1] above_pick;
    reg        ahead_seen;
    reg        waiting_seen;
    integer m;
    always @(*) begin
        ahead_seen = 1'b0;
        waiting_seen = 1'b0;
        for (m = 1; m <= 8; m = m + 1) begin
            ahead_seen = ahead_seen | ahead[m];
            waiting_seen = waiting_seen | waiting[m];
        end
        pick = 8'd0;
        for (m = 8; m >= 1; m = m - 1)
            if (ahead_seen ? ahead[m] : waiting[m])
                pick = 8'd1 << (m - 1);
        above_pick[1] = 1'b0;
        for (m = 2; m <= 8; m = m + 1)
            above_pick[m] = above_pick[m - 1] | pick[m - 1];
    end

    wire [8:0] grant          = waiting[0] ? 9'd1 : {pick, 1'b0};
    wire       grant_readback = !waiting[0] && !waiting_seen && readback_request;

    integer n;
    always @(*) begin
        b_addr = granted_readback ? read_sys_word[12:4] : 9'd0;
        for (n = 0; n < 9; n = n + 1)
            if (granted[n])
                b_addr = b_addr | ht_rd_addr[9*n +: 9];
        b_enable = granted != 9'd0 || granted_readback;
    end

    // a readback reads word j alone and holds the other block RAM outputs at zero, so the
    // answer is an OR of the sixteen words, taken in groups of four beside the block RAMs
    reg [127:0] readback_groups;
    integer k;
    always @(posedge sys_clk)
        if (readback_data)
            for (k = 0; k < 4; k = k + 1)
                readback_groups[32*k +: 32] <= ht_rd_data[128*k +: 32] | ht_rd_data[128*k + 32 +: 32] |
                                               ht_rd_data[128*k + 64 +: 32] | ht_rd_data[128*k + 96 +: 32];

    assign answer_word = readback_groups[31:0] | readback_groups[63:32] | readback_groups[95:64] |
                         readback_groups[127:96];

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            granted          <= 9'd0;
            granted_readback <= 1'b0;
            readback_data    <= 1'b0;
            after_turn       <= 8'hff;
            b_zero           <= 16'd0;
            ht_rd_ack        <= 9'd0;
            read_sys_ack     <= 1'b0;
            answer_send      <= 1'b0;
        end else begin
            granted          <= grant;
            granted_readback <= grant_readback;
            b_zero           <= grant_readback ? ~(16'd1 << read_sys_word[3:0]) : 16'd0;
            ht_rd_ack        <= granted;
            readback_data    <= granted_readback;
            read_sys_ack     <= readback_data;
            answer_send      <= readback_data;
            if (waiting_seen && !waiting[0])
                after_turn <= above_pick;
        end
    end

endmodule

`default_nettype wire
