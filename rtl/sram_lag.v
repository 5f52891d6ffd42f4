`default_nettype none

module sram_lag #(
    parameter integer TARGETS = 8,
    parameter integer MAX_LAG = 522240,
    parameter integer MARGIN  = 64,
    parameter integer SLACK   = 16
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [TARGETS-1:0]     tgt_active,
    // positions are compared as distances of 24 bits, within 2^20 words of the newest
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [46*TARGETS-1:0]  tgt_read_word,
    input  wire [46*TARGETS-1:0]  tgt_check_word,
    input  wire [45:0]            newest_w,
    input  wire [45:0]            fb_head,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [TARGETS-1:0]     fb_check_ok,

    input  wire [10:0]            fb_fill,
    input  wire                   stream_ok,
    output reg  [23:0]            head_lag,
    output reg  [23:0]            restart_lag
);

    localparam integer LAST_INDEX = TARGETS - 1;
    localparam [2:0]   LAST = LAST_INDEX[2:0];
    localparam [23:0]  OLDEST = MAX_LAG[23:0];
    localparam integer KEEP_WORDS = MARGIN + 1;
    localparam [10:0]  KEEP = KEEP_WORDS[10:0];
    localparam integer BELOW_WORDS = MARGIN + SLACK;
    localparam [23:0]  BELOW = BELOW_WORDS[23:0];

    // one target a cycle: shortest and longest lag of the active ones, the
    // selected word and its lag registered on the way
    reg  [2:0]  scan;
    reg  [23:0] scan_min, scan_max;
    reg         scan_any;
    reg  [23:0] found_min, found_max;
    reg         found_any;

    reg  [2:0]  pick, step;
    reg  [23:0] picked_word, word_lag;
    reg         picked_active, active;

    always @(posedge clk) begin
        pick <= scan;
        picked_word <= tgt_read_word[46 * scan +: 24];
        picked_active <= tgt_active[scan];
        step <= pick;
        word_lag <= newest_w[23:0] - picked_word;
        active <= picked_active;
    end

    wire        fresh = step == 3'd0 || !scan_any;
    wire [23:0] min_next = fresh || word_lag < scan_min ? word_lag : scan_min;
    wire [23:0] max_next = fresh || word_lag > scan_max ? word_lag : scan_max;

    always @(posedge clk) begin
        if (rst) begin
            scan <= 3'd0;
            scan_any <= 1'b0;
            found_any <= 1'b0;
            found_min <= 24'd0;
            found_max <= 24'd0;
        end else begin
            scan <= scan == LAST ? 3'd0 : scan + 3'd1;
            if (active) begin
                scan_min <= min_next;
                scan_max <= max_next;
            end
            scan_any <= active || (scan_any && step != 3'd0);
            if (step == LAST) begin
                found_any <= active || scan_any;
                found_min <= active ? min_next : scan_min;
                found_max <= active ? max_next : scan_max;
            end
        end
    end

    // Head 512 words above the centre of the targets, or at the newest word.
    // A restart begins 1,023 words below the head, or just below the oldest
    // target when that is higher, so a jump towards short delays refills quickly.
    // three register stages, since the targets move slowly
    reg  [23:0] centre, near_refill;
    reg         centre_any;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] span_sum = {1'b0, found_min} + {1'b0, found_max};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] centred = centre - 24'd512;
    wire [23:0] full_refill = head_lag + 24'd1023;

    always @(posedge clk) begin
        if (rst) begin
            centre <= 24'd0;
            centre_any <= 1'b0;
            head_lag <= 24'd0;
            restart_lag <= 24'd0;
        end else begin
            centre <= span_sum[24:1];
            near_refill <= found_max + BELOW;
            centre_any <= found_any;
            head_lag <= !centre_any || centre < 24'd512 ? 24'd0
                      : centred > OLDEST ? OLDEST : centred;
            restart_lag <= !centre_any ? head_lag
                         : near_refill < full_refill ? near_refill : full_refill;
        end
    end

    // delay check against the words the fine buffers hold
    wire [10:0] room = fb_fill - KEEP;

    genvar i;
    generate
        for (i = 0; i < TARGETS; i = i + 1) begin : check
            wire [23:0] below_head = fb_head[23:0] - tgt_check_word[46 * i +: 24];
            wire        served = below_head[23:11] == 13'd0 && below_head[10:0] != 11'd0
                                 && fb_fill > KEEP - 11'd1 && below_head[10:0] <= room;
            always @(posedge clk) begin
                if (rst)
                    fb_check_ok[i] <= 1'b0;
                else
                    fb_check_ok[i] <= stream_ok && served;
            end
        end
    endgenerate

endmodule

`default_nettype wire
