`timescale 1ns / 1ps
`default_nettype none

module tb_target;

/* verilator lint_off UNUSEDPARAM */
`include "drfm_params.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam integer PIPE    = 6;
    localparam integer L       = LAT_IN + PIPE + 3 + LAT_OUT;
    localparam integer SAMPLES = 1 << 19;

    reg sys_clk = 1'b0;
    reg sys_rst = 1'b1;
    always #5 sys_clk = !sys_clk;

    // configuration
    reg [8*256-1:0] dir_name;
    reg [47:0]      ts_base;
    reg [47:0]      first;
    integer         cycles, n_pulses, n_sets, n_events, history_delay, stream_lag;
    integer         history_low, history_high, row_low, row_high;
    integer         seed;
    integer         log_file;

    reg [23:0]  sample_mem [0:SAMPLES-1];
    reg [103:0] row_mem    [0:511];
    reg [115:0] pulse_mem  [0:1023];
    reg [231:0] set_mem    [0:63];
    reg [99:0]  event_mem  [0:63];

    // timestamp: frozen until the restore, then one per cycle
    reg        ts_running = 1'b0;
    reg [47:0] ts_now = 48'd0;
    integer    cycle = 0;

    // DUT
    reg          tp_valid = 1'b0;
    reg  [1:0]   tp_mode = 2'd0;
    reg  [59:0]  tp_tau0 = 60'd0;
    reg  [47:0]  tp_ts0 = 48'd0;
    reg  [31:0]  tp_rate = 32'd0;
    reg  [17:0]  tp_gain = 18'd0;
    reg  [15:0]  tp_phase = 16'd0;
    reg          tp_enable = 1'b0;
    reg          tp_loaded = 1'b0;
    wire         tp_take;
    wire [59:0]  tp_run_tau0;
    wire [47:0]  tp_run_ts0;

    reg          fb_valid = 1'b0;
    reg  [45:0]  fb_word_index = 46'd0;
    reg  [71:0]  fb_data = 72'd0;
    reg          fb_check_ok = 1'b0;
    wire [45:0]  tgt_check_word;
    wire         tgt_active;
    wire [45:0]  tgt_read_word;

    wire         ph_rd_req;
    wire [11:0]  ph_rd_addr;
    reg          ph_rd_ack = 1'b0;
    reg  [71:0]  ph_rd_data = 72'd0;
    reg  [11:0]  ph_head = 12'd0;
    reg          ph_open = 1'b0;

    wire         ht_rd_req;
    wire [8:0]   ht_rd_addr;
    reg          ht_rd_ack = 1'b0;
    reg  [511:0] ht_rd_data = 512'd0;

    wire [17:0]  tgt_out_i, tgt_out_q;
    wire         echo_leaving;
    wire [31:0]  cnt_echoes, cnt_late, cnt_dropped, cnt_jump, cnt_omitted;

    // pulse events on the crossing word, in the cycle of the sample le + 33
    integer     evented = 0;
    reg  [47:0] x_le, x_te;
    reg  [7:0]  x_hop;
    reg  [3:0]  x_bank, x_exp, x_flags;
    reg         xs_valid;
    reg  [77:0] xs_word;
    reg         ht_live_bank;

    always @(*) begin
        xs_valid     = ts_running;
        xs_word      = 78'd0;
        ht_live_bank = 1'b0;
        if (evented < n_pulses) begin
            {x_le, x_te, x_hop, x_bank, x_exp, x_flags} = pulse_mem[evented];
            ht_live_bank = x_bank[0];
            if (ts_running && ts_now == x_le + 48'd33) begin
                xs_word[37:36] = 2'd1;
                xs_word[45:38] = x_hop;
                xs_word[48:46] = x_exp[2:0];
            end
        end
    end

    always @(posedge sys_clk)
        if (xs_word[37:36] == 2'd1)
            evented <= evented + 1;

    function integer skip_events;
        input [47:0] stamp;
        integer k3;
        begin
            skip_events = n_pulses;
            for (k3 = n_pulses - 1; k3 >= 0; k3 = k3 - 1) begin
                {x_le, x_te, x_hop, x_bank, x_exp, x_flags} = pulse_mem[k3];
                if (x_le + 48'd33 >= stamp)
                    skip_events = k3;
            end
        end
    endfunction

    target_channel dut (
        .sys_clk (sys_clk), .sys_rst (sys_rst), .ts_now (ts_now),
        .xs_valid (xs_valid), .xs_word (xs_word), .ht_live_bank (ht_live_bank),
        .tp_valid (tp_valid), .tp_mode (tp_mode), .tp_tau0 (tp_tau0), .tp_ts0 (tp_ts0),
        .tp_rate (tp_rate), .tp_gain (tp_gain), .tp_phase (tp_phase), .tp_enable (tp_enable),
        .tp_loaded (tp_loaded), .tp_take (tp_take), .tp_run_tau0 (tp_run_tau0), .tp_run_ts0 (tp_run_ts0),
        .fb_valid (fb_valid), .fb_word_index (fb_word_index), .fb_data (fb_data),
        .fb_check_ok (fb_check_ok), .tgt_check_word (tgt_check_word), .tgt_active (tgt_active),
        .tgt_read_word (tgt_read_word),
        .ph_rd_req (ph_rd_req), .ph_rd_addr (ph_rd_addr), .ph_rd_ack (ph_rd_ack), .ph_rd_data (ph_rd_data),
        .ph_head (ph_head), .ph_open (ph_open),
        .ht_rd_req (ht_rd_req), .ht_rd_addr (ht_rd_addr), .ht_rd_ack (ht_rd_ack), .ht_rd_data (ht_rd_data),
        .tgt_out_i (tgt_out_i), .tgt_out_q (tgt_out_q), .echo_leaving (echo_leaving),
        .cnt_echoes (cnt_echoes), .cnt_late (cnt_late), .cnt_dropped (cnt_dropped),
        .cnt_jump (cnt_jump), .cnt_omitted (cnt_omitted)
    );

    // stored samples by timestamp
    function [23:0] stored;
        input [47:0] stamp;
        reg [47:0] offset;
        begin
            offset = stamp - first;
            stored = offset < SAMPLES ? sample_mem[offset[18:0]] : 24'd0;
        end
    endfunction

    // delay stream: words in order, at most one a cycle, never before all
    // three samples are STREAM_LAG old, and at most 512 words ahead of the
    // target; it restarts 511 words below a target that has left the buffer
    reg  [45:0] head = 46'd0;
    reg  [10:0] fill = 11'd0;
    integer     stall = 0;
    reg  [45:0] shadow [0:1023];
    reg  [45:0] avail;
    reg  [45:0] limit;
    reg  [45:0] next_word;
    integer     restarts = 0;
    integer     n;

    initial begin
        for (n = 0; n < 1024; n = n + 1)
            shadow[n] = 46'h3fffffffffff;
    end

    reg        fb_write_pending = 1'b0;
    reg [45:0] fb_write_word;

    always @(posedge sys_clk) begin
        // the buffer takes a word one cycle after it is presented
        if (fb_write_pending)
            shadow[fb_write_word[9:0]] <= fb_write_word;
        fb_write_pending <= fb_valid;
        fb_write_word    <= fb_word_index;

        fb_valid <= 1'b0;
        if (ts_running) begin
            avail = (ts_now - stream_lag - 2) / 3;
            limit = avail;
            if (tgt_active && tgt_read_word + 46'd512 < limit)
                limit = tgt_read_word + 46'd512;
            if (stall > 0) begin
                stall = stall - 1;
            end else if (tgt_active && (tgt_read_word + 46'd16 < head - {35'd0, fill} + 46'd1 || tgt_read_word > avail + 46'd2)) begin
                head <= tgt_read_word - 46'd512;
                fill <= 11'd0;
                restarts = restarts + 1;
            end else if (head < limit) begin
                next_word = head + 46'd1;
                head          <= next_word;
                fill          <= fill == 11'd1024 ? fill : fill + 11'd1;
                fb_valid      <= 1'b1;
                fb_word_index <= next_word;
                fb_data       <= {stored(next_word * 3 + 2), stored(next_word * 3 + 1), stored(next_word * 3)};
            end
        end
        fb_check_ok <= ts_running && tgt_check_word >= head - {35'd0, fill} + 46'd65 &&
                       tgt_check_word <= head;
    end

    // pulse history
    reg  [71:0] history [0:4095];
    integer     pulse_of [0:4095];
    integer     address_of [0:1023];
    integer     created = 0;
    integer     closed = 0;
    integer     history_count = 0;
    reg  [47:0] p_le, p_te;
    reg  [7:0]  p_hop;
    reg  [3:0]  p_bank, p_exp, p_flags;
    reg  [47:0] c_le, c_te;
    reg  [3:0]  c_flags;
    reg  [71:0] entry;

    always @(posedge sys_clk) begin
        if (ts_running && created < n_pulses) begin
            {p_le, p_te, p_hop, p_bank, p_exp, p_flags} = pulse_mem[created];
            if (ts_now == p_le + 48'd33 + history_delay && p_flags[3]) begin
                created = created + 1;
                closed  = closed + 1;
            end else if (ts_now == p_le + 48'd33 + history_delay) begin
                entry = 72'd0;
                entry[23:0]  = p_le[23:0];
                entry[48:41] = p_hop;
                entry[49]    = p_bank[0];
                entry[52:50] = p_exp[2:0];
                entry[65]    = 1'b1;
                entry[68]    = p_flags[1];
                history[ph_head] <= entry;
                pulse_of[ph_head] = created;
                address_of[created] = ph_head;
                ph_head <= ph_head + 12'd1;
                ph_open <= 1'b1;
                created = created + 1;
            end
        end
        if (ts_running && closed < created) begin
            {c_le, c_te, p_hop, p_bank, p_exp, c_flags} = pulse_mem[closed];
            if (ts_now == c_te + 48'd7 + history_delay) begin
                entry = history[address_of[closed]];
                entry[40:24] = c_te[16:0] - c_le[16:0];
                entry[65]    = 1'b0;
                entry[66]    = c_flags[2];
                entry[67]    = c_flags[0];
                history[address_of[closed]] <= entry;
                if (closed == created - 1)
                    ph_open <= 1'b0;
                closed = closed + 1;
            end
        end
    end

    function integer skip_to;
        input [47:0] stamp;
        integer k2;
        begin
            skip_to = created;
            for (k2 = created; k2 < n_pulses; k2 = k2 + 1) begin
                {p_le, p_te, p_hop, p_bank, p_exp, p_flags} = pulse_mem[k2];
                if (p_le + 48'd33 + history_delay < stamp)
                    skip_to = k2 + 1;
            end
        end
    endfunction

    // read ports: the acknowledge comes a random number of cycles from
    // WAIT_LO to WAIT_HI after the request is raised, with the data
    integer history_left = -1;
    integer row_left = -1;
    reg [103:0] row;

    function integer wait_cycles;
        input integer low;
        input integer high;
        begin
            wait_cycles = low + ({$random(seed)} % (high - low + 1));
        end
    endfunction

    always @(posedge sys_clk) begin
        ph_rd_ack <= 1'b0;
        if (ph_rd_req && !ph_rd_ack) begin
            if (history_left < 0)
                history_left = wait_cycles(history_low, history_high) - 1;
            if (history_left == 0) begin
                ph_rd_ack  <= 1'b1;
                ph_rd_data <= history[ph_rd_addr];
            end
            history_left = history_left - 1;
        end

        ht_rd_ack <= 1'b0;
        if (ht_rd_req && !ht_rd_ack) begin
            if (row_left < 0)
                row_left = wait_cycles(row_low, row_high) - 1;
            if (row_left == 0) begin
                row = row_mem[ht_rd_addr];
                ht_rd_ack  <= 1'b1;
                ht_rd_data <= 512'd0;
                ht_rd_data[415:384] <= row[95:64];
                ht_rd_data[423:416] <= row[103:96];
                ht_rd_data[447:432] <= row[31:16];
                ht_rd_data[479:448] <= row[63:32];
                ht_rd_data[495:480] <= row[15:0];
            end
            row_left = row_left - 1;
        end
    end

    // parameter sets and stream events
    integer     set_index = 0;
    integer     event_index = 0;
    reg  [47:0] s_at;
    reg  [3:0]  s_mode;
    reg  [59:0] s_tau0;
    reg  [47:0] s_ts0;
    reg  [31:0] s_rate;
    reg  [19:0] s_gain;
    reg  [15:0] s_phase;
    reg  [3:0]  s_enable;
    reg  [47:0] e_at, e_value;
    integer     outage = 0;
    reg         restoring = 1'b0;
    reg  [59:0] run_tau0;
    reg  [47:0] run_ts0;
    reg  [3:0]  e_kind;

    always @(posedge sys_clk) begin
        if (tp_take) begin
            tp_valid  <= 1'b0;
            tp_loaded <= 1'b1;
            run_tau0  <= tp_run_tau0;
            run_ts0   <= tp_run_ts0;
            $fwrite(log_file, "%s %h %h %h %h\n", restoring ? "U" : "T", ts_now, tp_mode, tp_run_tau0, tp_run_ts0);
            restoring <= 1'b0;
        end else if (!tp_valid && ts_running && set_index < n_sets) begin
            {s_at, s_mode, s_tau0, s_ts0, s_rate, s_gain, s_phase, s_enable} = set_mem[set_index];
            if (ts_now >= s_at) begin
                tp_valid  <= 1'b1;
                tp_mode   <= s_mode[1:0];
                tp_tau0   <= s_tau0;
                tp_ts0    <= s_ts0;
                tp_rate   <= s_rate;
                tp_gain   <= s_gain[17:0];
                tp_phase  <= s_phase;
                tp_enable <= s_enable[0];
                set_index = set_index + 1;
            end
        end
        if (ts_running && event_index < n_events) begin
            {e_at, e_kind, e_value} = event_mem[event_index];
            if (ts_now == e_at) begin
                if (e_kind == 4'd1)
                    stall = e_value;
                if (e_kind == 4'd2)
                    outage = e_value;
                event_index = event_index + 1;
            end
        end
    end

    // output, echo starts, late reads and the age check seen from outside
    reg  [47:0] ts_line [0:PIPE];
    reg  [1:0]  expect_present = 2'b00;
    reg  [1:0]  expect_valid = 2'b00;
    reg  [47:0] read_dac [0:1];
    integer     age_errors = 0;
    integer     k;

    always @(posedge sys_clk) begin
        ts_line[0] <= ts_now;
        for (k = 1; k <= PIPE; k = k + 1)
            ts_line[k] <= ts_line[k - 1];
        if (tgt_out_i != 18'd0 || tgt_out_q != 18'd0)
            $fwrite(log_file, "O %h %h %h\n", ts_line[PIPE - 1] + L, tgt_out_i, tgt_out_q);
        if (dut.dsw)
            $fwrite(log_file, "S %h %h\n", ts_now + L, pulse_of[dut.nx_entry]);

        // the word latched at an edge is present unless it is still on its
        // way; the DUT compares its tag one cycle later and acts on it in the next
        if (expect_valid[1] && dut.valid_c && dut.tag_ok != expect_present[1]) begin
            age_errors = age_errors + 1;
            $fwrite(log_file, "X age %h %0d\n", read_dac[1], expect_present[1]);
        end
        if (dut.late_hit)
            $fwrite(log_file, "L %h\n", read_dac[1]);
        expect_present <= {expect_present[0], shadow[dut.read_word[9:0]] == dut.read_word};
        expect_valid   <= {expect_valid[0], 1'b1};
        read_dac[1]    <= read_dac[0];
        read_dac[0]    <= ts_now + L;
    end

    initial begin
        if (!$value$plusargs("dir=%s", dir_name)) dir_name = "build/target/cases/short";
        if (!$value$plusargs("ts_base=%h", ts_base)) ts_base = 48'd0;
        if (!$value$plusargs("first=%h", first)) first = 48'd0;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
        if (!$value$plusargs("pulses=%d", n_pulses)) n_pulses = 0;
        if (!$value$plusargs("sets=%d", n_sets)) n_sets = 0;
        if (!$value$plusargs("events=%d", n_events)) n_events = 0;
        if (!$value$plusargs("history_delay=%d", history_delay)) history_delay = 2;
        if (!$value$plusargs("stream_lag=%d", stream_lag)) stream_lag = 60;
        if (!$value$plusargs("history_low=%d", history_low)) history_low = 1;
        if (!$value$plusargs("history_high=%d", history_high)) history_high = 8;
        if (!$value$plusargs("row_low=%d", row_low)) row_low = 2;
        if (!$value$plusargs("row_high=%d", row_high)) row_high = 4;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        $readmemh({dir_name, "/samples.hex"}, sample_mem);
        $readmemh({dir_name, "/rows.hex"}, row_mem);
        if (n_pulses > 0) $readmemh({dir_name, "/pulses.hex"}, pulse_mem);
        if (n_sets > 0) $readmemh({dir_name, "/sets.hex"}, set_mem);
        if (n_events > 0) $readmemh({dir_name, "/events.hex"}, event_mem);
        log_file = $fopen({dir_name, "/log.txt"}, "w");

        repeat (5) @(posedge sys_clk);
        sys_rst <= 1'b0;
        repeat (20) @(posedge sys_clk);

        // the timestamp starts from its restored value, and the stream 100
        // words behind the newest word
        ts_now     <= ts_base;
        ts_running <= 1'b1;
        head       <= (ts_base - stream_lag - 2) / 3 - 46'd100;
        repeat (cycles) begin
            @(posedge sys_clk);
            ts_now <= ts_now + 48'd1;
            cycle = cycle + 1;
            if (outage > 0) begin
                // a sys_clk reset in mid-traffic: the history and the stream
                // start again, the timestamp continues from its extrapolated
                // value, and the active copy is offered back in mode 2
                $fwrite(log_file, "R %h %h\n", ts_line[PIPE - 1] + L + 1, ts_now + outage);
                sys_rst    <= 1'b1;
                ts_running <= 1'b0;
                tp_valid   <= 1'b0;
                tp_loaded  <= 1'b0;
                repeat (4) @(posedge sys_clk);
                sys_rst <= 1'b0;
                repeat (outage - 4) @(posedge sys_clk);
                ts_now     <= ts_now + outage;
                ts_running <= 1'b1;
                head       <= (ts_now + outage - stream_lag - 2) / 3 - 46'd100;
                fill       <= 11'd0;
                ph_head    <= 12'd0;
                ph_open    <= 1'b0;
                created    = skip_to(ts_now + outage);
                closed     = created;
                evented    <= skip_events(ts_now + outage);
                @(posedge sys_clk);
                tp_mode   <= 2'd2;
                tp_tau0   <= run_tau0;
                tp_ts0    <= run_ts0;
                tp_valid  <= 1'b1;
                restoring <= 1'b1;
                cycle  = cycle + outage;
                outage = 0;
            end
        end

        $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d %0d\n", cnt_echoes, cnt_late, cnt_dropped, cnt_jump,
                cnt_omitted, age_errors, restarts);
        $fclose(log_file);
        $finish;
    end

endmodule

`default_nettype wire
