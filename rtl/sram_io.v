`default_nettype none

module sram_io (
    input  wire         clk,
    input  wire         rst,

    input  wire         bus_ce_n,
    input  wire         bus_we_n,
    input  wire         bus_we_n_copy,
    input  wire         bus_oe_n,
    input  wire [18:0]  bus_addr,
    input  wire [71:0]  bus_wdata,
    output wire [71:0]  bus_rdata,

    // input delay trim in taps
    input  wire [6:0]   rd_delay,

    output wire         sram_clk_top,
    output wire         sram_clk_bot,
    output wire [18:0]  sram_a,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    inout  wire [71:0]  sram_dq
);

    // Forwarded clocks rise at the falling edge of clk, half a cycle after the
    // i/o registers launch address and data, which centres the device's sampling edge.
    ODDRX1F clock_top (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_top));
    ODDRX1F clock_bot (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_bot));

    // The control and tristate registers are preset at configuration, so the
    // device is deselected and the data pins are released until the first
    // edge. From then on the command registers behind them hold the idle
    // values during a reset, and no i/o register is reset.
    genvar i;
    generate
        for (i = 0; i < 19; i = i + 1) begin : address
            OFS1P3DX out (.D(bus_addr[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(sram_a[i]));
        end
    endgenerate

    OFS1P3BX ce_out (.D(bus_ce_n), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_ce_n));
    OFS1P3BX we_out (.D(bus_we_n), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_we_n));
    OFS1P3BX oe_out (.D(bus_oe_n), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_oe_n));

    // Input delay trim: reload to tap 0, then step up to rd_delay, one action
    // every fourth cycle so that the registered comparisons have settled.
    // LOADN and MOVE have one register for each half of the data pins; the
    // second one has an asynchronous reset only so that synthesis keeps it apart.
    reg [6:0] tap;
    reg [1:0] phase;
    reg       above, below;
    reg       loadn, move;
    reg       loadn_copy, move_copy;

    wire      reload = phase == 2'd0 && above;
    wire      step = phase == 2'd0 && !above && below;

    always @(posedge clk) begin
        above <= tap > rd_delay;
        below <= tap < rd_delay;
        if (rst) begin
            tap <= 7'd0;
            phase <= 2'd0;
            loadn <= 1'b0;
            move <= 1'b0;
        end else begin
            phase <= phase + 2'd1;
            loadn <= !reload;
            move <= step;
            if (reload)
                tap <= 7'd0;
            else if (step)
                tap <= tap + 7'd1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            loadn_copy <= 1'b0;
            move_copy <= 1'b0;
        end else begin
            loadn_copy <= !reload;
            move_copy <= step;
        end
    end

    // data pins: output, tristate and input register in each pin's own cell, all on clk
    generate
        for (i = 0; i < 72; i = i + 1) begin : data
            wire out_q, drive_n, pad_in, delayed;
            wire half = i >= 36;
            OFS1P3DX out (.D(bus_wdata[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(out_q));
            OFS1P3BX tristate (.D(half ? bus_we_n : bus_we_n_copy), .SP(1'b1), .SCLK(clk), .PD(1'b0),
                               .Q(drive_n));
            BB pad (.I(out_q), .T(drive_n), .O(pad_in), .B(sram_dq[i]));
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) trim (
                .A(pad_in), .LOADN(half ? loadn_copy : loadn), .MOVE(half ? move_copy : move),
                .DIRECTION(1'b0), .Z(delayed), .CFLAG());
            /* verilator lint_on PINCONNECTEMPTY */
            IFS1P3DX in (.D(delayed), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(bus_rdata[i]));
        end
    endgenerate

endmodule

`default_nettype wire
