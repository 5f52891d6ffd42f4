`timescale 1ns / 1ps
`default_nettype none

module tb_units;

    reg sys_clk = 1'b0;
    reg sys_rst = 1'b1;
    always #5 sys_clk = !sys_clk;

    integer passed = 0;
    integer failed = 0;
    integer file;
    integer status;
    integer k;

    // unit vectors, DEPTH cycles from phase to output
    localparam integer DEPTH   = 5;
    localparam integer VECTORS = 1 << 19;

    reg  [17:0] phase;
    wire [17:0] cos_out, sin_out;

    target_phasor phasor (
        .sys_clk (sys_clk), .sys_rst (sys_rst), .phase (phase), .cos_out (cos_out), .sin_out (sin_out)
    );

    reg [17:0] want_cos [0:VECTORS-1];
    reg [17:0] want_sin [0:VECTORS-1];
    reg [17:0] phase_list [0:VECTORS-1];
    reg [8*200-1:0] dir_name;
    integer    vectors;
    integer    cycle;
    reg [17:0] read_phase, read_cos, read_sin;

    // parameter engine
    reg         start_echo = 1'b0, start_restore = 1'b0, row_ready = 1'b0;
    reg  [23:0] age;
    reg  [47:0] span;
    reg  [59:0] tau_snap;
    reg  [31:0] rho;
    reg  [17:0] gain;
    reg  [15:0] tp_phase;
    reg  [39:0] f_rf;
    reg  [31:0] f_if;
    reg  [15:0] phase_cal, gain_cal;
    wire        delay_valid, done, amp_done;
    wire [20:0] delay, lag;
    wire [31:0] theta_p, delta;
    wire [16:0] amp;
    wire [59:0] restore_sum;

    wire [31:0] rho_size = rho[31] ? 32'd0 - rho : rho;

    target_params #(.LATENCY(22)) params (
        .sys_clk (sys_clk), .sys_rst (sys_rst),
        .start_echo (start_echo), .start_restore (start_restore), .cancel (1'b0),
        .age (age), .span (span), .tau_snap (tau_snap), .rho (rho), .rho_size (rho_size),
        .gain (gain), .phase (tp_phase),
        .row_ready (row_ready), .row_f_rf (row_ready ? f_rf : 40'hx), .row_f_if (row_ready ? f_if : 32'hx),
        .row_phase_cal (row_ready ? phase_cal : 16'hx), .row_gain_cal (row_ready ? gain_cal : 16'hx),
        .delay_valid (delay_valid), .delay (delay), .lag (lag), .done (done), .amp_done (amp_done),
        .theta_p (theta_p), .delta (delta), .amp (amp), .restore_sum (restore_sum)
    );

    reg [20:0] want_d, want_lag;
    reg [31:0] want_theta, want_delta;
    reg [16:0] want_amp;
    reg [59:0] want_restore;
    integer    row_wait;
    integer    guard_count;

    task check;
        input        ok;
        input [8*16-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 20)
                    $display("FAIL %0s vector %0d", what, k);
            end
        end
    endtask


    initial begin
        if (!$value$plusargs("dir=%s", dir_name))
            dir_name = "build/target/units";
        phase = 18'd0;
        repeat (4) @(posedge sys_clk);
        sys_rst <= 1'b0;

        // unit vectors: one phase per cycle, compared after the pipeline's depth
        file = $fopen({dir_name, "/phasor.hex"}, "r");
        if (file == 0) begin
            $display("cannot open phasor.hex");
            $display("units: 0 passed, 1 failed");
            $finish;
        end
        vectors = 0;
        while (!$feof(file) && vectors < VECTORS) begin
            status = $fscanf(file, "%h %h %h\n", read_phase, read_cos, read_sin);
            if (status == 3) begin
                want_cos[vectors] = read_cos;
                want_sin[vectors] = read_sin;
                phase_list[vectors] = read_phase;
                vectors = vectors + 1;
            end
        end
        $fclose(file);
        check(vectors > 0, "phasor vectors");
        for (cycle = 0; cycle < vectors + DEPTH; cycle = cycle + 1) begin
            phase <= cycle < vectors ? phase_list[cycle] : 18'd0;
            @(posedge sys_clk);
            #1;
            k = cycle - (DEPTH - 1);
            if (k >= 0 && k < vectors)
                check(cos_out == want_cos[k] && sin_out == want_sin[k], "phasor");
        end

        // parameter engine: echo sets with the row before the start, late or in the first cycle,
        // taken away once the phase is out, then a restore
        file = $fopen({dir_name, "/params.hex"}, "r");
        k = 0;
        while (!$feof(file)) begin
            status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             f_rf, f_if, phase_cal, gain_cal, gain, tp_phase, rho, age, tau_snap, span,
                             want_d, want_lag, want_theta, want_delta, want_amp, want_restore);
            if (status == 16) begin
                row_wait = k % 13 - 1;
                @(posedge sys_clk);
                if (row_wait < 0)
                    row_ready <= 1'b1;
                @(posedge sys_clk);
                start_echo <= 1'b1;
                @(posedge sys_clk);
                start_echo <= 1'b0;
                if (row_wait >= 0) begin
                    repeat (row_wait) @(posedge sys_clk);
                    row_ready <= 1'b1;
                end
                guard_count = 0;
                #1;
                while (!done && guard_count < 200) begin
                    @(posedge sys_clk);
                    #1;
                    guard_count = guard_count + 1;
                end
                check(done, "echo timeout");
                check(delay == want_d && lag == want_lag, "delay");
                check(theta_p == want_theta, "theta_p");
                check(delta == want_delta, "delta");
                row_ready <= 1'b0;
                guard_count = 0;
                while (!amp_done && guard_count < 20) begin
                    @(posedge sys_clk);
                    #1;
                    guard_count = guard_count + 1;
                end
                check(amp_done && amp == want_amp, "amp");

                @(posedge sys_clk);
                start_restore <= 1'b1;
                @(posedge sys_clk);
                start_restore <= 1'b0;
                guard_count = 0;
                #1;
                while (!done && guard_count < 200) begin
                    @(posedge sys_clk);
                    #1;
                    guard_count = guard_count + 1;
                end
                check(restore_sum == want_restore, "restore");
                k = k + 1;
            end
        end
        $fclose(file);

        $display("units: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
