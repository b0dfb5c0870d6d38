// MAC lane. Multiplier A forms x * conj(y) for the weight update, the k pi* term of
// the sweep, the gain steps and one coil of a prediction, and multiplier B forms P u
// in the sweep and w* u for the coil sums. Between them the lane adds the memory
// word, applies 1/lambda by a shift and an add, saturates into the write-back
// register and sums each row of P u into pi.
module emip_lane (
    input         clk,
    input         scan_en,
    input         enable,

    // Operands of multiplier A
    input         x_load,
    input  [1:0]  x_select,
    input         y_load,
    input  [1:0]  y_select,
    input  [63:0] vector_other,
    input  [63:0] vector_self,
    input  [63:0] xi_word,
    input  [63:0] gain_x,
    input  [63:0] gain_y,
    input  [63:0] w0_word,
    input  [63:0] w1_word,
    input  [31:0] u_word,

    // Multiplier A and its sum
    input         a_negate,
    input  [1:0]  a_round,
    input  [1:0]  q_shift,
    input         q_enable,

    // Memory word and scaling
    input  [1:0]  t_source,
    input         matrix_group,
    input  [47:0] matrix_w_word,
    input  [47:0] matrix_s_word,
    input  [63:0] weight_word,
    input         conj,
    input         diag,
    input         scale_enable,
    input  [3:0]  forget,

    // Write-back and multiplier B
    input         wb_load,
    input  [1:0]  wb_select,
    input         b_conj,

    // Row sum
    input         pi_add,
    input         pi_first,
    input         pi_finish,

    output [63:0] wb,
    output [63:0] pi,
    output [31:0] q_word,
    output        diag_high,
    output [63:0] a_re_sum,
    output [63:0] a_re_carry,
    output [63:0] a_im_sum,
    output [63:0] a_im_carry,
    output [53:0] b_re_sum,
    output [53:0] b_re_carry,
    output [53:0] b_im_sum,
    output [53:0] b_im_carry
);

    localparam X_REGRESSOR = 2'd1;
    localparam X_GAIN = 2'd2;

    localparam Y_XI = 2'd0;
    localparam Y_VECTOR = 2'd1;
    localparam Y_GAIN = 2'd2;

    localparam ROUND_WEIGHT = 2'd1;
    localparam ROUND_SWEEP = 2'd2;
    localparam ROUND_NEWTON = 2'd3;

    localparam SHIFT_WEIGHT = 2'd0;
    localparam SHIFT_SWEEP = 2'd1;
    localparam SHIFT_NEWTON = 2'd3;

    localparam SOURCE_MATRIX = 2'd1;
    localparam SOURCE_WEIGHT = 2'd2;

    localparam WB_MATRIX = 2'd1;
    localparam WB_WEIGHT = 2'd2;

    reg  [63:0] x_q;
    reg  [63:0] y_q;
    reg  [63:0] a_constant;
    reg  [41:0] q_re_q;
    reg  [41:0] q_im_q;
    reg  [43:0] t_re_q;
    reg  [43:0] t_im_q;
    reg  [43:0] scaled_re_q;
    reg  [43:0] scaled_im_q;
    reg  [63:0] wb_q;
    reg  [31:0] u_q;
    reg  [45:0] pi_re_q;
    reg  [45:0] pi_im_q;
    reg  [63:0] pi_q;
    wire        pipe_clk;
    wire        x_clk;
    wire        y_clk;
    wire        wb_clk;
    wire        pi_clk;
    wire        pi_out_clk;

    // Clock gates
    // The pipeline registers run whenever the lane has work, and each register with a
    // load condition gets its own gate in place of an enable multiplexer.
    emip_clock_gate u_pipe_gate (.clk(clk), .enable(enable), .test_enable(scan_en), .gclk(pipe_clk));
    emip_clock_gate u_x_gate (.clk(clk), .enable(x_load), .test_enable(scan_en), .gclk(x_clk));
    emip_clock_gate u_y_gate (.clk(clk), .enable(y_load), .test_enable(scan_en), .gclk(y_clk));
    emip_clock_gate u_wb_gate (.clk(clk), .enable(wb_load), .test_enable(scan_en), .gclk(wb_clk));
    emip_clock_gate u_pi_gate (.clk(clk), .enable(pi_add), .test_enable(scan_en), .gclk(pi_clk));
    emip_clock_gate u_pi_out_gate (.clk(clk), .enable(pi_finish), .test_enable(scan_en), .gclk(pi_out_clk));

    // Operands of multiplier A
    always @(posedge x_clk) begin
        case (x_select)
            X_REGRESSOR: x_q <= {{16{u_word[31]}}, u_word[31:16], {16{u_word[15]}}, u_word[15:0]};
            X_GAIN:      x_q <= gain_x;
            default:     x_q <= vector_other;
        endcase
    end

    always @(posedge y_clk) begin
        case (y_select)
            Y_XI:     y_q <= xi_word;
            Y_VECTOR: y_q <= vector_self;
            Y_GAIN:   y_q <= gain_y;
            default:  y_q <= w0_word;
        endcase
    end

    // Multiplier A
    // The weight update rounds (up + 2^23) >> 24. The sweep needs -(q >> 22), which is
    // (2^22 - 1 - q) >> 22, so the product is negated and 2^22 - 1 added. A Newton step
    // of the gain unit passes m - 2^31 for its unsigned m, and y 2^31 restores it.
    always @(*) begin
        case (a_round)
            ROUND_WEIGHT: a_constant = 64'd1 << 23;
            ROUND_SWEEP:  a_constant = (64'd1 << 22) - 64'd1;
            ROUND_NEWTON: a_constant = {1'b0, y_q[31:0], 31'd0};
            default:      a_constant = 64'd0;
        endcase
    end

    emip_cmul_32x32 u_multiplier_a (
        .clk     (pipe_clk),
        .x_re    (x_q[31:0]),
        .x_im    (x_q[63:32]),
        .y_re    (y_q[31:0]),
        .y_im    (y_q[63:32]),
        .negate  (a_negate),
        .constant(a_constant),
        .re_sum  (a_re_sum),
        .re_carry(a_re_carry),
        .im_sum  (a_im_sum),
        .im_carry(a_im_carry)
    );

    // Product sum and alignment
    wire [63:0] q_re = a_re_sum + a_re_carry;
    wire [63:0] q_im = a_im_sum + a_im_carry;

    always @(posedge pipe_clk) begin
        if (!q_enable) begin
            q_re_q <= 42'd0;
            q_im_q <= 42'd0;
        end else begin
            case (q_shift)
                SHIFT_WEIGHT: begin
                    q_re_q <= {{2{q_re[63]}}, q_re[63:24]};
                    q_im_q <= {{2{q_im[63]}}, q_im[63:24]};
                end
                SHIFT_SWEEP: begin
                    q_re_q <= q_re[63:22];
                    q_im_q <= q_im[63:22];
                end
                SHIFT_NEWTON: begin
                    q_re_q <= {{10{q_re[63]}}, q_re[63:32]};
                    q_im_q <= {{10{q_im[63]}}, q_im[63:32]};
                end
                default: begin
                    q_re_q <= {{8{q_re[63]}}, q_re[63:30]};
                    q_im_q <= {{8{q_im[63]}}, q_im[63:30]};
                end
            endcase
        end
    end

    // Memory word plus product
    // A conjugated read takes -p.im as ~p.im + 1, with the 1 entering as the carry.
    wire [47:0] matrix_word = matrix_group ? matrix_s_word : matrix_w_word;
    wire [23:0] p_re = matrix_word[23:0];
    wire [23:0] p_im = matrix_word[47:24] ^ {24{conj}};
    reg  [43:0] base_re;
    reg  [43:0] base_im;

    always @(*) begin
        case (t_source)
            SOURCE_MATRIX: begin
                base_re = {{12{p_re[23]}}, p_re, 8'd0};
                base_im = {{12{p_im[23]}}, p_im, {8{conj}}};
            end
            SOURCE_WEIGHT: begin
                base_re = {{12{weight_word[31]}}, weight_word[31:0]};
                base_im = {{12{weight_word[63]}}, weight_word[63:32]};
            end
            default: begin
                base_re = 44'd0;
                base_im = 44'd0;
            end
        endcase
    end

    wire        carry_im = (t_source == SOURCE_MATRIX) && conj;
    wire [43:0] t_re = base_re + {{2{q_re_q[41]}}, q_re_q};
    wire [43:0] t_im = diag ? 44'd0 : base_im + {{2{q_im_q[41]}}, q_im_q} + {43'd0, carry_im};

    wire signed [43:0] shifted_re = $signed(t_re) >>> forget;
    wire signed [43:0] shifted_im = $signed(t_im) >>> forget;

    assign q_word = q_re_q[31:0];

    always @(posedge pipe_clk) begin
        t_re_q <= t_re;
        t_im_q <= t_im;
        scaled_re_q <= scale_enable ? shifted_re : 44'd0;
        scaled_im_q <= scale_enable ? shifted_im : 44'd0;
    end

    // Scaling and saturation
    // This stage stays short because revision B inserts its jam logic on v[8:0]
    // between the saturation and the write-back register.
    wire [43:0] s_re = t_re_q + scaled_re_q;
    wire [43:0] s_im = t_im_q + scaled_im_q;
    wire [31:0] v_re;
    wire [31:0] v_im;

    emip_saturate #(.IN(44), .OUT(32)) u_saturate_re (
        .value (s_re),
        .result(v_re)
    );

    emip_saturate #(.IN(44), .OUT(32)) u_saturate_im (
        .value (s_im),
        .result(v_im)
    );

    (* keep *) wire [8:0] rb_jam_re = v_re[8:0];
    (* keep *) wire [8:0] rb_jam_im = v_im[8:0];

    // Write-back register and u operand
    always @(posedge wb_clk) begin
        case (wb_select)
            WB_MATRIX: wb_q <= {{8{v_im[31]}}, v_im[31:9], rb_jam_im[8], {8{v_re[31]}}, v_re[31:9], rb_jam_re[8]};
            WB_WEIGHT: wb_q <= w1_word;
            default:   wb_q <= {v_im, v_re};
        endcase
        u_q <= u_word;
    end

    assign wb = wb_q;
    assign diag_high = !wb_q[31] && (|wb_q[30:22]);

    // Multiplier B
    emip_cmul_32x16 u_multiplier_b (
        .clk     (pipe_clk),
        .z_re    (wb_q[31:0]),
        .z_im    (wb_q[63:32]),
        .u_re    (u_q[15:0]),
        .u_im    (u_q[31:16]),
        .conj    (b_conj),
        .re_sum  (b_re_sum),
        .re_carry(b_re_carry),
        .im_sum  (b_im_sum),
        .im_carry(b_im_carry)
    );

    // Row sum of P u
    wire [45:0] pi_re_base = pi_first ? 46'd0 : pi_re_q;
    wire [45:0] pi_im_base = pi_first ? 46'd0 : pi_im_q;
    wire [31:0] pi_re_new;
    wire [31:0] pi_im_new;

    always @(posedge pi_clk) begin
        pi_re_q <= pi_re_base + b_re_sum[45:0] + b_re_carry[45:0];
        pi_im_q <= pi_im_base + b_im_sum[45:0] + b_im_carry[45:0];
    end

    emip_saturate #(.IN(37), .OUT(32)) u_saturate_pi_re (
        .value (pi_re_q[45:9]),
        .result(pi_re_new)
    );

    emip_saturate #(.IN(37), .OUT(32)) u_saturate_pi_im (
        .value (pi_im_q[45:9]),
        .result(pi_im_new)
    );

    always @(posedge pi_out_clk) begin
        pi_q <= {pi_im_new, pi_re_new};
    end

    assign pi = pi_q;

endmodule
