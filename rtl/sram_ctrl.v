`default_nettype none

module sram_ctrl #(
    parameter integer BURST = 16,
    parameter integer TURN  = 5
) (
    input  wire                 clk,
    input  wire                 rst,

    // command fifo, read side
    output wire                 cmd_rd_en,
    input  wire [118:0]         cmd_rd_data,
    input  wire                 cmd_rd_empty,
    input  wire                 cmd_rd_open,

    // return fifo, write side; ret_wr_next announces the word of the next
    // cycle, which ret_wr_valid confirms
    output wire                 ret_wr_next,
    output wire                 ret_wr_valid,
    output wire [80:0]          ret_wr_data,
    input  wire                 ret_wr_open,
    input  wire                 ret_wr_refused,

    // bus commands to the i/o registers, active low as on the pins
    output reg                  bus_ce_n,
    output reg                  bus_we_n,
    output reg                  bus_we_n_copy,
    output reg                  bus_oe_n,
    output wire [18:0]          bus_addr,
    output reg  [71:0]          bus_wdata,
    input  wire [71:0]          bus_rdata,

    output reg  [31:0]          sts_sram_writes,
    output reg  [31:0]          sts_sram_reads,
    output reg  [31:0]          sts_sram_bypass,
    output reg  [31:0]          sts_sram_turns,
    output reg  [15:0]          sts_sram_seq_breaks,
    output reg  [15:0]          sts_sram_overflows
);

    localparam integer PIPE = 8;
    localparam [4:0]   BURST_LIMIT = BURST[4:0];
    localparam [2:0]   TURN_LIMIT = TURN[2:0];

    // writes need the command fifo, reads need both fifos
    wire run_w = cmd_rd_open;
    wire run_r = cmd_rd_open && ret_wr_open;

    // command stage between the fifo and the queues
    reg          stage_valid;
    reg  [118:0] stage;

    wire         stage_write  = stage[118];
    wire [18:0]  stage_wtag   = stage[117:99];
    wire [71:0]  stage_wdata  = stage[98:27];
    wire         stage_break  = stage[26];
    wire         stage_read   = stage[25];
    wire         stage_marker = stage[24];
    wire [18:0]  stage_rtag   = stage[23:5];
    wire         stage_far    = stage[4];
    wire [3:0]   stage_back   = stage[3:0];

    // write queue, slots taken and sent in order
    reg  [71:0]  wq_data [0:15];
    reg  [18:0]  wq_tag [0:15];
    reg  [3:0]   wq_rd, wq_wr;
    reg  [4:0]   wq_count;
    reg          wq_any, wq_space;
    // a queued write whose ram write is done, so no head read needs forwarding
    reg          wq_ready;

    // read queue of {marker, tag, pin, queued, slot} and its head b
    reg  [25:0]  rq_mem [0:31];
    reg  [4:0]   rq_rd, rq_wr;
    reg  [5:0]   rq_count;
    reg          rq_any, rq_space;
    // A pin is counted a cycle after its read is taken, and pin_new covers
    // that cycle.
    reg  [5:0]   pin_count;
    reg          pinned;
    reg          pin_new;

    // The head's kind is kept as three flags, at most one of them set and
    // none while the head is empty: a marker, a device read or a read of a
    // queued word (a data bypass).
    reg          b_valid;
    reg          b_marker;
    reg          b_device;
    reg          b_queued;
    reg          b_pin;
    reg  [18:0]  b_tag;
    reg  [3:0]   b_slot;

    // return pipe: stage s holds the read decided s + 1 cycles ago
    reg  [PIPE-1:0] pipe_valid;
    reg  [PIPE-1:0] pipe_marker;
    reg  [7:0]      pipe_tag [0:PIPE-1];
    reg  [71:0]     capture_data;

    reg          byp_valid;
    reg          byp_marker;
    reg  [7:0]   byp_tag;
    reg  [71:0]  byp_data;

    // scheduler state, with the limits kept as registered flags
    reg          mode_wr;
    reg  [4:0]   burst;
    reg  [2:0]   since_rd;
    reg          burst_left;
    reg          burst_xor;
    reg          turned;
    // a device read or queued bypass would still reach the return fifo after this cycle
    reg          pipe_busy;

    wire want_read = b_device;

    // A bypass with data waits until no device read is in flight, which keeps
    // the returns in order. Its read pins the write queue meanwhile.
    wire bypass_wait = b_queued && pipe_busy;

    wire write_wanted = wq_ready && !pinned && !pin_new;

    // Scheduler. In write mode a write goes while the burst lasts or no read
    // waits, and a waiting read then switches the mode; in read mode the same
    // with the kinds swapped. Both turns depend on the mode and the burst
    // only through their exclusive or, which is kept as its own register.
    wire read_turn  = burst_xor || !write_wanted;
    wire write_turn = !burst_xor || !want_read;
    wire do_read    = want_read && read_turn;
    wire do_write   = turned && write_wanted && write_turn;
    wire switch_rd  = mode_wr && do_read;
    wire switch_wr  = !mode_wr && write_wanted && write_turn;

    // the head leaves by a read or a bypass; markers always bypass
    wire b_free      = (!b_device || read_turn) && !bypass_wait;
    wire do_bypass   = b_marker || (b_queued && !pipe_busy);
    wire fast_bypass = do_bypass && !pipe_busy;
    wire b_pop       = b_valid && b_free;
    wire unpin       = b_pin && b_free;

    // Head of the read queue, read straight from its ram, or from the entry
    // whose delayed ram write is still pending.
    reg          rq_push_q;
    reg  [4:0]   rq_push_slot;
    reg  [25:0]  rq_push_data;
    wire [25:0]  rq_head = rq_push_q && rq_push_slot == rq_rd ? rq_push_data : rq_mem[rq_rd];
    // the queue flags are cleared while reads cannot run, so they gate alone
    wire         b_load = rq_any && b_free;

    // The stage moves in the cycle after it loads, except that a write which
    // does not follow the queued ones waits there for an empty queue. An
    // entry leaves the fifo only while each queue has two free slots, one
    // for the stage's entry and one for its own.
    wire stage_blocked = stage_valid && stage_write && stage_break && wq_any;
    wire stage_moves = stage_valid && !stage_blocked;
    wire take_write = stage_moves && stage_write;
    wire take_read = stage_moves && stage_read;

    assign cmd_rd_en = run_w && !cmd_rd_empty && wq_space && rq_space && !stage_blocked;

    // Sort of the stage's read. Its word is queued if it lies fewer words
    // back than the queue holds with the entry's own write. A queued read pins
    // the queue until it is served, and no write leaves while a read is
    // pinned. The write that leaves in this cycle is the oldest, and a read of
    // its word becomes a device read, decided later and so behind that write
    // on the bus; it still pins.
    wire [4:0] back = {1'b0, stage_back};
    wire       stage_near = !stage_marker && !stage_far;
    wire       stage_pin = stage_near && (stage_write ? back <= wq_count : back < wq_count);
    wire       stage_oldest = stage_write ? back == wq_count : back + 5'd1 == wq_count;
    wire       stage_queued = stage_pin && !(do_write && stage_oldest);
    wire [3:0] stage_slot = wq_wr + {3'd0, stage_write} + ~stage_back;

    // The queue rams are written a cycle after the push, which takes the far
    // write enable out of the push decision. A write is sent no earlier than
    // the cycle after its ram write, so the head read needs no forwarding.
    reg          push_q;
    reg  [3:0]   push_slot;
    reg  [71:0]  push_data;
    reg  [18:0]  push_tag;

    always @(posedge clk) begin
        push_q <= take_write;
        push_slot <= wq_wr;
        push_data <= stage_wdata;
        push_tag <= stage_wtag;
        if (push_q) begin
            wq_data[push_slot] <= push_data;
            wq_tag[push_slot] <= push_tag;
        end
        rq_push_q <= take_read;
        rq_push_slot <= rq_wr;
        rq_push_data <= {stage_marker, stage_rtag, stage_pin, stage_queued, stage_slot};
        if (rq_push_q)
            rq_mem[rq_push_slot] <= rq_push_data;
        // The stage loads whenever it is not held, so its enable does not wait
        // for the fifo's empty flag; stage_valid says whether the entry is real.
        if (!stage_blocked)
            stage <= cmd_rd_data;
    end

    reg seq_valid;

    always @(posedge clk) begin
        if (rst || !run_w) begin
            stage_valid <= 1'b0;
            wq_rd <= 4'd0;
            wq_wr <= 4'd0;
            wq_count <= 5'd0;
            wq_any <= 1'b0;
            wq_space <= 1'b1;
            wq_ready <= 1'b0;
            seq_valid <= 1'b0;
        end else begin
            if (!stage_blocked)
                stage_valid <= cmd_rd_en;
            if (do_write)
                wq_rd <= wq_rd + 4'd1;
            if (take_write) begin
                wq_wr <= wq_wr + 4'd1;
                seq_valid <= 1'b1;
            end
            wq_ready <= do_write ? wq_count > 5'd1 : wq_any;
            if (take_write && !do_write) begin
                wq_count <= wq_count + 5'd1;
                wq_any <= 1'b1;
                wq_space <= wq_count < 5'd14;
            end else if (!take_write && do_write) begin
                wq_count <= wq_count - 5'd1;
                wq_any <= wq_count != 5'd1;
                wq_space <= wq_count < 5'd16;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || !run_r) begin
            rq_rd <= 5'd0;
            rq_wr <= 5'd0;
            rq_count <= 6'd0;
            rq_any <= 1'b0;
            rq_space <= 1'b1;
            pin_count <= 6'd0;
            pinned <= 1'b0;
            pin_new <= 1'b0;
            b_valid <= 1'b0;
            b_marker <= 1'b0;
            b_device <= 1'b0;
            b_queued <= 1'b0;
            b_pin <= 1'b0;
        end else begin
            if (b_load)
                rq_rd <= rq_rd + 5'd1;
            if (take_read)
                rq_wr <= rq_wr + 5'd1;
            if (take_read && !b_load) begin
                rq_count <= rq_count + 6'd1;
                rq_any <= 1'b1;
                rq_space <= rq_count < 6'd30;
            end else if (!take_read && b_load) begin
                rq_count <= rq_count - 6'd1;
                rq_any <= rq_count != 6'd1;
                rq_space <= rq_count < 6'd32;
            end
            pin_new <= take_read && stage_pin;
            if (pin_new && !unpin) begin
                pin_count <= pin_count + 6'd1;
                pinned <= 1'b1;
            end else if (!pin_new && unpin) begin
                pin_count <= pin_count - 6'd1;
                pinned <= pin_count != 6'd1;
            end
            if (b_load) begin
                b_valid <= 1'b1;
                b_marker <= rq_head[25];
                b_device <= !rq_head[25] && !rq_head[4];
                b_queued <= rq_head[4];
                b_pin <= rq_head[5];
            end else if (b_pop) begin
                b_valid <= 1'b0;
                b_marker <= 1'b0;
                b_device <= 1'b0;
                b_queued <= 1'b0;
                b_pin <= 1'b0;
            end
        end

        if (b_load) begin
            b_tag <= rq_head[24:6];
            b_slot <= rq_head[3:0];
        end
    end

    // scheduler
    wire op = do_write || do_read;
    wire burst_last = burst == BURST_LIMIT - 5'd1;
    wire since_last = since_rd == TURN_LIMIT - 3'd1;
    wire switching = switch_wr || switch_rd;
    wire mode_next = switching ? switch_wr : mode_wr;
    wire left_next = switching || (op && burst_left ? !burst_last : burst_left);

    always @(posedge clk) begin
        if (rst) begin
            mode_wr <= 1'b1;
            burst <= 5'd0;
            burst_left <= 1'b1;
            burst_xor <= 1'b0;
            // a read may still be in flight when the reset came
            since_rd <= 3'd1;
            turned <= 1'b0;
        end else begin
            mode_wr <= mode_next;
            burst_left <= left_next;
            burst_xor <= mode_next ^ left_next;
            if (switching)
                burst <= {4'd0, op};
            else if (op && burst_left)
                burst <= burst + 5'd1;
            if (do_read) begin
                since_rd <= 3'd1;
                turned <= 1'b0;
            end else if (!turned) begin
                since_rd <= since_rd + 3'd1;
                turned <= since_last;
            end
        end
    end

    // Bus command, two register stages: the command register next to the
    // scheduler, then the registers that feed the i/o cells across the edge.
    // The write data and address are read from the queue in the second stage;
    // their slot cannot be written again before then.
    reg         cmd_write, cmd_op;
    reg  [3:0]  cmd_slot;
    reg  [18:0] cmd_rtag;

    always @(posedge clk) begin
        if (rst) begin
            cmd_write <= 1'b0;
            cmd_op <= 1'b0;
        end else begin
            cmd_write <= do_write;
            cmd_op <= do_write || do_read;
        end
        cmd_slot <= wq_rd;
        cmd_rtag <= b_tag;
    end

    // The address is chosen after the registers, so that each queue ram
    // keeps a plain read into a register.
    reg  [18:0] bus_wtag, bus_rtag;
    reg         bus_sel_write;

    always @(posedge clk) begin
        bus_wtag <= wq_tag[cmd_slot];
        bus_rtag <= cmd_rtag;
        bus_sel_write <= cmd_write;
        bus_wdata <= wq_data[cmd_slot];
    end

    assign bus_addr = bus_sel_write ? bus_wtag : bus_rtag;

    // The command bits are set asynchronously because the i/o registers load
    // them at the first edge of a clock that may start inside the reset.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_ce_n <= 1'b1;
            bus_we_n <= 1'b1;
            bus_oe_n <= 1'b1;
        end else begin
            bus_ce_n <= !cmd_op;
            bus_we_n <= !cmd_write;
            bus_oe_n <= 1'b0;
        end
    end

    // Copy of bus_we_n for the tristate registers of the other half of the
    // data pins. Its reset is synchronous only so that synthesis keeps it
    // apart; it powers up at 1 like the first copy.
    initial bus_we_n_copy = 1'b1;

    always @(posedge clk) begin
        if (rst)
            bus_we_n_copy <= 1'b1;
        else
            bus_we_n_copy <= !cmd_write;
    end

    // return pipe
    integer s;

    always @(posedge clk) begin
        if (rst || !run_r) begin
            pipe_valid <= {PIPE{1'b0}};
            pipe_busy <= 1'b0;
            byp_valid <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[PIPE-2:0], do_read || (do_bypass && !fast_bypass)};
            pipe_busy <= |pipe_valid[PIPE-3:0] || do_read || (do_bypass && !fast_bypass);
            byp_valid <= fast_bypass;
        end
        pipe_marker <= {pipe_marker[PIPE-2:0], !do_read && b_marker};
        for (s = PIPE - 1; s > 0; s = s - 1)
            pipe_tag[s] <= pipe_tag[s - 1];
        pipe_tag[0] <= b_tag[7:0];
        capture_data <= bus_rdata;
        byp_marker <= b_marker;
        byp_tag <= b_tag[7:0];
        byp_data <= wq_data[b_slot];
    end

    // A reset or a close clears the pipe, so an announced word can fail to
    // come; the fifo then drops it.
    assign ret_wr_next = pipe_valid[PIPE-2] || fast_bypass;
    assign ret_wr_valid = pipe_valid[PIPE-1] || byp_valid;
    assign ret_wr_data = byp_valid ? {byp_marker, byp_tag, byp_data}
                                   : {pipe_marker[PIPE-1], pipe_tag[PIPE-1], capture_data};

    // counters, a cycle behind their events; efficiency is
    // (writes + reads) / (writes + reads + turns)
    reg count_write, count_read, count_bypass, count_turn, count_break;

    always @(posedge clk) begin
        count_write <= do_write;
        count_read <= do_read;
        count_bypass <= do_bypass && !b_marker;
        count_turn <= write_wanted && write_turn && !turned;
        count_break <= take_write && seq_valid && stage_break;
        if (rst) begin
            sts_sram_writes <= 32'd0;
            sts_sram_reads <= 32'd0;
            sts_sram_bypass <= 32'd0;
            sts_sram_turns <= 32'd0;
            sts_sram_seq_breaks <= 16'd0;
            sts_sram_overflows <= 16'd0;
        end else begin
            if (count_write)
                sts_sram_writes <= sts_sram_writes + 32'd1;
            if (count_read)
                sts_sram_reads <= sts_sram_reads + 32'd1;
            if (count_bypass)
                sts_sram_bypass <= sts_sram_bypass + 32'd1;
            if (count_turn)
                sts_sram_turns <= sts_sram_turns + 32'd1;
            if (count_break)
                sts_sram_seq_breaks <= sts_sram_seq_breaks + 16'd1;
            if (ret_wr_refused)
                sts_sram_overflows <= sts_sram_overflows + 16'd1;
        end
    end

endmodule

`default_nettype wire
