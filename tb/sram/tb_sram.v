`timescale 1ns / 1ps
`default_nettype none

module tb_sram;

    parameter integer RD_DELAY = 15;
    parameter real    D_CLK    = 3.0;

    // clocks from one pll: three sys_clk periods are four sram_clk periods;
    // sram_clk starts only after the resets were released
    reg sys_clk = 1'b0;
    reg sram_clk = 1'b0;
    always #5.0 sys_clk = !sys_clk;
    initial begin
        #301.3;
        forever #3.75 sram_clk = !sram_clk;
    end

    reg  sys_arst = 1'b1;
    reg  sram_arst = 1'b1;
    wire sys_rst, sram_rst;
    reset_bridge sys_bridge (.clk(sys_clk), .arst(sys_arst), .rst(sys_rst));
    reset_bridge sram_bridge (.clk(sram_clk), .arst(sram_arst), .rst(sram_rst));

    // register mirror: loaded a while after each sram_clk reset
    reg [4:0] load_count = 5'd0;
    reg       cfg_loaded = 1'b0;
    always @(posedge sram_clk) begin
        if (sram_rst) begin
            load_count <= 5'd0;
            cfg_loaded <= 1'b0;
        end else if (load_count != 5'd20)
            load_count <= load_count + 5'd1;
        else
            cfg_loaded <= 1'b1;
    end

    // stored stream: a timestamp per cycle, restarting on a multiple of 3 after a reset
    reg  [47:0] clock_ts = 48'd0;
    reg  [47:0] st_ts = 48'd0;
    reg         st_valid = 1'b0;
    wire [23:0] st_sample = sample_of(st_ts);
    integer     cycle = 0;

    function [23:0] sample_of;
        input [47:0] t;
        reg [63:0] m;
        begin
            m = {16'd0, t} * 64'h9E3779B97F4A7C15;
            sample_of = m[55:32];
        end
    endfunction

    function [71:0] word_of;
        input [45:0] w;
        reg [47:0] t;
        begin
            t = {w, 1'b0} + {2'b0, w};
            word_of = {sample_of(t + 48'd2), sample_of(t + 48'd1), sample_of(t)};
        end
    endfunction

    always @(posedge sys_clk) begin
        cycle <= cycle + 1;
        clock_ts <= clock_ts + 48'd1;
        if (sys_rst) begin
            st_valid <= 1'b0;
            st_ts <= (clock_ts / 3 + 1) * 3;
        end else begin
            st_valid <= 1'b1;
            st_ts <= st_valid ? st_ts + 48'd1 : st_ts;
        end
    end

    // one target at a chosen lag behind the newest sample
    reg         target_on = 1'b0;
    reg  [45:0] target_lag = 46'd0;
    wire [45:0] now_word = st_ts / 3;
    wire [45:0] target_word = now_word - target_lag;
    wire [7:0]  tgt_active = {7'd0, target_on};
    wire [367:0] tgt_read_word = {322'd0, target_word};
    wire [367:0] tgt_check_word = {322'd0, target_word};

    wire        fb_valid, fb_refill;
    wire [45:0] fb_word_index, fb_head;
    wire [71:0] fb_data;
    wire [10:0] fb_fill;
    wire [7:0]  fb_check_ok;
    wire        gap_active;
    wire [45:0] gap_first, gap_last;
    wire [31:0] words_read, gap_words;
    wire [15:0] tag_errors, jumps;
    wire [19:0] lag;
    wire [31:0] dev_writes, dev_reads, bypasses, turns;
    wire [15:0] seq_breaks, overflows;

    wire        sram_clk_top, sram_clk_bot, sram_ce_n, sram_we_n, sram_oe_n;
    wire [18:0] sram_a;
    wire [71:0] sram_dq;

    sram_delay #(.GAP_SPAN(8192)) dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sram_clk(sram_clk), .sram_rst(sram_rst),
        .st_valid(st_valid), .st_ts(st_ts), .st_sample(st_sample),
        .fb_valid(fb_valid), .fb_word_index(fb_word_index), .fb_data(fb_data),
        .fb_head(fb_head), .fb_fill(fb_fill), .fb_refill(fb_refill),
        .tgt_active(tgt_active), .tgt_read_word(tgt_read_word),
        .tgt_check_word(tgt_check_word), .fb_check_ok(fb_check_ok),
        .sram_gap_active(gap_active), .sram_gap_first_w(gap_first), .sram_gap_last_w(gap_last),
        .sts_words_read(words_read),
        .sts_tag_errors(tag_errors), .sts_gap_words(gap_words), .sts_jumps(jumps), .sts_lag(lag),
        .cfg_loaded(cfg_loaded), .cfg_sram_rd_delay(RD_DELAY[6:0]),
        .sts_sram_writes(dev_writes), .sts_sram_reads(dev_reads), .sts_sram_bypass(bypasses),
        .sts_sram_turns(turns), .sts_sram_seq_breaks(seq_breaks),
        .sts_sram_overflows(overflows),
        .sram_clk_top(sram_clk_top), .sram_clk_bot(sram_clk_bot), .sram_a(sram_a),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_dq(sram_dq));

    wire fpga_drive = !dut.io.data[0].drive_n;

    sram_model #(.D_CLK(D_CLK)) top (
        .clk_pin(sram_clk_top), .a_pin(sram_a), .ce_n_pin(sram_ce_n), .we_n_pin(sram_we_n),
        .oe_n_pin(sram_oe_n), .dq_pin(sram_dq[35:0]), .fpga_drive(fpga_drive));
    sram_model #(.D_CLK(D_CLK)) bottom (
        .clk_pin(sram_clk_bot), .a_pin(sram_a), .ce_n_pin(sram_ce_n), .we_n_pin(sram_we_n),
        .oe_n_pin(sram_oe_n), .dq_pin(sram_dq[71:36]), .fpga_drive(fpga_drive));

    // fine-buffer stream monitor
    integer    stale = 0;
    integer    flagged = 0;
    integer    order_errors = 0;
    integer    delivered = 0;
    integer    max_latency = 0;
    integer    device_words = 0;
    reg        have_prev = 1'b0;
    reg [45:0] prev_index;
    reg        latency_on = 1'b0;

    // cycle of each lane-0 sample, by word
    integer lane0_cycle [0:4095];
    always @(posedge sys_clk)
        if (st_valid && st_ts % 3 == 0)
            lane0_cycle[(st_ts / 3) % 4096] <= cycle;

    always @(posedge sys_clk) begin
        if (sys_rst)
            have_prev <= 1'b0;
        else if (fb_valid) begin
            delivered = delivered + 1;
            if (have_prev && fb_word_index != prev_index + 46'd1 && fb_fill != 11'd1) begin
                order_errors = order_errors + 1;
                $display("%0d: order %0d after %0d", cycle, fb_word_index, prev_index);
            end
            if (fb_data !== word_of(fb_word_index)) begin
                if (gap_active && fb_word_index >= gap_first && fb_word_index <= gap_last)
                    flagged = flagged + 1;
                else begin
                    stale = stale + 1;
                    if (stale < 5)
                        $display("%0d: word %0d stale and not flagged", cycle, fb_word_index);
                end
            end
            if (latency_on && now_word - fb_word_index < 46'd100
                && cycle - lane0_cycle[fb_word_index % 4096] > max_latency)
                max_latency = cycle - lane0_cycle[fb_word_index % 4096];
            have_prev <= 1'b1;
            prev_index <= fb_word_index;
        end
    end

    // test bookkeeping
    integer passed = 0;
    integer failed = 0;

    task check;
        input [8*48-1:0] name;
        input            ok;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at cycle %0d", name, cycle);
            end
        end
    endtask

    // waits end 1 ns after an edge, where the registers have settled
    task wait_sys;
        input integer n;
        integer k;
        begin
            for (k = 0; k < n; k = k + 1)
                @(posedge sys_clk);
            #1;
        end
    endtask

    task wait_sram;
        input integer n;
        integer k;
        begin
            for (k = 0; k < n; k = k + 1)
                @(posedge sram_clk);
            #1;
        end
    endtask

    function bus_clean;
        input dummy;
        bus_clean = top.setup_errors == 0 && top.hold_errors == 0 && top.contention_errors == 0
                    && bottom.setup_errors == 0 && bottom.hold_errors == 0
                    && bottom.contention_errors == 0;
    endfunction

    integer    mark_stale, mark_delivered, mark_jumps, mark_reads, mark_errors, mark_flagged;
    integer    mark_writes, mark_turns, mark_cycle;
    reg [45:0] gap_word;
    integer    refill_start, refill_cycles, served_cycles;
    real       efficiency;

    task mark;
        begin
            mark_stale = stale;
            mark_delivered = delivered;
            mark_jumps = jumps;
            mark_reads = dev_reads;
            mark_writes = dev_writes;
            mark_turns = turns;
            mark_errors = tag_errors;
            mark_flagged = flagged;
            mark_cycle = cycle;
        end
    endtask

    task steady;
        input [8*48-1:0] name;
        begin
            check(name, stale == mark_stale && order_errors == 0
                        && delivered - mark_delivered > (cycle - mark_cycle) / 4
                        && tag_errors == mark_errors && bus_clean(0));
        end
    endtask

    // power-up: the device is deselected and the data pins are released from
    // configuration until the sram_clk side leaves its reset
    integer powerup_samples = 0;
    integer powerup_bad = 0;

    initial begin
        #0.5;
        while (dut.sram_hold !== 1'b0) begin
            powerup_samples = powerup_samples + 1;
            if (sram_ce_n !== 1'b1 || sram_we_n !== 1'b1 || sram_oe_n !== 1'b1
                || sram_dq !== {72{1'bz}})
                powerup_bad = powerup_bad + 1;
            #1.0;
        end
    end

    // faults forced on the return fifo write port, one cycle each; a word is
    // written at the end of the cycle in which ret_take_q is high, into the
    // bank whose enable was set with it
    reg [80:0] held;

    task next_return;
        input marker;
        begin
            @(posedge sram_clk);
            #0.5;
            while (!(dut.ret_take_q && dut.ret_wr_data[80] == marker)) begin
                @(posedge sram_clk);
                #0.5;
            end
            held = dut.ret_wr_data;
        end
    endtask

    task corrupt_tag;
        begin
            next_return(1'b0);
            force dut.ret_wr_data = held ^ (81'd1 << 72);
            @(posedge sram_clk);
            #0.5 release dut.ret_wr_data;
        end
    endtask

    task repeat_word;
        begin
            next_return(1'b0);
            @(posedge sram_clk);
            #0.5 force dut.ret_wr_data = held;
            force dut.ret_take_q = 1'b1;
            force dut.ret_wr_valid = 1'b1;
            force dut.ret_we_low = !dut.ret_wr_count[4];
            force dut.ret_we_high = dut.ret_wr_count[4];
            @(posedge sram_clk);
            #0.5 release dut.ret_take_q;
            release dut.ret_wr_valid;
            release dut.ret_we_low;
            release dut.ret_we_high;
            release dut.ret_wr_data;
        end
    endtask

    task drop_word;
        input marker;
        begin
            next_return(marker);
            force dut.ret_take_q = 1'b0;
            @(posedge sram_clk);
            #0.5 release dut.ret_take_q;
        end
    endtask

    integer stop_cycle = 0;
    initial begin
        if ($value$plusargs("stop=%d", stop_cycle)) begin
            wait (cycle == stop_cycle);
            $display("stopped at cycle %0d", cycle);
            $finish;
        end
    end

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_sram.vcd");
            $dumpvars(0, tb_sram);
        end

        // power-up: both domains leave reset, shortest lag, every read from the write queue
        wait_sys(5);
        sys_arst = 1'b0;
        sram_arst = 1'b0;
        wait_sys(3000);
        check("power-up: deselected, data pins released",
              powerup_bad == 0 && powerup_samples > 300);
        $display("power-up: %0d samples, %0d with an active control pin or a driven data pin",
                 powerup_samples, powerup_bad);
        mark;
        latency_on = 1'b1;
        wait_sys(3000);
        latency_on = 1'b0;
        steady("startup at the shortest lag");
        check("bypass latency within 21 cycles", max_latency <= 21 && max_latency > 0);
        check("bypass used", bypasses > 1000 && dev_reads == mark_reads);
        $display("bypass latency %0d sys_clk cycles, bypasses %0d, device reads %0d since mark", max_latency, bypasses, dev_reads - mark_reads);

        // 600 words behind: the stream pauses until the head is 512 above the target
        target_lag = 46'd600;
        target_on = 1'b1;
        wait_sys(12000);
        mark;
        wait_sys(6000);
        steady("device reads at a lag of 600 words");
        check("device reads used", dev_reads - mark_reads > 1000);
        check("target served at 600", fb_check_ok[0] && jumps == 0);
        check("head centred on the target",
              fb_head - target_word >= 46'd500 && fb_head - target_word <= 46'd530);

        // slow drift both ways, as range rate: no jump, target kept inside
        mark;
        repeat (200) begin
            wait_sys(30);
            target_lag = target_lag + 46'd1;
            check("drift out served", fb_check_ok[0]);
        end
        repeat (400) begin
            wait_sys(30);
            target_lag = target_lag - 46'd1;
            check("drift in served", fb_check_ok[0]);
        end
        steady("drift keeps the stream");
        check("drift without a jump", jumps == mark_jumps);

        // scenario jump to 3000 words: the target is served again once its words
        // are back, the buffers fill at the device's spare rate
        mark;
        target_lag = 46'd3000;
        while (fb_fill == 11'd1024 && cycle - mark_cycle < 1000) wait_sys(1);
        refill_start = cycle;
        mark_writes = dev_writes;
        mark_reads = dev_reads;
        mark_turns = turns;
        while (!fb_check_ok[0] && cycle - refill_start < 10000) wait_sys(1);
        served_cycles = cycle - refill_start;
        while (fb_fill != 11'd1024 && cycle - refill_start < 10000) wait_sys(1);
        refill_cycles = cycle - refill_start;
        efficiency = 1.0 * ((dev_writes - mark_writes) + (dev_reads - mark_reads))
                     / ((dev_writes - mark_writes) + (dev_reads - mark_reads) + (turns - mark_turns));
        $display("jump: target served after %0d, 1024 words held after %0d sys_clk cycles, efficiency %0.3f",
                 served_cycles, refill_cycles, efficiency);
        check("jump taken", jumps == mark_jumps + 1);
        check("target served within 10 us of the jump", served_cycles < 1000);
        check("1024 words held within 15 us", refill_cycles < 1500);
        check("efficiency at least 0.70", efficiency >= 0.70);
        wait_sys(3000);
        check("target served after the jump", fb_check_ok[0]);
        steady("stream after the jump");

        // back to the shortest lag
        mark;
        target_lag = 46'd30;
        wait_sys(6000);
        check("served at 30 words", fb_check_ok[0]);
        check("shortest lag reached", lag < 20'd8);
        $display("lag %0d fill %0d jumps %0d", lag, fb_fill, jumps);
        steady("stream at the shortest lag");

        // sram_clk reset alone in mid-traffic with device reads in flight
        target_lag = 46'd600;
        wait_sys(8000);
        mark;
        wait_sram(1);
        sram_arst = 1'b1;
        wait_sram(60);
        gap_word = now_word;
        sram_arst = 1'b0;
        wait_sys(2);
        check("gap range covers the outage", gap_active && gap_first <= gap_word - 46'd40
              && gap_last >= gap_word - 46'd1);
        $display("gap %0d %0d..%0d at word %0d", gap_active, gap_first, gap_last, gap_word);
        wait_sys(9000);
        check("stale words after the sram reset are flagged", stale == mark_stale
              && flagged > mark_flagged);
        check("sram_clk reset with reads in flight: no tag error", tag_errors == mark_errors);
        check("target served after the sram reset", fb_check_ok[0]);
        mark;
        wait_sys(3000);
        steady("stream after the sram reset");

        // sys_clk reset alone in mid-traffic; the first sample after it is stored
        mark;
        wait_sys(1);
        sys_arst = 1'b1;
        wait_sys(30);
        sys_arst = 1'b0;
        while (!st_valid) wait_sys(1);
        gap_word = st_ts / 3;
        mark_cycle = cycle;
        while (dut.stream.growing && cycle - mark_cycle < 200) wait_sys(1);
        $display("first word written %0d cycles after the sys reset, gap %0d..%0d, first word %0d",
                 cycle - mark_cycle, gap_first, gap_last, gap_word);
        wait_sys(1);
        check("sys reset: words written once the fifo opens", cycle - mark_cycle < 40);
        check("sys reset: gap from 0 to below the first word written",
              gap_active && gap_first == 46'd0 && gap_last >= gap_word - 46'd1
              && gap_last < gap_word + 46'd20);
        wait_sys(9000);
        check("target served after the sys reset", fb_check_ok[0]);
        mark;
        wait_sys(3000);
        steady("stream after the sys reset");

        // injected faults on the return path: each is caught and the stream resumes
        mark;
        corrupt_tag;
        wait_sys(2000);
        check("wrong tag caught", tag_errors == mark_errors + 1 && stale == mark_stale);
        mark;
        repeat_word;
        wait_sys(2000);
        check("repeated word caught", tag_errors == mark_errors + 1 && stale == mark_stale
              && order_errors == 0);
        mark;
        drop_word(1'b0);
        wait_sys(2000);
        check("lost word caught", tag_errors == mark_errors + 1 && stale == mark_stale
              && order_errors == 0);
        mark;
        wait_sys(2000);
        steady("stream after the faults");

        // the restart marker after a wrong tag is lost too: the watchdog recovers
        mark;
        corrupt_tag;
        drop_word(1'b1);
        wait_sys(3000);
        check("lost restart marker: watchdog recovers", tag_errors == mark_errors + 2 && stale == mark_stale);
        $display("tag errors %0d -> %0d", mark_errors, tag_errors);
        mark;
        wait_sys(2000);
        steady("stream after the lost marker");

        check("no device-side overflow", overflows == 16'd0);
        check("bus timing and ownership", bus_clean(0));
        $display("device writes %0d, reads %0d, bypasses %0d, turnaround cycles %0d",
                 dev_writes, dev_reads, bypasses, turns);
        $display("setup %0d/%0d hold %0d/%0d contention %0d/%0d", top.setup_errors,
                 bottom.setup_errors, top.hold_errors, bottom.hold_errors,
                 top.contention_errors, bottom.contention_errors);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
