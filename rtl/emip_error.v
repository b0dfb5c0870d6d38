// Coil sums of the weight pass and the prediction. Each coil accumulator starts at
// d * 2^24 (plus 2^23 for a rounded prediction) and takes the negated products w* u,
// so it ends holding the error E itself. We keep every accumulator in carry-save form,
// which leaves only two full-adder levels in the accumulation loop. A shared stage takes
// one finishing coil per cycle into a register, and resolves and saturates it in the
// next cycle into its a priori error or its cleaned sample.
module emip_error (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [127:0] coil_word,

    // Products
    input  [53:0]  a_re_sum,
    input  [53:0]  a_re_carry,
    input  [53:0]  a_im_sum,
    input  [53:0]  a_im_carry,
    input  [53:0]  b_re_sum,
    input  [53:0]  b_re_carry,
    input  [53:0]  b_im_sum,
    input  [53:0]  b_im_carry,

    // Accumulation, one bit per coil
    input  [1:0]   take_a,
    input  [3:0]   take_b,
    input  [3:0]   first,
    input          round,

    // Saturation, one bit per coil in each of eight copies
    input  [31:0]  finish,
    input          finish_clean,
    input  [3:0]   xi_select,
    output [63:0]  xi_word,
    output [127:0] clean_data
);

    wire [53:0] sum_re [0:3];
    wire [53:0] carry_re [0:3];
    wire [53:0] sum_im [0:3];
    wire [53:0] carry_im [0:3];
    wire [63:0] xi [0:3];
    wire [31:0] clean [0:3];

    // Coil accumulators, each behind its own clock gate
    // Multiplier A only serves coils 0 and 1, and never the coil that B serves.
    genvar c;

    generate
        for (c = 0; c < 4; c = c + 1) begin : coil
            wire        from_a = (c < 2) ? take_a[c % 2] : 1'b0;
            wire [15:0] d_re = coil_word[32*c +: 16];
            wire [15:0] d_im = coil_word[32*c+16 +: 16];
            wire [53:0] start_re = {{14{d_re[15]}}, d_re, round, 23'd0};
            wire [53:0] start_im = {{14{d_im[15]}}, d_im, round, 23'd0};
            wire        sum_clk;
            reg  [53:0] sum_re_q;
            reg  [53:0] carry_re_q;
            reg  [53:0] sum_im_q;
            reg  [53:0] carry_im_q;

            wire [53:0] base_sum_re = first[c] ? start_re : sum_re_q;
            wire [53:0] base_carry_re = first[c] ? 54'd0 : carry_re_q;
            wire [53:0] base_sum_im = first[c] ? start_im : sum_im_q;
            wire [53:0] base_carry_im = first[c] ? 54'd0 : carry_im_q;
            wire [53:0] product_sum_re = from_a ? a_re_sum : b_re_sum;
            wire [53:0] product_carry_re = from_a ? a_re_carry : b_re_carry;
            wire [53:0] product_sum_im = from_a ? a_im_sum : b_im_sum;
            wire [53:0] product_carry_im = from_a ? a_im_carry : b_im_carry;
            wire [2*54-1:0] next_re;
            wire [2*54-1:0] next_im;

            emip_csa_tree #(.ROWS(4), .WIDTH(54), .LEFT(2)) u_re_tree (
                .rows  ({base_sum_re, base_carry_re, product_sum_re, product_carry_re}),
                .result(next_re)
            );

            emip_csa_tree #(.ROWS(4), .WIDTH(54), .LEFT(2)) u_im_tree (
                .rows  ({base_sum_im, base_carry_im, product_sum_im, product_carry_im}),
                .result(next_im)
            );

            emip_clock_gate u_sum_gate (
                .clk        (clk),
                .enable     (from_a || take_b[c]),
                .test_enable(scan_en),
                .gclk       (sum_clk)
            );

            always @(posedge sum_clk) begin
                sum_re_q <= next_re[53:0];
                carry_re_q <= next_re[107:54];
                sum_im_q <= next_im[53:0];
                carry_im_q <= next_im[107:54];
            end

            assign sum_re[c] = sum_re_q;
            assign carry_re[c] = carry_re_q;
            assign sum_im[c] = sum_im_q;
            assign carry_im[c] = carry_im_q;
        end
    endgenerate

    // Selection of the finishing coil
    // The four words of a coil are taken in eight slices of 27 bits, and each slice has
    // its own copy of the select.
    wire [215:0] words [0:3];
    wire [215:0] final_words;

    generate
        for (c = 0; c < 4; c = c + 1) begin : pack
            assign words[c] = {carry_im[c], sum_im[c], carry_re[c], sum_re[c]};
        end
    endgenerate

    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : slice
            assign final_words[27*n +: 27] = ({27{finish[4*n]}} & words[0][27*n +: 27])
                                           | ({27{finish[4*n+1]}} & words[1][27*n +: 27])
                                           | ({27{finish[4*n+2]}} & words[2][27*n +: 27])
                                           | ({27{finish[4*n+3]}} & words[3][27*n +: 27]);
        end
    endgenerate

    // Finishing coil register
    // The select and the resolving add get a cycle each, which lets the placer put this
    // register between the coil sums and the output register at the east edge.
    wire         final_clk;
    reg  [215:0] final_q;
    reg  [3:0]   final_coil_q;
    reg          final_clean_q;

    emip_clock_gate u_final_gate (
        .clk        (clk),
        .enable     (|finish[3:0]),
        .test_enable(scan_en),
        .gclk       (final_clk)
    );

    always @(posedge final_clk) begin
        final_q <= final_words;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_coil_q <= 4'd0;
            final_clean_q <= 1'b0;
        end else begin
            final_coil_q <= finish[3:0];
            final_clean_q <= finish_clean;
        end
    end

    // Resolution and saturation
    wire [31:0] xi_re;
    wire [31:0] xi_im;
    wire [15:0] clean_re;
    wire [15:0] clean_im;

    emip_saturate_sum #(.IN(54), .OUT(32), .SHIFT(15)) u_saturate_xi_re (
        .a     (final_q[53:0]),
        .b     (final_q[107:54]),
        .result(xi_re)
    );

    emip_saturate_sum #(.IN(54), .OUT(32), .SHIFT(15)) u_saturate_xi_im (
        .a     (final_q[161:108]),
        .b     (final_q[215:162]),
        .result(xi_im)
    );

    emip_saturate_sum #(.IN(54), .OUT(16), .SHIFT(24)) u_saturate_clean_re (
        .a     (final_q[53:0]),
        .b     (final_q[107:54]),
        .result(clean_re)
    );

    emip_saturate_sum #(.IN(54), .OUT(16), .SHIFT(24)) u_saturate_clean_im (
        .a     (final_q[161:108]),
        .b     (final_q[215:162]),
        .result(clean_im)
    );

    // Shared error register
    // An error reaches its coil register a cycle after its saturation, through one
    // shared register, which keeps the four coil registers off the resolution path.
    // Nothing reads an error before the next step.
    wire        xi_result_clk;
    wire [3:0]  xi_finish = final_coil_q & {4{!final_clean_q}};
    reg  [63:0] xi_result_q;
    reg  [3:0]  xi_write_q;

    emip_clock_gate u_xi_result_gate (
        .clk        (clk),
        .enable     (|xi_finish),
        .test_enable(scan_en),
        .gclk       (xi_result_clk)
    );

    always @(posedge xi_result_clk) begin
        xi_result_q <= {xi_im, xi_re};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            xi_write_q <= 4'd0;
        else
            xi_write_q <= xi_finish;
    end

    // Errors and cleaned samples
    generate
        for (c = 0; c < 4; c = c + 1) begin : result
            wire        xi_clk;
            wire        clean_clk;
            reg  [63:0] xi_q;
            reg  [31:0] clean_q;

            emip_clock_gate u_xi_gate (
                .clk        (clk),
                .enable     (xi_write_q[c]),
                .test_enable(scan_en),
                .gclk       (xi_clk)
            );

            emip_clock_gate u_clean_gate (
                .clk        (clk),
                .enable     (final_coil_q[c] && final_clean_q),
                .test_enable(scan_en),
                .gclk       (clean_clk)
            );

            always @(posedge xi_clk) begin
                xi_q <= xi_result_q;
            end

            always @(posedge clean_clk or negedge rst_n) begin
                if (!rst_n)
                    clean_q <= 32'd0;
                else
                    clean_q <= {clean_im, clean_re};
            end

            assign xi[c] = xi_q;
            assign clean[c] = clean_q;
        end
    endgenerate

    assign xi_word = ({64{xi_select[0]}} & xi[0]) | ({64{xi_select[1]}} & xi[1])
                   | ({64{xi_select[2]}} & xi[2]) | ({64{xi_select[3]}} & xi[3]);
    assign clean_data = {clean[3], clean[2], clean[1], clean[0]};

endmodule
