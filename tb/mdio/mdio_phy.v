`timescale 1ns / 1ps
`default_nettype none

// Clause 22 management interface of a PHY. It counts the bits of a frame from
// its start field to the last data bit whatever MDC does in between, and
// needs 32 ones before the next start field, as a real PHY does. It is never
// reset, because the board keeps the PHY out of reset while reg_clk runs.
module mdio_phy #(
    parameter [4:0] ADDRESS = 5'd11
) (
    input  wire mdc,
    inout  wire mdio
);

    reg [15:0] regs [0:31];

    // clock-to-output delay, fixed or drawn for every bit between the limits
    real    delay_min;
    real    delay_max;
    integer seed;

    reg drive;
    reg value;

    assign mdio = drive ? value : 1'bz;

    integer ones;
    integer position;
    reg     in_frame;
    reg     read_op;
    reg     write_op;
    reg     valid_op;
    reg [4:0]  phy_field;
    reg [4:0]  reg_field;
    reg [1:0]  ta_field;
    reg [15:0] data_field;
    reg [15:0] answer;
    reg        sample;

    // what the PHY made of the line, read by the bench
    integer frames;
    integer reads_answered;
    integer writes_done;
    integer bad_start;
    integer bad_turnaround;
    integer unknown_samples;
    integer drives;
    reg [4:0]  last_reg;
    reg [15:0] last_data;
    reg        last_was_write;

    integer k;

    initial begin
        delay_min = 0.0;
        delay_max = 0.0;
        seed = 1;
        drive = 1'b0;
        value = 1'b1;
        ones = 0;
        position = 0;
        in_frame = 1'b0;
        read_op = 1'b0;
        write_op = 1'b0;
        valid_op = 1'b0;
        frames = 0;
        reads_answered = 0;
        writes_done = 0;
        bad_start = 0;
        bad_turnaround = 0;
        unknown_samples = 0;
        drives = 0;
        last_was_write = 1'b0;
        for (k = 0; k < 32; k = k + 1)
            regs[k] = 16'd0;
    end

    function real next_delay;
        input dummy;
        integer draw;
        begin
            draw = $random(seed);
            if (draw < 0)
                draw = -draw;
            next_delay = delay_min + (delay_max - delay_min) * (draw % 1001) / 1000.0;
        end
    endfunction

    // the PHY changes its output after a rising edge and holds it until the next one
    task drive_after;
        input enable;
        input level;
        real d;
        begin
            d = next_delay(1'b0);
            drive <= #(d) enable;
            value <= #(d) level;
        end
    endtask

    always @(posedge mdc) begin
        sample = mdio;
        if (sample !== 1'b0 && sample !== 1'b1)
            unknown_samples = unknown_samples + 1;

        if (!in_frame) begin
            // preamble and start field
            if (sample === 1'b1) begin
                ones = ones + 1;
            end else begin
                if (ones >= 32) begin
                    in_frame = 1'b1;
                    position = 1;
                end
                ones = 0;
            end
        end else begin
            case (position)
                1: if (sample !== 1'b1) begin
                       bad_start = bad_start + 1;
                       in_frame = 1'b0;
                   end
                2: read_op = sample === 1'b1;
                3: begin
                       write_op = !read_op && sample === 1'b1;
                       read_op = read_op && sample === 1'b0;
                       valid_op = read_op || write_op;
                   end
                4, 5, 6, 7, 8: phy_field = {phy_field[3:0], sample};
                9, 10, 11, 12, 13: reg_field = {reg_field[3:0], sample};
                14, 15: ta_field = {ta_field[0], sample};
                default: data_field = {data_field[14:0], sample};
            endcase

            // a read of this PHY: TA1 released, TA2 low, then the data
            if (in_frame && position == 14 && read_op && phy_field == ADDRESS) begin
                answer = regs[reg_field];
                drives = drives + 1;
                drive_after(1'b1, 1'b0);
            end else if (in_frame && position >= 15 && position <= 30 && read_op && phy_field == ADDRESS) begin
                drive_after(1'b1, answer[30 - position]);
            end else if (in_frame && position == 31 && read_op && phy_field == ADDRESS) begin
                drive_after(1'b0, 1'b1);
                reads_answered = reads_answered + 1;
            end

            if (in_frame && position == 31) begin
                frames = frames + 1;
                last_reg = reg_field;
                last_was_write = write_op;
                if (write_op && phy_field == ADDRESS) begin
                    if (ta_field != 2'b10) begin
                        bad_turnaround = bad_turnaround + 1;
                    end else begin
                        regs[reg_field] = data_field;
                        last_data = data_field;
                        writes_done = writes_done + 1;
                    end
                end
                in_frame = 1'b0;
            end
            position = position + 1;
        end
    end

endmodule

`default_nettype wire
