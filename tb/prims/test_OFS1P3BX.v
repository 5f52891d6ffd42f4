`timescale 1ns / 1ps
`default_nettype none

// output register of the I/O cell: 1 after configuration, D taken on the
// rising SCLK edge while SP is high, set at once by PD (Lattice FPGA Libraries
// Reference Guide, OFS1P3BX). With YOSYS_CELLS the register is also compared with TRELLIS_FF
// from the Yosys ECP5 simulation library, which Yosys maps OFS1P3BX to.
module test_OFS1P3BX;

`include "score.vh"

    reg clk, d, enable, preset;
    wire q;
    reg expected;

    OFS1P3BX register (.D(d), .SP(enable), .SCLK(clk), .PD(preset), .Q(q));

`ifdef YOSYS_CELLS
    wire q_yosys;
    TRELLIS_FF #(.CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC")) reference (
        .CLK(clk), .LSR(preset), .CE(enable), .DI(d), .M(1'b0), .Q(q_yosys));
`endif

    initial begin
        clk = 1'b0;
        forever #5.0 clk = !clk;
    end

    always @(posedge clk or posedge preset)
        if (preset)
            expected <= 1'b1;
        else if (enable)
            expected <= d;

    integer seed;
    integer k;
    integer errors;
    integer differences;

    initial begin
        seed = 3;
        d = 1'b0;
        enable = 1'b0;
        preset = 1'b0;
        #2.0;
        check(q === 1'b1, "Q is 1 before the first edge");
`ifdef YOSYS_CELLS
        check(q_yosys === 1'b1, "TRELLIS_FF with REGSET SET is 1 before the first edge");
`endif
        preset = 1'b1;
        expected = 1'b1;
        #10.0;
        check(q === 1'b1, "PD sets Q");
        preset = 1'b0;
        errors = 0;
        differences = 0;
        for (k = 0; k < 3000; k = k + 1) begin
            #(0.3 + 0.1 * ({$random(seed)} % 37));
            case ({$random(seed)} % 5)
                0: preset = ({$random(seed)} % 6) == 0;
                1: enable = $random(seed);
                default: d = $random(seed);
            endcase
            #0.05;
            if (q !== expected)
                errors = errors + 1;
`ifdef YOSYS_CELLS
            if (q !== q_yosys)
                differences = differences + 1;
`endif
        end
        check(errors == 0, "Q follows D, SP and PD");
        check(differences == 0, "same as TRELLIS_FF");
        report;
    end

    initial begin
        #100000.0;
        give_up("time-out");
    end

endmodule

`default_nettype wire
