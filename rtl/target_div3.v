`default_nettype none

module target_div3 #(
    parameter integer WIDE = 1
) (
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire        start,
    input  wire        wide,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0] value,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire        busy,
    output reg         done,
    output wire [47:0] quotient,
    output wire [1:0]  remainder
);

    // four quotient digits a cycle: 12 cycles for a wide value, 6 for one
    // below 2**24, whose quotient is then the low 24 bits; without WIDE only
    // the narrow form is built
    localparam integer BITS = WIDE != 0 ? 48 : 24;

    wire long_form = WIDE != 0 && wide;
    wire [BITS-1:0] narrow_load = {value[23:0], {(BITS-24){1'b0}}};

    reg [BITS-1:0] work;
    reg [1:0]  rest;
    reg [3:0]  count;

    reg [1:0] rest_next;
    reg [3:0] digits;
    reg [2:0] trial;
    integer k;

    always @* begin
        rest_next = rest;
        for (k = 0; k < 4; k = k + 1) begin
            trial = {rest_next, work[BITS-1-k]};
            digits[3-k] = trial >= 3'd3;
            rest_next = (trial >= 3'd3) ? trial[1:0] - 2'd3 : trial[1:0];
        end
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            work  <= {BITS{1'b0}};
            rest  <= 2'd0;
            count <= 4'd0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                work  <= long_form ? value[BITS-1:0] : narrow_load;
                rest  <= 2'd0;
                count <= long_form ? 4'd12 : 4'd6;
            end else if (count != 4'd0) begin
                work  <= {work[BITS-5:0], digits};
                rest  <= rest_next;
                count <= count - 4'd1;
                done  <= count == 4'd1;
            end
        end
    end

    assign busy      = count != 4'd0;
    assign quotient  = {{(48-BITS){1'b0}}, work};
    assign remainder = rest;

endmodule

`default_nettype wire
