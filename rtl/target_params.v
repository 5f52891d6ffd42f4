`default_nettype none

module target_params #(
    parameter integer LATENCY = 22,
    parameter integer GUARD   = 4
) (
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire        start_echo,
    input  wire        start_restore,
    input  wire        cancel,
    input  wire [23:0] age,
    input  wire [47:0] span,
    input  wire [59:0] tau_snap,
    input  wire [31:0] rho,
    input  wire [31:0] rho_size,
    input  wire [17:0] gain,
    input  wire [15:0] phase,

    input  wire        row_ready,
    input  wire [39:0] row_f_rf,
    input  wire [31:0] row_f_if,
    input  wire [15:0] row_phase_cal,
    input  wire [15:0] row_gain_cal,

    output reg         delay_valid,
    output reg  [20:0] delay,
    output reg  [20:0] lag,
    output reg         done,
    output reg         amp_done,
    output reg  [31:0] theta_p,
    output reg  [31:0] delta,
    output reg  [16:0] amp,
    output reg  [59:0] restore_sum
);

    localparam integer LAG_BIAS  = 1 - 2 * (LATENCY + GUARD);
    localparam [21:0]  LAG_ROUND = LAG_BIAS[21:0];

    // sign of rho: every product uses |rho| and is added or subtracted
    wire negative = rho[31];

    // hop row, held by the channel while the engine runs
    wire [39:0] f_rf      = row_f_rf;
    wire [31:0] f_if      = row_f_if;
    wire [15:0] gain_cal  = row_gain_cal;
    wire [15:0] phase_sum = row_phase_cal + phase;

    // second factor: age, then tau_p; or the restore span
    reg  [47:0] factor;
    reg  [15:0] theta_high;
    reg  [20:0] delay_sum;
    reg         delay_pending;

    // steps
    localparam [1:0] SH_0 = 2'd0, SH_18 = 2'd1, SH_36 = 2'd2, SH_54 = 2'd3;
    localparam [2:0] Q_TAU = 3'd0, Q_DELTA = 3'd1, Q_AMP = 3'd2, Q_THETA = 3'd3, Q_REST = 3'd4;

    localparam [4:0] S_T0 = 5'd0, S_T1 = 5'd1, S_D0 = 5'd4, S_AM = 5'd19;
    localparam [4:0] S_R0 = 5'd20, S_R5 = 5'd25;

    // the decode of a step is registered together with the step, so that the operand
    // multiplexers start from flip-flops
    reg [4:0] step;
    reg       running;
    reg       cancelled;

    reg [2:0] a_pick;
    reg [2:0] b_pick;
    reg [1:0] shift;
    reg [1:0] sign_mode;
    reg       first;
    reg       last;
    reg [2:0] quantity;
    reg [1:0] need;

    // products of chunks that are zero are skipped: the upper age chunk below
    // 2**18 samples, and the upper delay and tau_p chunks below 4,096 samples
    wire fast       = factor[23:18] == 6'd0;
    wire near_delay = delay[20:18] == 3'd0;
    wire near_tau   = factor[47:36] == 12'd0;

    // {a_pick, b_pick, shift, sign_mode, first, last, quantity, need}
    function [16:0] control;
        input [4:0] at;
        input       quick;
        begin
            case (at)
                // tau(le) = tau(now) - rho * age
                5'd0:  control = {3'd0, 3'd0, SH_0,  2'd2, 1'b1, 1'b0,  Q_TAU,   2'd0};
                5'd1:  control = {3'd1, 3'd0, SH_18, 2'd2, 1'b0, quick, Q_TAU,   2'd0};
                5'd2:  control = {3'd0, 3'd1, SH_18, 2'd2, 1'b0, 1'b0,  Q_TAU,   2'd0};
                5'd3:  control = {3'd1, 3'd1, SH_36, 2'd2, 1'b0, 1'b1,  Q_TAU,   2'd0};
                // delta = -floor(F_RF * rho / 2**39), as floor((-+F_RF * |rho| + 2**39 - 1) / 2**39)
                5'd4:  control = {3'd2, 3'd3, SH_0,  2'd2, 1'b1, 1'b0,  Q_DELTA, 2'd1};
                5'd5:  control = {3'd2, 3'd4, SH_18, 2'd2, 1'b0, 1'b0,  Q_DELTA, 2'd1};
                5'd6:  control = {3'd3, 3'd3, SH_18, 2'd2, 1'b0, 1'b0,  Q_DELTA, 2'd1};
                5'd7:  control = {3'd3, 3'd4, SH_36, 2'd2, 1'b0, 1'b0,  Q_DELTA, 2'd1};
                5'd8:  control = {3'd4, 3'd3, SH_36, 2'd2, 1'b0, 1'b0,  Q_DELTA, 2'd1};
                5'd9:  control = {3'd4, 3'd4, SH_54, 2'd2, 1'b0, 1'b1,  Q_DELTA, 2'd1};
                // theta_p: (F_IF << 5) * d << 18 added, F_RF * tau_p subtracted
                5'd10: control = {3'd5, 3'd5, SH_18, 2'd0, 1'b1, 1'b0,  Q_THETA, 2'd2};
                5'd11: control = {3'd6, 3'd5, SH_36, 2'd0, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd12: control = {3'd5, 3'd6, SH_36, 2'd0, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd13: control = {3'd2, 3'd0, SH_0,  2'd1, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd14: control = {3'd2, 3'd1, SH_18, 2'd1, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd15: control = {3'd3, 3'd0, SH_18, 2'd1, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd16: control = {3'd3, 3'd1, SH_36, 2'd1, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd17: control = {3'd2, 3'd2, SH_36, 2'd1, 1'b0, 1'b0,  Q_THETA, 2'd0};
                5'd18: control = {3'd4, 3'd0, SH_36, 2'd1, 1'b0, 1'b1,  Q_THETA, 2'd0};
                // amp, rounded by the start value 2**13; it is needed only when the
                // window opens, so it comes after the phase
                5'd19: control = {3'd7, 3'd7, SH_0,  2'd0, 1'b1, 1'b1,  Q_AMP,   2'd0};
                // restore: rho + rho * span
                5'd20: control = {3'd0, 3'd0, SH_0,  2'd3, 1'b1, 1'b0,  Q_REST,  2'd0};
                5'd21: control = {3'd0, 3'd1, SH_18, 2'd3, 1'b0, 1'b0,  Q_REST,  2'd0};
                5'd22: control = {3'd1, 3'd0, SH_18, 2'd3, 1'b0, 1'b0,  Q_REST,  2'd0};
                5'd23: control = {3'd0, 3'd2, SH_36, 2'd3, 1'b0, 1'b0,  Q_REST,  2'd0};
                5'd24: control = {3'd1, 3'd1, SH_36, 2'd3, 1'b0, 1'b0,  Q_REST,  2'd0};
                5'd25: control = {3'd1, 3'd2, SH_54, 2'd3, 1'b0, 1'b1,  Q_REST,  2'd0};
                default: control = {3'd0, 3'd0, SH_0, 2'd0, 1'b0, 1'b0, Q_TAU,   2'd0};
            endcase
        end
    endfunction

    wire ready   = need == 2'd0 || (need == 2'd1 && row_ready) || (need == 2'd2 && row_ready && delay_valid);
    wire issue   = running && ready && !cancelled;

    // the step after an issue is prepared with the step; the age, delay and tau_p that
    // decide a skip are settled by the time their step is reached
    reg [4:0] step_after;
    reg       halt;
    reg [4:0] step_next;

    always @* begin
        step_next = step;
        if (start_echo)
            step_next = S_T0;
        else if (start_restore)
            step_next = S_R0;
        else if (issue && !halt)
            step_next = step_after;
    end

    function [4:0] following;
        input [4:0] at;
        input       quick;
        input       skip_delay;
        input       skip_tau;
        begin
            if (at == S_T1 && quick)
                following = S_D0;
            else if ((at == 5'd11 && skip_delay) || (at == 5'd16 && skip_tau))
                following = at + 5'd2;
            else
                following = at + 5'd1;
        end
    endfunction

    // an echo that the channel gives up stops here, and its products in flight are dropped
    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            step       <= 5'd0;
            step_after <= 5'd1;
            halt       <= 1'b0;
            running    <= 1'b0;
            cancelled  <= 1'b0;
            {a_pick, b_pick, shift, sign_mode, first, last, quantity, need} <= 17'd0;
        end else begin
            cancelled  <= cancel;
            step       <= step_next;
            step_after <= following(step_next, fast, near_delay, near_tau);
            halt       <= step_next == S_AM || step_next == S_R5;
            {a_pick, b_pick, shift, sign_mode, first, last, quantity, need} <= control(step_next, fast);
            if (start_echo || start_restore)
                running <= 1'b1;
            else if (cancelled || (issue && halt))
                running <= 1'b0;
        end
    end

    // operands
    reg [17:0] pick_a;
    reg [17:0] pick_b;

    always @* begin
        case (a_pick)
            3'd0:    pick_a = rho_size[17:0];
            3'd1:    pick_a = {4'd0, rho_size[31:18]};
            3'd2:    pick_a = f_rf[17:0];
            3'd3:    pick_a = f_rf[35:18];
            3'd4:    pick_a = {14'd0, f_rf[39:36]};
            3'd5:    pick_a = {f_if[12:0], 5'd0};
            3'd6:    pick_a = f_if[30:13];
            default: pick_a = gain;
        endcase
        case (b_pick)
            3'd0:    pick_b = factor[17:0];
            3'd1:    pick_b = factor[35:18];
            3'd2:    pick_b = {6'd0, factor[47:36]};
            3'd3:    pick_b = rho_size[17:0];
            3'd4:    pick_b = {4'd0, rho_size[31:18]};
            3'd5:    pick_b = delay[17:0];
            3'd6:    pick_b = {15'd0, delay[20:18]};
            default: pick_b = {2'd0, gain_cal};
        endcase
    end

    reg [17:0] operand_a;
    reg [17:0] operand_b;
    reg [70:0] placed;
    reg [70:0] start_value;

    reg       issued, multiplied;
    reg [1:0] issued_shift;
    reg       issued_sub, multiplied_sub;
    reg       issued_first, multiplied_first;
    reg       issued_last, multiplied_last;
    reg [2:0] issued_quantity, multiplied_quantity;

    wire subtract = sign_mode == 2'd1 || (sign_mode == 2'd2 && !negative) || (sign_mode == 2'd3 && negative);

    // the product is placed at its shift and the start value chosen in the product stage,
    // a cycle ahead of the accumulator
    wire [11:0] rest_high;
    wire [35:0] product = operand_a * operand_b;
    reg  [70:0] shifted;
    reg  [70:0] first_value;

    always @* begin
        case (issued_shift)
            SH_0:    shifted = {35'd0, product};
            SH_18:   shifted = {17'd0, product, 18'd0};
            SH_36:   shifted = {product[34:0], 36'd0};
            default: shifted = {product[16:0], 54'd0};
        endcase
        case (issued_quantity)
            Q_TAU:   first_value = {11'd0, tau_snap};
            Q_DELTA: first_value = {32'd0, 39'h7fffffffff};
            Q_AMP:   first_value = {57'd0, 14'h2000};
            Q_THETA: first_value = {16'd0, theta_high, 16'd0, 23'h7fffff};
            default: first_value = {{11{rho[31]}}, rest_high, {16{rho[31]}}, rho};
        endcase
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            operand_a           <= 18'd0;
            operand_b           <= 18'd0;
            placed              <= 71'd0;
            start_value         <= 71'd0;
            issued              <= 1'b0;
            issued_shift        <= 2'd0;
            issued_sub          <= 1'b0;
            issued_first        <= 1'b0;
            issued_last         <= 1'b0;
            issued_quantity     <= 3'd0;
            multiplied          <= 1'b0;
            multiplied_sub      <= 1'b0;
            multiplied_first    <= 1'b0;
            multiplied_last     <= 1'b0;
            multiplied_quantity <= 3'd0;
        end else begin
            operand_a       <= pick_a;
            operand_b       <= pick_b;
            issued          <= issue;
            issued_shift    <= shift;
            issued_sub      <= subtract;
            issued_first    <= first;
            issued_last     <= last;
            issued_quantity <= quantity;

            placed              <= shifted;
            start_value         <= first_value;
            multiplied          <= issued && !cancelled;
            multiplied_sub      <= issued_sub;
            multiplied_first    <= issued_first;
            multiplied_last     <= issued_last;
            multiplied_quantity <= issued_quantity;
        end
    end

    // accumulator, modulo 2**71
    reg [70:0] accumulator;

    // bit 54 of the theta sum takes the products that reach it with one bit only
    wire theta_bit = (f_rf[18] & factor[36]) ^ (f_rf[36] & factor[18]) ^ (f_if[31] & delay[0]) ^ (f_if[13] & delay[18]);

    // the restore span is read as signed: rho * span takes rho * 2**48 off a negative one
    assign rest_high = {12{rho[31]}} - (factor[47] ? rho[11:0] : 12'd0);

    wire [70:0] base = multiplied_first ? start_value : accumulator;
    wire [70:0] sum;

    target_addsub #(.WIDTH(71)) accumulate (.a(base), .b(placed), .control(multiplied_sub), .sum(sum));

    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] delay_round = {1'b0, delay_sum} + 22'd1;
    wire [21:0] lag_round   = {1'b0, delay_sum} + LAG_ROUND;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            accumulator   <= 71'd0;
            factor        <= 48'd0;
            theta_high    <= 16'd0;
            delay_sum     <= 21'd0;
            delay_pending <= 1'b0;
            delay_valid   <= 1'b0;
            delay         <= 21'd0;
            lag           <= 21'd0;
            theta_p       <= 32'd0;
            delta         <= 32'd0;
            amp           <= 17'd0;
            restore_sum   <= 60'd0;
            done          <= 1'b0;
            amp_done      <= 1'b0;
        end else begin
            done          <= 1'b0;
            amp_done      <= 1'b0;
            delay_pending <= 1'b0;
            theta_high    <= {phase_sum[15] ^ theta_bit, phase_sum[14:0]};

            if (start_echo) begin
                factor      <= {24'd0, age};
                delay_valid <= 1'b0;
            end else if (start_restore) begin
                factor      <= span;
                delay_valid <= 1'b0;
            end

            if (multiplied && !cancelled) begin
                accumulator <= sum;
                if (multiplied_last) begin
                    case (multiplied_quantity)
                        Q_TAU: begin
                            factor        <= {4'd0, sum[59:16]};
                            delay_sum     <= sum[59:39];
                            delay_pending <= 1'b1;
                        end
                        Q_DELTA: delta <= sum[70:39];
                        Q_AMP: begin
                            amp      <= sum[33:31] != 3'd0 ? 17'h1ffff : sum[30:14];
                            amp_done <= 1'b1;
                        end
                        Q_THETA: begin
                            theta_p <= sum[54:23];
                            done    <= 1'b1;
                        end
                        default: begin
                            restore_sum <= sum[59:0];
                            done        <= 1'b1;
                        end
                    endcase
                end
            end

            // d = round(tau_p / 2**24), and the lag d - LATENCY - GUARD of the window start
            if (delay_pending) begin
                delay       <= delay_round[21:1];
                lag         <= lag_round[21:1];
                delay_valid <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
