`default_nettype none

module reg_mirror #(
    parameter integer RW_COUNT = 1,
    parameter integer RW_USED = 1,
    parameter integer DATA_BITS = 32,
    parameter integer SLOT_BASE = 0,
    parameter [RW_COUNT*32-1:0] RW_RESET = {RW_COUNT*32{1'b0}},
    parameter integer RO_PAIRS = 1,
    parameter integer CMD_COUNT = 1,
    parameter integer TIMEOUT_TICKS = 16
) (
    input  wire                   reg_clk,
    input  wire                   reg_rst,
    input  wire                   tick,

    // one operation at a time, started only while domain_loaded, op_kind held until op_done
    input  wire                   op_valid,
    input  wire [1:0]             op_kind,
    input  wire [6:0]             op_index,
    output wire                   op_accept,
    output reg                    op_done,
    output reg                    op_error,
    output wire [31:0]            op_rdata,
    input  wire                   restart,

    // stored word, two cycles after the grant
    output wire                   fetch,
    output wire [5:0]             fetch_slot,
    input  wire                   fetch_grant,
    input  wire [DATA_BITS-1:0]   fetch_data,

    output wire                   domain_in_reset,
    output wire                   domain_loaded,

    input  wire                   dom_clk,
    // dom_rst is also read in reg_clk as a level through a synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  wire                   dom_rst,
    /* verilator lint_on SYNCASYNCNET */
    output reg  [RW_COUNT*32-1:0] cfg,
    output reg                    cfg_loaded,
    output reg  [CMD_COUNT-1:0]   cmd,
    output reg  [RO_PAIRS-1:0]    status_pair,
    output reg                    status_odd,
    input  wire [31:0]            status_sample
);

    localparam [1:0] KIND_WRITE = 2'd0;
    localparam [1:0] KIND_CMD   = 2'd1;
    localparam [1:0] KIND_READ  = 2'd2;
    localparam [1:0] KIND_DONE  = 2'd3;

    localparam [1:0] S_RESET  = 2'd0;
    localparam [1:0] S_REPLAY = 2'd1;
    localparam [1:0] S_RUN    = 2'd2;

    localparam integer TO_BITS = 13 + DATA_BITS;
    localparam [6:0] FIRST_SLOT = SLOT_BASE[6:0];
    localparam [6:0] LAST_SLOT = FIRST_SLOT + RW_USED[6:0] - 7'd1;
    localparam integer LAST_TICK = TIMEOUT_TICKS - 1;

    // transfer {tag, replay, kind, index, data}, answer {tag, loaded, data}
    wire               to_ready;
    wire               to_valid;
    wire [TO_BITS-1:0] to_word;
    wire               to_dom_valid;
    wire [TO_BITS-1:0] to_dom_word;
    wire               to_dom_ack;
    wire               back_ready;
    wire               back_valid;
    wire [35:0]        back_word;
    reg                back_send;
    wire [35:0]        back_data;

    cdc_handshake #(.WIDTH(TO_BITS)) to_domain (
        .src_clk(reg_clk), .src_rst(reg_rst), .src_valid(to_valid), .src_data(to_word),
        .src_ready(to_ready),
        .dst_clk(dom_clk), .dst_rst(dom_rst), .dst_valid(to_dom_valid), .dst_data(to_dom_word),
        .dst_ack(to_dom_ack)
    );

    cdc_handshake #(.WIDTH(36)) to_register (
        .src_clk(dom_clk), .src_rst(dom_rst), .src_valid(back_send), .src_data(back_data),
        .src_ready(back_ready),
        .dst_clk(reg_clk), .dst_rst(reg_rst), .dst_valid(back_valid), .dst_data(back_word),
        .dst_ack(back_valid)
    );

    // domain side
    wire [2:0]           word_tag    = to_dom_word[TO_BITS-1:TO_BITS-3];
    wire                 word_replay = to_dom_word[TO_BITS-4];
    wire [1:0]           word_kind   = to_dom_word[TO_BITS-5:TO_BITS-6];
    wire [6:0]           word_index  = to_dom_word[TO_BITS-7:DATA_BITS];
    wire [DATA_BITS-1:0] word_data   = to_dom_word[DATA_BITS-1:0];
    wire [31:0]          word_value;

    generate
        if (DATA_BITS < 32) begin : narrow
            assign word_value = {{(32 - DATA_BITS){1'b0}}, word_data};
        end else begin : full
            assign word_value = word_data;
        end
    endgenerate

    // A word is acknowledged, carried out in the next cycle while the handshake still holds
    // it, and answered a cycle later with the sample of the selected pair.
    reg taken;

    assign to_dom_ack = to_dom_valid && back_ready && !taken && !back_send;
    assign back_data = {word_tag, cfg_loaded, status_sample};

    integer i;

    always @(posedge dom_clk or posedge dom_rst) begin
        if (dom_rst) begin
            cfg <= RW_RESET;
            cfg_loaded <= 1'b0;
            cmd <= {CMD_COUNT{1'b0}};
            status_pair <= {RO_PAIRS{1'b0}};
            status_odd <= 1'b0;
            taken <= 1'b0;
            back_send <= 1'b0;
        end else begin
            cmd <= {CMD_COUNT{1'b0}};
            status_pair <= {RO_PAIRS{1'b0}};
            taken <= to_dom_ack;
            back_send <= taken;
            if (taken)
                case (word_kind)
                    KIND_WRITE:
                        if (word_replay || cfg_loaded)
                            for (i = 0; i < RW_USED; i = i + 1)
                                if (word_index == FIRST_SLOT + i[6:0])
                                    cfg[32*i +: 32] <= word_value;
                    KIND_CMD:
                        if (cfg_loaded)
                            for (i = 0; i < CMD_COUNT; i = i + 1)
                                if (word_index == i[6:0])
                                    cmd[i] <= 1'b1;
                    KIND_READ: begin
                        status_odd <= word_index[0];
                        for (i = 0; i < RO_PAIRS; i = i + 1)
                            if (word_index[6:1] == i[5:0])
                                status_pair[i] <= 1'b1;
                    end
                    default:
                        cfg_loaded <= 1'b1;
                endcase
        end
    end

    // reg_clk side
    wire reset_seen;
    wire loaded_seen;

    sync_bit #(.STAGES(2)) reset_crossing (.clk(reg_clk), .d(dom_rst), .q(reset_seen));
    sync_bit #(.STAGES(2)) loaded_crossing (.clk(reg_clk), .d(cfg_loaded), .q(loaded_seen));

    reg [1:0] state;
    reg [2:0] tag;
    reg [1:0] kind;
    reg [6:0] index;
    reg       requesting;
    reg       reading;
    reg       sending;
    reg       waiting;
    reg [3:0] ticks;

    assign domain_in_reset = state == S_RESET;
    assign domain_loaded = state == S_RUN;

    // The answer of the DONE marker leaves the domain a cycle after cfg_loaded rises and passes
    // one register more on its way, so loaded_seen is already high when it arrives. A domain
    // that loses cfg_loaded without a reset that reg_clk sees is dropped a cycle later.
    // answers are taken a cycle after they arrive, while back_word still holds them
    reg  answer;
    wire idle = !requesting && !reading && !sending && !waiting;
    reg  expired;
    reg  dropped;
    wire lost = reset_seen || restart || expired || dropped;

    assign op_accept = state != S_RESET;
    assign op_rdata = back_word[31:0];

    assign fetch = requesting;
    assign fetch_slot = index[5:0];
    assign to_valid = sending;
    assign to_word = {tag, state == S_REPLAY, kind, index, fetch_data};

    always @(posedge reg_clk or posedge reg_rst) begin
        if (reg_rst) begin
            state <= S_RESET;
            tag <= 3'd0;
            kind <= KIND_WRITE;
            index <= 7'd0;
            requesting <= 1'b0;
            reading <= 1'b0;
            sending <= 1'b0;
            waiting <= 1'b0;
            ticks <= 4'd0;
            answer <= 1'b0;
            expired <= 1'b0;
            dropped <= 1'b0;
            op_done <= 1'b0;
            op_error <= 1'b0;
        end else begin
            op_done <= 1'b0;
            op_error <= 1'b0;
            answer <= back_valid && back_word[35:33] == tag && waiting && !answer;
            expired <= waiting && tick && ticks == LAST_TICK[3:0];
            dropped <= state == S_RUN && idle && !loaded_seen && !dropped;
            if (!waiting)
                ticks <= 4'd0;
            else if (tick)
                ticks <= ticks + 4'd1;

            // a transfer that finds the channel closed is fetched again
            reading <= fetch_grant;
            if (fetch_grant)
                requesting <= 1'b0;
            if (reading)
                sending <= 1'b1;
            if (sending) begin
                sending <= 1'b0;
                if (to_ready)
                    waiting <= 1'b1;
                else
                    requesting <= 1'b1;
            end

            // an operation arrives only in S_RUN, but the domain may have been lost since
            if (op_valid && (state != S_RUN || lost)) begin
                op_done <= 1'b1;
                op_error <= op_kind != KIND_WRITE;
            end

            if (lost) begin
                // a write stays stored in reg_clk and comes back with the replay
                if (state == S_RUN && !idle) begin
                    op_done <= 1'b1;
                    op_error <= kind != KIND_WRITE;
                end
                state <= S_RESET;
                requesting <= 1'b0;
                reading <= 1'b0;
                sending <= 1'b0;
                waiting <= 1'b0;
            end else begin
                case (state)
                    S_RESET:
                        if (!reset_seen && idle) begin
                            state <= S_REPLAY;
                            index <= FIRST_SLOT;
                            kind <= RW_USED == 0 ? KIND_DONE : KIND_WRITE;
                        end

                    S_REPLAY:
                        if (idle) begin
                            tag <= tag + 3'd1;
                            requesting <= 1'b1;
                        end else if (answer) begin
                            waiting <= 1'b0;
                            if (kind == KIND_DONE) begin
                                state <= S_RUN;
                            end else begin
                                index <= index + 7'd1;
                                if (index == LAST_SLOT)
                                    kind <= KIND_DONE;
                            end
                        end

                    default:
                        if (answer) begin
                            waiting <= 1'b0;
                            op_done <= 1'b1;
                            if (!back_word[32]) begin
                                op_error <= kind != KIND_WRITE;
                                state <= S_RESET;
                            end
                        end else if (op_valid) begin
                            kind <= op_kind;
                            index <= op_index;
                            tag <= tag + 3'd1;
                            requesting <= 1'b1;
                        end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
