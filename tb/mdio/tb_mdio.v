`timescale 1ns / 1ps
`default_nettype none

module tb_mdio;

`include "score.vh"

    localparam [4:0] PHY_ADDRESS = 5'd11;
    localparam real  CLOCK = 8.0;

    reg reg_clk = 1'b0;
    reg reg_rst = 1'b1;

    always #(CLOCK / 2.0) reg_clk = !reg_clk;

    reg  [10:0] cfg_mdio_ctrl = 11'd0;
    reg  [15:0] cfg_mdio_wdata = 16'd0;
    reg  [7:0]  cfg_mdio_half = 8'h1a;
    reg         cmd_mdio_go = 1'b0;
    wire [15:0] sts_mdio_read;
    wire [31:0] sts_mdio_status;
    wire        mdio_busy;
    wire        phy_mdc;
    wire        mdio_out;
    wire        mdio_oe;
    wire        phy_mdio;

    mdio_master dut (
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .cfg_mdio_ctrl(cfg_mdio_ctrl), .cfg_mdio_wdata(cfg_mdio_wdata), .cfg_mdio_half(cfg_mdio_half),
        .cmd_mdio_go(cmd_mdio_go),
        .sts_mdio_read(sts_mdio_read), .sts_mdio_status(sts_mdio_status), .mdio_busy(mdio_busy),
        .phy_mdc(phy_mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(phy_mdio)
    );

    // pad, PHY and pull-up
    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;
    pullup (phy_mdio);

    mdio_phy #(.ADDRESS(PHY_ADDRESS)) phy (.mdc(phy_mdc), .mdio(phy_mdio));

    // reference copy of the PHY's registers
    reg [15:0] expected [0:31];
    integer    k;

    // frame window, from the go pulse to the fall of mdio_busy
    reg     in_frame = 1'b0;
    real    expected_half = 208.0;
    integer rises = 0;
    reg     line_bits [0:127];
    reg     oe_bits [0:127];
    real    last_edge = 0.0;
    real    last_rise = -1.0e9;
    real    last_drive_change = -1.0e9;
    real    release_time = 0.0;
    integer half_errors = 0;
    integer slow_errors = 0;
    integer idle_errors = 0;
    integer stability_errors = 0;
    integer contention = 0;
    integer unknown_outputs = 0;
    reg     outputs_known = 1'b0;
    reg     phy_checks = 1'b1;
    real    shortest_half = 1.0e9;

    // MDC half periods, and MDC idle between frames
    always @(phy_mdc) begin
        if (in_frame && rises > 0 && reg_rst === 1'b0) begin
            if ($realtime - last_edge < shortest_half)
                shortest_half = $realtime - last_edge;
            if ($realtime - last_edge < 200.0 - 0.01) begin
                slow_errors = slow_errors + 1;
                if (slow_errors < 4)
                    $display("FAIL at %0t ps: MDC half period of %0.1f ns", $time, $realtime - last_edge);
            end
            if ($realtime - last_edge > expected_half + 0.01 || $realtime - last_edge < expected_half - 0.01) begin
                half_errors = half_errors + 1;
                if (half_errors < 4)
                    $display("FAIL at %0t ps: MDC half period of %0.1f ns, expected %0.1f ns", $time,
                             $realtime - last_edge, expected_half);
            end
        end
        if (!in_frame && reg_rst === 1'b0) begin
            idle_errors = idle_errors + 1;
            if (idle_errors < 4)
                $display("FAIL at %0t ps: MDC moves outside a frame", $time);
        end
        if (phy_mdc === 1'b1) begin
            if (rises < 128) begin
                line_bits[rises] = phy_mdio;
                oe_bits[rises] = mdio_oe;
            end
            rises = rises + 1;
            // the station's drive holds from half a period before the rising edge
            if ($realtime - last_drive_change < expected_half - 1.0) begin
                stability_errors = stability_errors + 1;
                if (stability_errors < 4)
                    $display("FAIL at %0t ps: phy_mdio driven %0.1f ns before the MDC rising edge", $time,
                             $realtime - last_drive_change);
            end
            last_rise = $realtime;
        end else if (phy_mdc !== 1'b0 && outputs_known) begin
            unknown_outputs = unknown_outputs + 1;
        end
        last_edge = $realtime;
    end

    // station drive against the last rising edge
    always @(mdio_oe or mdio_out) begin
        if (outputs_known && (mdio_oe !== 1'b0 && mdio_oe !== 1'b1 ||
                              mdio_oe === 1'b1 && mdio_out !== 1'b0 && mdio_out !== 1'b1))
            unknown_outputs = unknown_outputs + 1;
        if ($realtime - last_rise < expected_half - 1.0 && reg_rst === 1'b0) begin
            stability_errors = stability_errors + 1;
            if (stability_errors < 4)
                $display("FAIL at %0t ps: phy_mdio changed %0.1f ns after the MDC rising edge", $time,
                         $realtime - last_rise);
        end
        last_drive_change = $realtime;
        if (mdio_oe === 1'b0)
            release_time = $realtime;
        if (!in_frame && mdio_oe === 1'b1 && reg_rst === 1'b0) begin
            idle_errors = idle_errors + 1;
            if (idle_errors < 4)
                $display("FAIL at %0t ps: phy_mdio driven outside a frame", $time);
        end
    end

    always @(phy.drive or mdio_oe)
        if (phy.drive === 1'b1 && mdio_oe === 1'b1)
            contention = contention + 1;

    // mdio_busy from the cycle after the go pulse to the end of the frame
    integer busy_rises = 0;
    integer busy_falls = 0;

    always @(posedge mdio_busy) if (in_frame) busy_rises = busy_rises + 1;
    always @(negedge mdio_busy) if (in_frame) busy_falls = busy_falls + 1;

    task set_half;
        input [7:0] half;
        begin
            cfg_mdio_half = half;
            expected_half = (half < 8'd25 ? 25 : half) * CLOCK;
        end
    endtask

    // one frame
    reg [15:0] read_value;
    reg        frame_busy_ok;
    reg        frame_line_ok;
    reg        answered;
    real       go_time;
    real       busy_fall;
    integer    count_before;

    task pulse_go;
        begin
            @(posedge reg_clk);
            #1.0;
            cmd_mdio_go = 1'b1;
            @(posedge reg_clk);
            go_time = $realtime;
            #1.0;
            cmd_mdio_go = 1'b0;
        end
    endtask

    task run_frame;
        input       read;
        input [4:0] address;
        input [4:0] register;
        input [15:0] data;
        input        go_now;
        integer bit_index;
        reg [63:0] expected_bits;
        reg [63:0] expected_oe;
        reg [63:0] seen_bits;
        reg [63:0] seen_oe;
        begin
            cfg_mdio_ctrl = {read, address, register};
            cfg_mdio_wdata = data;
            count_before = sts_mdio_status[31:16];
            rises = 0;
            in_frame = 1'b1;
            busy_rises = mdio_busy === 1'b1 ? 1 : 0;
            busy_falls = 0;
            if (go_now) begin
                go_time = $realtime;
                @(posedge reg_clk);
                #1.0;
                cmd_mdio_go = 1'b0;
            end else begin
                pulse_go;
            end
            frame_busy_ok = mdio_busy === 1'b1;
            check(frame_busy_ok, "mdio_busy in the cycle after the go pulse");
            while (mdio_busy === 1'b1 && $realtime - go_time < 4.0e6)
                @(negedge mdio_busy or posedge reg_clk);
            busy_fall = $realtime;
            check(mdio_busy === 1'b0, "mdio_busy falls within 4 ms");
            check(phy_mdc === 1'b0 && mdio_oe === 1'b0, "MDC low and the line released when mdio_busy falls");
            check(busy_fall >= last_edge && busy_fall - last_edge < 2.0 * expected_half + 4.0 * CLOCK,
                  "mdio_busy falls within a period of the last MDC edge");
            #(2.0 * CLOCK);
            check(busy_rises == 1 && busy_falls == 1, "mdio_busy high without a gap while the frame runs");
            in_frame = 1'b0;

            // the frame as sent
            if (read)
                expected_bits = {32'hffffffff, 2'b01, 2'b10, address, register, 1'b1, 1'b0, 16'h0000};
            else
                expected_bits = {32'hffffffff, 2'b01, 2'b01, address, register, 2'b10, data};
            expected_oe = read ? {46'h3fffffffffff, 18'h0} : {64{1'b1}};
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                seen_bits[63 - bit_index] = line_bits[bit_index];
                seen_oe[63 - bit_index] = oe_bits[bit_index];
            end
            frame_line_ok = rises == 64 && seen_oe === expected_oe &&
                            (read ? seen_bits[63:17] === expected_bits[63:17] : seen_bits === expected_bits);
            if (!frame_line_ok)
                $display("FAIL at %0t ps: %0d rising edges, line %h driven %h, expected %h driven %h", $time,
                         rises, seen_bits, seen_oe, expected_bits, expected_oe);
            check(frame_line_ok, "frame on the line: preamble, start, opcode, addresses, turnaround, data");
            check(sts_mdio_status[31:16] == count_before + 1, "frame counter up by one");
            check(sts_mdio_status[0] === 1'b0, "status shows no frame running after the end");

            answered = read && address == PHY_ADDRESS;
            if (!phy_checks) begin
                if (read)
                    check(sts_mdio_read === seen_bits[15:0], "read data as sampled on the line");
            end else if (read) begin
                read_value = seen_bits[15:0];
                check(seen_bits[16] === !answered, "second turnaround bit low exactly when the PHY answers");
                check(sts_mdio_status[1] === !answered, "no-answer flag of the last read frame");
                if (answered)
                    check(sts_mdio_read === expected[register] && read_value === expected[register],
                          "read data of the PHY register");
            end else if (address == PHY_ADDRESS) begin
                expected[register] = data;
            end
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                if (phy_checks && phy.regs[bit_index] !== expected[bit_index]) begin
                    check(1'b0, "PHY registers as written");
                    $display("register %0d holds %h, expected %h", bit_index, phy.regs[bit_index],
                             expected[bit_index]);
                end
        end
    endtask

    // status bit 0 is high while the frame runs
    task check_running_flag;
        begin
            #(20.0 * expected_half);
            check(sts_mdio_status[0] === 1'b1 && mdio_busy === 1'b1, "status shows the frame running");
        end
    endtask

    // reg_rst asserted at rise number cut_at, released on a reg_clk edge, and a
    // frame with its go pulse in the first cycle after it
    task reset_and_frame;
        input integer     cut_at;
        input             cut_read;
        input             next_read;
        input [4:0]       next_register;
        input [15:0]      next_data;
        integer frames_before;
        begin
            cfg_mdio_ctrl = {cut_read, PHY_ADDRESS, 5'd7};
            cfg_mdio_wdata = 16'h0f0f;
            in_frame = 1'b1;
            rises = 0;
            frames_before = phy.frames;
            pulse_go;
            while (rises < cut_at)
                @(posedge phy_mdc);
            #(expected_half / 3.0);
            reg_rst = 1'b1;
            #1.0;
            check(phy_mdc === 1'b0 && mdio_oe === 1'b0, "reset ends the frame at once: MDC low, line released");
            check(mdio_busy === 1'b0 && sts_mdio_status === 32'd0 && sts_mdio_read === 16'd0,
                  "busy, status and read data cleared in reset");
            repeat (5) @(posedge reg_clk);
            #1.0;
            check(phy_mdc === 1'b0 && mdio_oe === 1'b0 && mdio_busy === 1'b0, "outputs held idle during the reset");
            @(posedge reg_clk);
            reg_rst <= 1'b0;
            cmd_mdio_go <= 1'b1;
            #1.0;
            $display("reset at rise %0d of a %0s frame, the PHY model %0s it", cut_at, cut_read ? "read" : "write",
                     phy.in_frame ? "is still inside" : "was outside");
            run_frame(next_read, PHY_ADDRESS, next_register, next_data, 1'b1);
            check(sts_mdio_status[31:16] == 16'd1, "frame counter restarts from the reset");
        end
    endtask

    integer round;
    integer random_seed;
    reg     random_read;
    reg [4:0] random_address;
    reg [4:0] random_register;
    reg [15:0] random_data;
    real    delay_min;
    real    delay_max;

    initial begin
        delay_min = 0.0;
        delay_max = 300.0;
        random_seed = 1;
        if ($value$plusargs("delay_min=%f", delay_min)) begin end
        if ($value$plusargs("delay_max=%f", delay_max)) begin end
        if ($value$plusargs("seed=%d", random_seed)) begin end
        phy.delay_min = delay_min;
        phy.delay_max = delay_max;
        phy.seed = random_seed;
        for (k = 0; k < 32; k = k + 1) begin
            expected[k] = $random(random_seed);
            phy.regs[k] = expected[k];
        end
        $display("PHY at address %0d, output delay %0.0f to %0.0f ns after MDC rises", PHY_ADDRESS, delay_min,
                 delay_max);

        // reset values
        repeat (2) @(posedge reg_clk);
        #1.0;
        outputs_known = 1'b1;
        check(phy_mdc === 1'b0 && mdio_oe === 1'b0 && mdio_busy === 1'b0, "idle outputs in reset");
        repeat (10) @(posedge reg_clk);
        reg_rst <= 1'b0;
        repeat (10) @(posedge reg_clk);
        #1.0;
        check(phy_mdc === 1'b0 && mdio_oe === 1'b0 && mdio_busy === 1'b0 && sts_mdio_status === 32'd0 &&
              sts_mdio_read === 16'd0, "idle after the reset, status and read data 0");

        // write, read back, read another register
        set_half(8'h1a);
        run_frame(1'b0, PHY_ADDRESS, 5'd3, 16'hbeef, 1'b0);
        check(phy.writes_done == 1 && phy.regs[3] === 16'hbeef, "write frame lands in the PHY");
        run_frame(1'b1, PHY_ADDRESS, 5'd3, 16'h0000, 1'b0);
        run_frame(1'b1, PHY_ADDRESS, 5'd30, 16'h0000, 1'b0);
        run_frame(1'b1, PHY_ADDRESS, 5'd0, 16'h0000, 1'b0);

        // running flag in mid-frame
        cfg_mdio_ctrl = {1'b1, PHY_ADDRESS, 5'd1};
        fork
            run_frame(1'b1, PHY_ADDRESS, 5'd1, 16'h0000, 1'b0);
            check_running_flag;
        join

        // no PHY at the address
        run_frame(1'b1, PHY_ADDRESS ^ 5'd4, 5'd3, 16'h0000, 1'b0);
        check(phy.drives == 4, "the PHY answers only its own address");
        run_frame(1'b0, PHY_ADDRESS ^ 5'd1, 5'd3, 16'h1234, 1'b0);
        check(phy.regs[3] === 16'hbeef, "write to another address leaves the PHY alone");
        run_frame(1'b1, PHY_ADDRESS, 5'd3, 16'h0000, 1'b0);
        check(sts_mdio_status[1] === 1'b0, "no-answer flag cleared by the next answered read");

        // MDC half period settings
        set_half(8'd0);
        run_frame(1'b1, PHY_ADDRESS, 5'd4, 16'h0000, 1'b0);
        set_half(8'd24);
        run_frame(1'b0, PHY_ADDRESS, 5'd4, 16'h5a5a, 1'b0);
        set_half(8'd25);
        run_frame(1'b1, PHY_ADDRESS, 5'd4, 16'h0000, 1'b0);
        set_half(8'd40);
        run_frame(1'b0, PHY_ADDRESS, 5'd5, 16'h8001, 1'b0);
        set_half(8'd255);
        run_frame(1'b1, PHY_ADDRESS, 5'd5, 16'h0000, 1'b0);
        set_half(8'h1a);
        $display("shortest MDC half period seen: %0.1f ns", shortest_half);

        // random frames
        for (round = 0; round < 24; round = round + 1) begin
            random_read = $random(random_seed);
            random_address = ($random(random_seed) & 7) == 0 ? PHY_ADDRESS ^ 5'd16 : PHY_ADDRESS;
            random_register = $random(random_seed);
            random_data = $random(random_seed);
            run_frame(random_read, random_address, random_register, random_data, 1'b0);
        end

        // reg_rst in the preamble, then a read and a write from the first cycle after it
        reset_and_frame(20, 1'b1, 1'b1, 5'd3, 16'h0000);
        reset_and_frame(10, 1'b0, 1'b0, 5'd9, 16'h1357);
        check(phy.bad_start == 0 && phy.bad_turnaround == 0, "the PHY saw no malformed frame");

        // reg_rst in the data of a write: the PHY takes the next preamble as the rest
        // of the cut frame, so the frame after it is checked on the line only
        phy_checks = 1'b0;
        reset_and_frame(55, 1'b0, 1'b0, 5'd10, 16'h2468);
        phy_checks = 1'b1;
        $display("after the cut write the PHY model holds %h in register 7 and %h in register 10",
                 phy.regs[7], phy.regs[10]);
        expected[7] = phy.regs[7];
        expected[10] = phy.regs[10];
        run_frame(1'b1, PHY_ADDRESS, 5'd3, 16'h0000, 1'b0);
        run_frame(1'b0, PHY_ADDRESS, 5'd10, 16'h2468, 1'b0);

        check(half_errors == 0, "every MDC half period as set");
        check(slow_errors == 0, "MDC never above 2.5 MHz");
        check(idle_errors == 0, "MDC low and the line released between frames");
        check(stability_errors == 0, "phy_mdio stable for half a period around every MDC rising edge");
        check(contention == 0, "the station and the PHY never drive the line together");
        check(unknown_outputs == 0 && phy.unknown_samples == 0, "no unknown value on MDC or the line");
        report;
    end

endmodule

`default_nettype wire
