`default_nettype none

module reg_bus #(
    parameter integer TIMEOUT = 8192
) (
    input  wire        reg_clk,
    input  wire        reg_rst,

    // from udp_engine, one operation at a time
    input  wire        op_valid,
    input  wire        op_write,
    input  wire [23:0] op_addr,
    input  wire [31:0] op_wdata,
    input  wire        op_first,
    output reg         op_done,
    output reg  [2:0]  op_status,
    output reg  [31:0] op_rdata,

    // regs_file
    output reg         acc_valid,
    output reg         acc_write,
    output reg  [23:0] acc_addr,
    output reg  [31:0] acc_wdata,
    output reg         acc_first,
    input  wire        acc_done,
    input  wire [2:0]  acc_status,
    input  wire [31:0] acc_rdata,

    // target_regs, in the cycle of op_valid
    output wire        tr_valid,
    output wire        tr_write,
    output wire [7:0]  tr_addr,
    output wire [31:0] tr_wdata,
    input  wire        tr_done,
    input  wire [2:0]  tr_status,
    input  wire [31:0] tr_rdata,

    // hop_table shadow bank
    output reg         hm_valid,
    output wire        hm_write,
    output wire [11:0] hm_addr,
    output wire [31:0] hm_wdata,
    input  wire        hm_done,
    input  wire [2:0]  hm_status,
    input  wire [31:0] hm_rdata,

    // pulse snapshot
    output reg         sn_valid,
    output wire        sn_write,
    output wire [15:0] sn_addr,
    output wire [31:0] sn_wdata,
    input  wire        sn_done,
    input  wire [2:0]  sn_status,
    input  wire [31:0] sn_rdata
);

    localparam [2:0] ST_ERROR = 3'd3;

    reg        held_write;
    reg [15:0] held_addr;
    reg [31:0] held_wdata;

    assign hm_write = held_write;
    assign hm_addr = held_addr[11:0];
    assign hm_wdata = held_wdata;
    assign sn_write = held_write;
    assign sn_addr = held_addr[15:0];
    assign sn_wdata = held_wdata;

    // the target counters at words 6 .. 10 of each slot are generated registers
    wire [7:0] slot_word = {4'd0, op_addr[3:0]};
    wire to_targets = op_addr[23:8] == 16'h0010 &&
                      (op_addr[7] || slot_word < 8'd6 || slot_word > 8'd10);
    wire to_table = op_addr[23:12] == 12'h010;
    wire to_snapshot = op_addr[23:16] == 8'h02;

    reg        busy;
    reg [13:0] timer;
    wire       done_any = acc_done || tr_done || hm_done || sn_done;

    // target_regs registers its own decode and answers a cycle later than the other
    // blocks, so it takes the operation unregistered; the engine holds op_* until op_done
    assign tr_valid = op_valid && !busy && to_targets;
    assign tr_write = op_write;
    assign tr_addr = op_addr[7:0];
    assign tr_wdata = op_wdata;

    always @(posedge reg_clk or posedge reg_rst) begin
        if (reg_rst) begin
            busy <= 1'b0;
            op_done <= 1'b0;
            acc_valid <= 1'b0;
            hm_valid <= 1'b0;
            sn_valid <= 1'b0;
            timer <= 14'd0;
        end else begin
            op_done <= 1'b0;
            acc_valid <= 1'b0;
            hm_valid <= 1'b0;
            sn_valid <= 1'b0;
            timer <= busy ? timer + 14'd1 : 14'd0;

            if (op_valid && !busy) begin
                busy <= 1'b1;
                if (to_table)
                    hm_valid <= 1'b1;
                else if (to_snapshot)
                    sn_valid <= 1'b1;
                else if (!to_targets)
                    acc_valid <= 1'b1;
            end

            if (busy && done_any) begin
                busy <= 1'b0;
                op_done <= 1'b1;
                op_status <= acc_done ? acc_status : tr_done ? tr_status : hm_done ? hm_status : sn_status;
                op_rdata <= acc_done ? acc_rdata : tr_done ? tr_rdata : hm_done ? hm_rdata : sn_rdata;
            end else if (busy && timer == TIMEOUT[13:0]) begin
                busy <= 1'b0;
                op_done <= 1'b1;
                op_status <= ST_ERROR;
                op_rdata <= 32'd0;
            end
        end
    end

    always @(posedge reg_clk)
        if (op_valid && !busy) begin
            held_write <= op_write;
            held_addr <= op_addr[15:0];
            held_wdata <= op_wdata;
            acc_write <= op_write;
            acc_addr <= op_addr;
            acc_wdata <= op_wdata;
            acc_first <= op_first;
        end

endmodule

`default_nettype wire
