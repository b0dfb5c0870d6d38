// MAC lane. Multiplier A forms x * conj(y) for the weight update, the k pi* term of
// the sweep, the gain steps and one coil of a prediction, and multiplier B forms P u
// in the sweep and w* u for the coil sums. Between them the lane adds the memory
// word, applies 1/lambda by a shift and an add, saturates into the write-back
// register and sums each row of P u into pi. Both multipliers take their operands
// unregistered and keep their own operand registers.
module emip_lane (
    input         clk,
    input         scan_en,
    input         enable,

    // Operands of multiplier A
    input         x_load,
    input  [2:0]  x_select,
    input         y_load,
    input  [3:0]  y_select,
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
    input         a_dot,
    input  [53:0] dot_x,

    // Memory word plus product, and scaling, with a copy of each select per part
    input  [7:0]  align,
    input  [1:0]  source_matrix,
    input  [1:0]  source_weight,
    input  [1:0]  matrix_group,
    input  [47:0] matrix_w_word,
    input  [47:0] matrix_s_word,
    input  [63:0] weight_word,
    input         conj,
    input         diag,
    input         scale_enable,
    input  [3:0]  forget,
    input  [3:0]  matrix_scale,
    input         halve,

    // Write-back and multiplier B
    input         wb_load,
    input  [1:0]  wb_select,
    input         b_conj,

    // Row sum
    input         pi_add,
    input  [1:0]  pi_first,
    input         pi_finish,

    output [63:0] wb,
    output [63:0] pi,
    output [41:0] q_window,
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

    localparam X_VECTOR = 0;
    localparam X_REGRESSOR = 1;
    localparam X_GAIN = 2;

    localparam Y_XI = 0;
    localparam Y_VECTOR = 1;
    localparam Y_GAIN = 2;
    localparam Y_WEIGHT = 3;

    localparam ROUND_WEIGHT = 2'd1;
    localparam ROUND_SWEEP = 2'd2;
    localparam ROUND_NEWTON = 2'd3;

    localparam ALIGN_WEIGHT = 0;
    localparam ALIGN_SWEEP = 1;
    localparam ALIGN_GAIN = 2;
    localparam ALIGN_NEWTON = 3;

    localparam WB_MATRIX = 2'd1;
    localparam WB_WEIGHT = 2'd2;

    localparam [43:0] SATURATION_HIGH = 44'd2147483647;

    // Saturation bounds
    // With t = q 2^m + r, s = q (2^m + 1) + r for 0 <= r < 2^m, which gives the largest
    // t below 2^31 - 1 and the smallest above -(2^31 - 1). The tables hold -high - 1 and
    // -low, the addends of the range check.
    function [43:0] high_bound;
        input integer exponent;
        reg [63:0] step;
        reg [63:0] quotient;
        reg [63:0] remainder;
        begin
            step = (64'd1 << exponent) + 64'd1;
            quotient = 64'd2147483647 / step;
            remainder = 64'd2147483647 - quotient * step;
            if (remainder > step - 64'd2)
                remainder = step - 64'd2;
            high_bound = (quotient << exponent) + remainder;
        end
    endfunction

    function [43:0] low_magnitude;
        input integer exponent;
        reg [63:0] step;
        reg [63:0] quotient;
        reg [63:0] remainder;
        begin
            step = (64'd1 << exponent) + 64'd1;
            quotient = (64'd2147483647 + step - 64'd1) / step;
            remainder = quotient * step - 64'd2147483647;
            if (remainder > step - 64'd2)
                low_magnitude = (quotient - 64'd1) << exponent;
            else
                low_magnitude = (quotient << exponent) - remainder;
        end
    endfunction

    wire [43:0] high_table [0:15];
    wire [43:0] low_table [0:15];

    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : bound_entry
            assign high_table[entry] = ~high_bound(entry);
            assign low_table[entry] = low_magnitude(entry);
        end
    endgenerate

    reg  [63:0] a_constant;
    reg  [41:0] q_re_q;
    reg  [41:0] q_im_q;
    reg  [43:0] t_re_q;
    reg  [43:0] t_im_q;
    reg  [43:0] scaled_re_q;
    reg  [43:0] scaled_im_q;
    reg         fits_re_q;
    reg         fits_im_q;
    reg  [63:0] wb_next;
    reg  [63:0] wb_q;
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

    // Operands of multiplier A, one-hot selects
    wire [63:0] u_extended = {{16{u_word[31]}}, u_word[31:16], {16{u_word[15]}}, u_word[15:0]};
    wire [63:0] x_next = ({64{x_select[X_VECTOR]}} & vector_other)
                       | ({64{x_select[X_REGRESSOR]}} & u_extended)
                       | ({64{x_select[X_GAIN]}} & gain_x);
    wire [63:0] y_next = ({64{y_select[Y_XI]}} & xi_word)
                       | ({64{y_select[Y_VECTOR]}} & vector_self)
                       | ({64{y_select[Y_GAIN]}} & gain_y)
                       | ({64{y_select[Y_WEIGHT]}} & w0_word);

    // Multiplier A
    // The weight update rounds (up + 2^23) >> 24. The sweep needs -(q >> 22), which is
    // (2^22 - 1 - q) >> 22, so the product is negated and 2^22 - 1 added. A Newton step
    // of the gain unit passes m - 2^31 for its unsigned m, and y 2^31 restores it. The
    // last dot term brings the gain unit's sum of the other rows as its addend, so the
    // product comes back as the whole x. The constant and the addend load with y, and a
    // gain token that keeps y also keeps their zeros.
    always @(*) begin
        case (a_round)
            ROUND_WEIGHT: a_constant = 64'd1 << 23;
            ROUND_SWEEP:  a_constant = (64'd1 << 22) - 64'd1;
            ROUND_NEWTON: a_constant = {1'b0, y_next[31:0], 31'd0};
            default:      a_constant = 64'd0;
        endcase
    end

    emip_cmul_32x32 u_multiplier_a (
        .x_clk   (x_clk),
        .y_clk   (y_clk),
        .clk     (pipe_clk),
        .x_re    (x_next[31:0]),
        .x_im    (x_next[63:32]),
        .y_re    (y_next[31:0]),
        .y_im    (y_next[63:32]),
        .negate  (a_negate),
        .constant(a_constant),
        .addend  ({64{a_dot}} & {{10{dot_x[53]}}, dot_x}),
        .re_sum  (a_re_sum),
        .re_carry(a_re_carry),
        .im_sum  (a_im_sum),
        .im_carry(a_im_carry)
    );

    // Product sum
    wire [63:0] q_re;
    wire [63:0] q_im;

    emip_prefix_adder #(.WIDTH(64)) u_q_re_adder (
        .a       (a_re_sum),
        .b       (a_re_carry),
        .carry_in(1'b0),
        .sum     (q_re)
    );

    emip_prefix_adder #(.WIDTH(64)) u_q_im_adder (
        .a       (a_im_sum),
        .b       (a_im_carry),
        .carry_in(1'b0),
        .sum     (q_im)
    );

    // We register bits 63 to 22 of the product and let the next stage pick the window of
    // the token, which keeps the alignment select out of this stage.
    always @(posedge pipe_clk) begin
        q_re_q <= q_re[63:22];
        q_im_q <= q_im[63:22];
    end

    assign q_window = q_re_q;

    // Memory word plus aligned product
    // A conjugated read takes -p.im as ~p.im + 1, with the 1 entering as the carry. A
    // weight token without a pending update selects no window, so it adds zero. The
    // stored matrix is P 2^-e, so the sweep shifts -(q >> 22) e bits further down, and a
    // halving sweep takes the memory word one bit lower.
    wire [41:0] sweep_re = $signed(q_re_q) >>> matrix_scale;
    wire [41:0] sweep_im = $signed(q_im_q) >>> matrix_scale;
    wire [41:0] aligned_re = ({42{align[ALIGN_WEIGHT]}} & {{2{q_re_q[41]}}, q_re_q[41:2]})
                           | ({42{align[ALIGN_SWEEP]}} & sweep_re)
                           | ({42{align[ALIGN_GAIN]}} & {{8{q_re_q[41]}}, q_re_q[41:8]})
                           | ({42{align[ALIGN_NEWTON]}} & {{10{q_re_q[41]}}, q_re_q[41:10]});
    wire [41:0] aligned_im = ({42{align[4+ALIGN_WEIGHT]}} & {{2{q_im_q[41]}}, q_im_q[41:2]})
                           | ({42{align[4+ALIGN_SWEEP]}} & sweep_im)
                           | ({42{align[4+ALIGN_GAIN]}} & {{8{q_im_q[41]}}, q_im_q[41:8]})
                           | ({42{align[4+ALIGN_NEWTON]}} & {{10{q_im_q[41]}}, q_im_q[41:10]});
    wire [23:0] p_re = matrix_group[0] ? matrix_s_word[23:0] : matrix_w_word[23:0];
    wire [23:0] p_im = (matrix_group[1] ? matrix_s_word[47:24] : matrix_w_word[47:24]) ^ {24{conj}};
    wire [43:0] matrix_re = halve ? {{13{p_re[23]}}, p_re, 7'd0} : {{12{p_re[23]}}, p_re, 8'd0};
    wire [43:0] matrix_im = halve ? {{13{p_im[23]}}, p_im, {7{conj}}} : {{12{p_im[23]}}, p_im, {8{conj}}};
    wire [43:0] base_re = ({44{source_matrix[0]}} & matrix_re)
                        | ({44{source_weight[0]}} & {{12{weight_word[31]}}, weight_word[31:0]});
    wire [43:0] base_im = ({44{source_matrix[1]}} & matrix_im)
                        | ({44{source_weight[1]}} & {{12{weight_word[63]}}, weight_word[63:32]});
    wire        carry_im = source_matrix[1] && conj;
    wire [43:0] t_re;
    wire [43:0] t_im_sum;

    emip_prefix_adder #(.WIDTH(44)) u_t_re_adder (
        .a       (base_re),
        .b       ({{2{aligned_re[41]}}, aligned_re}),
        .carry_in(1'b0),
        .sum     (t_re)
    );

    emip_prefix_adder #(.WIDTH(44)) u_t_im_adder (
        .a       (base_im),
        .b       ({{2{aligned_im[41]}}, aligned_im}),
        .carry_in(carry_im),
        .sum     (t_im_sum)
    );

    wire [43:0] t_im = diag ? 44'd0 : t_im_sum;

    wire signed [43:0] shifted_re = $signed(t_re) >>> forget;
    wire signed [43:0] shifted_im = $signed(t_im) >>> forget;

    // Saturation decision
    // s = t + (t >> m) grows with t, so s fits in 32 bits exactly when t lies between
    // two bounds that depend on m alone. We test t against them here, beside its adder,
    // which leaves only the low bits of s and a select in front of the revision B nets.
    wire [43:0] high_addend = scale_enable ? high_table[forget] : ~SATURATION_HIGH;
    wire [43:0] low_addend = scale_enable ? low_table[forget] : SATURATION_HIGH;
    wire        in_range_re;
    wire        in_range_im;

    emip_range_check #(.WIDTH(44)) u_range_re (
        .a          (base_re),
        .b          ({{2{aligned_re[41]}}, aligned_re}),
        .carry_in   (1'b0),
        .high_addend(high_addend),
        .low_addend (low_addend),
        .in_range   (in_range_re)
    );

    emip_range_check #(.WIDTH(44)) u_range_im (
        .a          (base_im),
        .b          ({{2{aligned_im[41]}}, aligned_im}),
        .carry_in   (carry_im),
        .high_addend(high_addend),
        .low_addend (low_addend),
        .in_range   (in_range_im)
    );

    always @(posedge pipe_clk) begin
        t_re_q <= t_re;
        t_im_q <= t_im;
        scaled_re_q <= scale_enable ? shifted_re : 44'd0;
        scaled_im_q <= scale_enable ? shifted_im : 44'd0;
        fits_re_q <= in_range_re;
        fits_im_q <= diag || in_range_im;
    end

    // Scaling and saturation
    // This stage stays short because revision B inserts its jam logic on v[8:0]
    // between the saturation and the write-back register. A saturated s takes the sign
    // of t, because t >> m has the sign of t.
    wire [31:0] s_re;
    wire [31:0] s_im;

    emip_prefix_adder #(.WIDTH(32)) u_s_re_adder (
        .a       (t_re_q[31:0]),
        .b       (scaled_re_q[31:0]),
        .carry_in(1'b0),
        .sum     (s_re)
    );

    emip_prefix_adder #(.WIDTH(32)) u_s_im_adder (
        .a       (t_im_q[31:0]),
        .b       (scaled_im_q[31:0]),
        .carry_in(1'b0),
        .sum     (s_im)
    );

    wire [31:0] limit_re = {t_re_q[43], {30{~t_re_q[43]}}, 1'b1};
    wire [31:0] limit_im = {t_im_q[43], {30{~t_im_q[43]}}, 1'b1};
    wire [31:0] v_re = fits_re_q ? s_re : limit_re;
    wire [31:0] v_im = fits_im_q ? s_im : limit_im;

    (* keep *) wire [8:0] rb_jam_re = v_re[8:0];
    (* keep *) wire [8:0] rb_jam_im = v_im[8:0];

    // Write-back register
    always @(*) begin
        case (wb_select)
            WB_MATRIX: wb_next = {{8{v_im[31]}}, v_im[31:9], rb_jam_im[8], {8{v_re[31]}}, v_re[31:9], rb_jam_re[8]};
            WB_WEIGHT: wb_next = w1_word;
            default:   wb_next = {v_im, v_re};
        endcase
    end

    always @(posedge wb_clk) begin
        wb_q <= wb_next;
    end

    assign wb = wb_q;
    assign diag_high = !wb_q[31] && (|wb_q[30:22]);

    // Multiplier B, with its own copies of the write-back word
    emip_cmul_32x16 u_multiplier_b (
        .operand_clk(wb_clk),
        .clk        (pipe_clk),
        .z_re       (wb_next[31:0]),
        .z_im       (wb_next[63:32]),
        .u_re       (u_word[15:0]),
        .u_im       (u_word[31:16]),
        .conj       (b_conj),
        .re_sum     (b_re_sum),
        .re_carry   (b_re_carry),
        .im_sum     (b_im_sum),
        .im_carry   (b_im_carry)
    );

    // Row sum of P u
    wire [45:0]     pi_re_base = pi_first[0] ? 46'd0 : pi_re_q;
    wire [45:0]     pi_im_base = pi_first[1] ? 46'd0 : pi_im_q;
    wire [2*46-1:0] pi_re_rows;
    wire [2*46-1:0] pi_im_rows;
    wire [45:0]     pi_re_next;
    wire [45:0]     pi_im_next;

    emip_csa_tree #(.ROWS(3), .WIDTH(46), .LEFT(2)) u_pi_re_tree (
        .rows  ({pi_re_base, b_re_sum[45:0], b_re_carry[45:0]}),
        .result(pi_re_rows)
    );

    emip_csa_tree #(.ROWS(3), .WIDTH(46), .LEFT(2)) u_pi_im_tree (
        .rows  ({pi_im_base, b_im_sum[45:0], b_im_carry[45:0]}),
        .result(pi_im_rows)
    );

    emip_prefix_adder #(.WIDTH(46)) u_pi_re_adder (
        .a       (pi_re_rows[45:0]),
        .b       (pi_re_rows[91:46]),
        .carry_in(1'b0),
        .sum     (pi_re_next)
    );

    emip_prefix_adder #(.WIDTH(46)) u_pi_im_adder (
        .a       (pi_im_rows[45:0]),
        .b       (pi_im_rows[91:46]),
        .carry_in(1'b0),
        .sum     (pi_im_next)
    );

    always @(posedge pi_clk) begin
        pi_re_q <= pi_re_next;
        pi_im_q <= pi_im_next;
    end

    // Saturation into pi
    // pi leaves at its own scale, so the row sum is shifted 9 - e bits down.
    wire [3:0]  pi_shift = 4'd15 - matrix_scale;
    wire [51:0] pi_re_scaled = $signed({pi_re_q, 6'd0}) >>> pi_shift;
    wire [51:0] pi_im_scaled = $signed({pi_im_q, 6'd0}) >>> pi_shift;
    wire [31:0] pi_re_new;
    wire [31:0] pi_im_new;

    emip_saturate #(.IN(52), .OUT(32)) u_saturate_pi_re (
        .value (pi_re_scaled),
        .result(pi_re_new)
    );

    emip_saturate #(.IN(52), .OUT(32)) u_saturate_pi_im (
        .value (pi_im_scaled),
        .result(pi_im_new)
    );

    always @(posedge pi_out_clk) begin
        pi_q <= {pi_im_new, pi_re_new};
    end

    assign pi = pi_q;

endmodule
