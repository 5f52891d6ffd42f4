`default_nettype none

module mdio_master (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire [10:0] cfg_mdio_ctrl,
    input  wire [15:0] cfg_mdio_wdata,
    input  wire [7:0]  cfg_mdio_half,
    input  wire        cmd_mdio_go,
    output reg  [15:0] sts_mdio_read,
    output wire [31:0] sts_mdio_status,
    output wire        mdio_busy,
    output reg         phy_mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    localparam [1:0] PH_IDLE = 2'd0;
    localparam [1:0] PH_LEAD = 2'd1;
    localparam [1:0] PH_LOW  = 2'd2;
    localparam [1:0] PH_HIGH = 2'd3;

    localparam [5:0] LAST_BIT = 6'd63;
    localparam [5:0] TA_BIT   = 6'd46;

    // pad input, two stages
    wire line;

    sync_bit #(.STAGES(2)) mdio_sync (
        .clk(reg_clk),
        .d(mdio_in),
        .q(line)
    );

    reg [1:0]  phase;
    reg [7:0]  half;
    reg [7:0]  tick;
    reg [5:0]  bit_index;
    reg [31:0] frame;
    reg        read_frame;
    reg [15:0] shift_in;
    reg        ta_line;
    reg        no_answer;
    reg [15:0] frames;

    wire       running   = phase != PH_IDLE;
    wire       tick_done = tick == half;
    wire [7:0] half_set  = cfg_mdio_half < 8'd25 ? 8'd25 : cfg_mdio_half;
    wire [5:0] next_bit  = bit_index + 6'd1;

    always @(posedge reg_clk or posedge reg_rst) begin
        if (reg_rst) begin
            phase         <= PH_IDLE;
            half          <= 8'd25;
            tick          <= 8'd1;
            bit_index     <= 6'd0;
            frame         <= 32'd0;
            read_frame    <= 1'b0;
            shift_in      <= 16'd0;
            ta_line       <= 1'b0;
            no_answer     <= 1'b0;
            frames        <= 16'd0;
            sts_mdio_read <= 16'd0;
            phy_mdc       <= 1'b0;
            mdio_out      <= 1'b1;
            mdio_oe       <= 1'b0;
        end else begin
            tick <= tick_done ? 8'd1 : tick + 8'd1;

            case (phase)
                // start, op, addresses, turnaround and data follow the 32 preamble ones
                PH_IDLE: begin
                    if (cmd_mdio_go) begin
                        half       <= half_set;
                        tick       <= 8'd1;
                        bit_index  <= 6'd0;
                        read_frame <= cfg_mdio_ctrl[10];
                        frame      <= {2'b01, cfg_mdio_ctrl[10] ? 2'b10 : 2'b01, cfg_mdio_ctrl[9:0],
                                       2'b10, cfg_mdio_wdata};
                        phase      <= PH_LEAD;
                    end
                end

                // The line stays released for a half period before the preamble, so a
                // PHY still driving the last bit of a read (up to 300 ns after its
                // rising edge) never meets the station driving the next frame.
                PH_LEAD: begin
                    if (tick_done) begin
                        mdio_out <= 1'b1;
                        mdio_oe  <= 1'b1;
                        phase    <= PH_LOW;
                    end
                end

                // rising edge, read data sampled
                PH_LOW: begin
                    if (tick_done) begin
                        phy_mdc <= 1'b1;
                        if (bit_index == TA_BIT + 6'd1)
                            ta_line <= line;
                        shift_in <= {shift_in[14:0], line};
                        phase    <= PH_HIGH;
                    end
                end

                // falling edge, next bit driven
                default: begin
                    if (tick_done) begin
                        phy_mdc <= 1'b0;
                        if (bit_index == LAST_BIT) begin
                            mdio_oe <= 1'b0;
                            frames  <= frames + 16'd1;
                            if (read_frame) begin
                                sts_mdio_read <= shift_in;
                                no_answer     <= ta_line;
                            end
                            phase <= PH_IDLE;
                        end else begin
                            bit_index <= next_bit;
                            mdio_out  <= next_bit[5] ? frame[31] : 1'b1;
                            if (next_bit[5])
                                frame <= {frame[30:0], 1'b0};
                            if (read_frame && next_bit >= TA_BIT)
                                mdio_oe <= 1'b0;
                            phase <= PH_LOW;
                        end
                    end
                end
            endcase
        end
    end

    assign mdio_busy       = running;
    assign sts_mdio_status = {frames, 14'd0, no_answer, running};

endmodule

`default_nettype wire
