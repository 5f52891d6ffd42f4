`default_nettype none

// The fifo handshakes and the bus command bits take the resets asynchronously,
// the rest of the unit synchronously.
/* verilator lint_off SYNCASYNCNET */
module sram_delay #(
    parameter integer TARGETS  = 8,
    parameter integer GAP_SPAN = 524288
) (
    input  wire                   sys_clk,
    input  wire                   sys_rst,
    input  wire                   sram_clk,
    input  wire                   sram_rst,

    // stored stream
    input  wire                   st_valid,
    input  wire [47:0]            st_ts,
    input  wire [23:0]            st_sample,

    // fine buffers and lag control
    output wire                   fb_valid,
    output wire [45:0]            fb_word_index,
    output wire [71:0]            fb_data,
    output wire [45:0]            fb_head,
    output wire [10:0]            fb_fill,
    output wire                   fb_refill,
    input  wire [TARGETS-1:0]     tgt_active,
    input  wire [46*TARGETS-1:0]  tgt_read_word,
    input  wire [46*TARGETS-1:0]  tgt_check_word,
    output wire [TARGETS-1:0]     fb_check_ok,

    output wire                   sram_gap_active,
    output wire [45:0]            sram_gap_first_w,
    output wire [45:0]            sram_gap_last_w,

    // registers, sys_clk
    output wire [31:0]            sts_words_read,
    output wire [15:0]            sts_tag_errors,
    output wire [31:0]            sts_gap_words,
    output wire [15:0]            sts_jumps,
    output wire [19:0]            sts_lag,

    // registers, sram_clk
    input  wire                   cfg_loaded,
    input  wire [6:0]             cfg_sram_rd_delay,
    output wire [31:0]            sts_sram_writes,
    output wire [31:0]            sts_sram_reads,
    output wire [31:0]            sts_sram_bypass,
    output wire [31:0]            sts_sram_turns,
    output wire [15:0]            sts_sram_seq_breaks,
    output wire [15:0]            sts_sram_overflows,

    // device pins
    output wire                   sram_clk_top,
    output wire                   sram_clk_bot,
    output wire [18:0]            sram_a,
    output wire                   sram_ce_n,
    output wire                   sram_we_n,
    output wire                   sram_oe_n,
    inout  wire [71:0]            sram_dq
);

    // the sram side stays in reset until its registers are loaded
    reg sram_hold;

    always @(posedge sram_clk or posedge sram_rst) begin
        if (sram_rst)
            sram_hold <= 1'b1;
        else
            sram_hold <= !cfg_loaded;
    end

    // command fifo
    wire         cmd_wr_en, cmd_wr_full, cmd_wr_open;
    wire [118:0] cmd_wr_data, cmd_rd_data;
    wire         cmd_rd_en, cmd_rd_empty, cmd_rd_open;

    // the fill level is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(119), .ADDR_WIDTH(4)) command_fifo (
        .wr_clk(sys_clk), .wr_rst(sys_rst), .wr_en(cmd_wr_en), .wr_data(cmd_wr_data),
        .wr_full(cmd_wr_full), .wr_open(cmd_wr_open),
        .rd_clk(sram_clk), .rd_rst(sram_hold), .rd_en(cmd_rd_en), .rd_data(cmd_rd_data),
        .rd_empty(cmd_rd_empty), .rd_open(cmd_rd_open), .rd_level());
    /* verilator lint_on PINCONNECTEMPTY */

    // Return fifo, 32 entries. It follows the common library's fifo except
    // that sram_ctrl announces each word a cycle ahead. The fifo decides then,
    // so the write enables of its distributed ram come straight from
    // registers. A word refused for a full fifo is refused a cycle early, and
    // the pointer moves only for a word that comes.
    wire         ret_wr_next, ret_wr_valid, ret_wr_open, ret_wr_clear;
    wire [80:0]  ret_wr_data, ret_rd_data;
    wire         ret_rd_en, ret_rd_empty, ret_rd_open, ret_rd_clear;
    wire         ret_wr_up, ret_wr_epoch, ret_wr_echo;
    wire         ret_rd_up, ret_rd_epoch, ret_rd_echo;

    reset_handshake return_write_side (
        .clk(sram_clk), .rst(sram_hold), .hold(1'b0),
        .up(ret_wr_up), .epoch(ret_wr_epoch), .echo(ret_wr_echo),
        .remote_up(ret_rd_up), .remote_epoch(ret_rd_epoch), .remote_echo(ret_rd_echo),
        .open(ret_wr_open), .clear(ret_wr_clear));

    reset_handshake return_read_side (
        .clk(sys_clk), .rst(sys_rst), .hold(1'b0),
        .up(ret_rd_up), .epoch(ret_rd_epoch), .echo(ret_rd_echo),
        .remote_up(ret_wr_up), .remote_epoch(ret_wr_epoch), .remote_echo(ret_wr_echo),
        .open(ret_rd_open), .clear(ret_rd_clear));

    // two banks of 16, each with its own registered write enable
    reg [80:0] ret_low [0:15];
    reg [80:0] ret_high [0:15];

    integer slot;
    initial begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            ret_low[slot] = 81'd0;
            ret_high[slot] = 81'd0;
        end
    end

    function [5:0] to_gray;
        input [5:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // write side: ret_wr_gray is published with the ram write, ret_wr_gray_inc
    // is the pointer after one more word
    reg  [5:0] ret_wr_count, ret_wr_gray, ret_wr_gray_inc;
    reg        ret_take_q;
    reg        ret_we_low, ret_we_high;
    reg        ret_wr_refused;
    wire [5:0] ret_rd_gray_sync;

    initial begin
        ret_wr_count = 6'd0;
        ret_wr_gray = 6'd0;
        ret_wr_gray_inc = 6'd1;
        ret_take_q = 1'b0;
        ret_we_low = 1'b0;
        ret_we_high = 1'b0;
        ret_wr_refused = 1'b0;
    end

    // full with the pending write counted
    wire [5:0] ret_full_gray = ret_rd_gray_sync ^ 6'b110000;
    wire       ret_full = ret_take_q ? ret_wr_gray_inc == ret_full_gray : ret_wr_gray == ret_full_gray;
    wire       ret_take = ret_wr_next && ret_wr_open && !ret_full;

    // the slot of the next word, for the bank of its write enable
    wire       ret_advance = ret_take_q && ret_wr_valid && ret_wr_open;
    wire       ret_next_high = !ret_wr_clear
                               && (ret_wr_count[4] ^ (ret_advance && ret_wr_count[3:0] == 4'd15));

    always @(posedge sram_clk) begin
        ret_take_q <= ret_take;
        ret_we_low <= ret_take && !ret_next_high;
        ret_we_high <= ret_take && ret_next_high;
        ret_wr_refused <= ret_wr_next && ret_wr_open && ret_full;
        if (ret_we_low)
            ret_low[ret_wr_count[3:0]] <= ret_wr_data;
        if (ret_we_high)
            ret_high[ret_wr_count[3:0]] <= ret_wr_data;
        if (ret_wr_clear) begin
            ret_wr_count <= 6'd0;
            ret_wr_gray <= 6'd0;
            ret_wr_gray_inc <= 6'd1;
        end else if (ret_advance) begin
            ret_wr_count <= ret_wr_count + 6'd1;
            ret_wr_gray <= ret_wr_gray_inc;
            ret_wr_gray_inc <= to_gray(ret_wr_count + 6'd2);
        end
    end

    // read side
    reg  [5:0] ret_rd_count, ret_rd_gray;
    wire [5:0] ret_wr_gray_sync;

    initial begin
        ret_rd_count = 6'd0;
        ret_rd_gray = 6'd0;
    end

    assign ret_rd_empty = !ret_rd_open || ret_rd_gray == ret_wr_gray_sync;
    assign ret_rd_data = ret_rd_count[4] ? ret_high[ret_rd_count[3:0]] : ret_low[ret_rd_count[3:0]];

    always @(posedge sys_clk) begin
        if (ret_rd_clear) begin
            ret_rd_count <= 6'd0;
            ret_rd_gray <= 6'd0;
        end else if (ret_rd_en && !ret_rd_empty) begin
            ret_rd_count <= ret_rd_count + 6'd1;
            ret_rd_gray <= to_gray(ret_rd_count + 6'd1);
        end
    end

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : return_pointer_sync
            sync_bit #(.STAGES(2)) read_to_write (
                .clk(sram_clk), .d(ret_rd_gray[b]), .q(ret_rd_gray_sync[b]));
            sync_bit #(.STAGES(2)) write_to_read (
                .clk(sys_clk), .d(ret_wr_gray[b]), .q(ret_wr_gray_sync[b]));
        end
    endgenerate

    // sys_clk side
    wire [45:0] newest_w;
    wire [23:0] head_lag, restart_lag;
    wire        stream_ok;

    sram_stream #(.GAP_SPAN(GAP_SPAN)) stream (
        .clk(sys_clk), .rst(sys_rst),
        .st_valid(st_valid), .st_ts(st_ts), .st_sample(st_sample),
        .head_lag(head_lag), .restart_lag(restart_lag), .newest_w(newest_w),
        .stream_ok(stream_ok),
        .cmd_wr_en(cmd_wr_en), .cmd_wr_data(cmd_wr_data), .cmd_wr_full(cmd_wr_full),
        .cmd_wr_open(cmd_wr_open),
        .ret_rd_en(ret_rd_en), .ret_rd_data(ret_rd_data), .ret_rd_empty(ret_rd_empty),
        .ret_rd_open(ret_rd_open),
        .fb_valid(fb_valid), .fb_word_index(fb_word_index), .fb_data(fb_data),
        .fb_head(fb_head), .fb_fill(fb_fill), .fb_refill(fb_refill),
        .sram_gap_active(sram_gap_active), .sram_gap_first_w(sram_gap_first_w),
        .sram_gap_last_w(sram_gap_last_w),
        .sts_words_read(sts_words_read),
        .sts_tag_errors(sts_tag_errors), .sts_gap_words(sts_gap_words),
        .sts_jumps(sts_jumps), .sts_lag(sts_lag));

    sram_lag #(.TARGETS(TARGETS)) lag (
        .clk(sys_clk), .rst(sys_rst),
        .tgt_active(tgt_active), .tgt_read_word(tgt_read_word),
        .tgt_check_word(tgt_check_word), .fb_check_ok(fb_check_ok),
        .newest_w(newest_w), .fb_head(fb_head), .fb_fill(fb_fill),
        .stream_ok(stream_ok), .head_lag(head_lag), .restart_lag(restart_lag));

    // sram_clk side
    wire        bus_ce_n, bus_we_n, bus_we_n_copy, bus_oe_n;
    wire [18:0] bus_addr;
    wire [71:0] bus_wdata, bus_rdata;

    sram_ctrl ctrl (
        .clk(sram_clk), .rst(sram_hold),
        .cmd_rd_en(cmd_rd_en), .cmd_rd_data(cmd_rd_data), .cmd_rd_empty(cmd_rd_empty),
        .cmd_rd_open(cmd_rd_open),
        .ret_wr_next(ret_wr_next), .ret_wr_valid(ret_wr_valid), .ret_wr_data(ret_wr_data),
        .ret_wr_open(ret_wr_open),
        .ret_wr_refused(ret_wr_refused),
        .bus_ce_n(bus_ce_n), .bus_we_n(bus_we_n), .bus_we_n_copy(bus_we_n_copy),
        .bus_oe_n(bus_oe_n), .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .sts_sram_writes(sts_sram_writes), .sts_sram_reads(sts_sram_reads),
        .sts_sram_bypass(sts_sram_bypass), .sts_sram_turns(sts_sram_turns),
        .sts_sram_seq_breaks(sts_sram_seq_breaks),
        .sts_sram_overflows(sts_sram_overflows));

    sram_io io (
        .clk(sram_clk), .rst(sram_hold),
        .bus_ce_n(bus_ce_n), .bus_we_n(bus_we_n), .bus_we_n_copy(bus_we_n_copy),
        .bus_oe_n(bus_oe_n), .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .rd_delay(cfg_sram_rd_delay),
        .sram_clk_top(sram_clk_top), .sram_clk_bot(sram_clk_bot), .sram_a(sram_a),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
        .sram_dq(sram_dq));

endmodule
/* verilator lint_on SYNCASYNCNET */

`default_nettype wire
