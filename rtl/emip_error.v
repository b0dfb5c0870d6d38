// Coil sums of the weight pass and the prediction. Each coil accumulator starts at
// d * 2^24 (plus 2^23 for a rounded prediction) and takes the negated products
// w* u in carry-save form, so it ends holding the error E itself. A shared stage
// then saturates one coil per cycle into its a priori error or its cleaned sample.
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

    // Accumulation
    input          a_add,
    input          a_coil,
    input          a_first,
    input          b_add,
    input  [1:0]   b_coil,
    input          b_first,
    input          round,

    // Saturation
    input          finish,
    input  [1:0]   finish_coil,
    input          finish_clean,
    input  [1:0]   xi_select,
    output [63:0]  xi_word,
    output [127:0] clean_data
);

    wire [53:0]  sum_re [0:3];
    wire [53:0]  sum_im [0:3];
    wire [63:0]  xi [0:3];
    wire [31:0]  clean [0:3];

    // Adders
    wire [1:0]  a_index = {1'b0, a_coil};
    wire [15:0] a_d_re = coil_word[32*a_index +: 16];
    wire [15:0] a_d_im = coil_word[32*a_index+16 +: 16];
    wire [15:0] b_d_re = coil_word[32*b_coil +: 16];
    wire [15:0] b_d_im = coil_word[32*b_coil+16 +: 16];
    wire [53:0] a_start_re = {{14{a_d_re[15]}}, a_d_re, round, 23'd0};
    wire [53:0] a_start_im = {{14{a_d_im[15]}}, a_d_im, round, 23'd0};
    wire [53:0] b_start_re = {{14{b_d_re[15]}}, b_d_re, round, 23'd0};
    wire [53:0] b_start_im = {{14{b_d_im[15]}}, b_d_im, round, 23'd0};
    wire [53:0] a_base_re = a_first ? a_start_re : sum_re[a_index];
    wire [53:0] a_base_im = a_first ? a_start_im : sum_im[a_index];
    wire [53:0] b_base_re = b_first ? b_start_re : sum_re[b_coil];
    wire [53:0] b_base_im = b_first ? b_start_im : sum_im[b_coil];
    wire [53:0] a_next_re = a_base_re + a_re_sum + a_re_carry;
    wire [53:0] a_next_im = a_base_im + a_im_sum + a_im_carry;
    wire [53:0] b_next_re = b_base_re + b_re_sum + b_re_carry;
    wire [53:0] b_next_im = b_base_im + b_im_sum + b_im_carry;

    // Coil accumulators, each behind its own clock gate
    // Multiplier A only serves coils 0 and 1, and never the coil that B serves.
    genvar c;

    generate
        for (c = 0; c < 4; c = c + 1) begin : coil
            wire from_b = b_add && (b_coil == c);
            wire from_a = a_add && (a_index == c);
            wire        sum_clk;
            reg  [53:0] sum_re_q;
            reg  [53:0] sum_im_q;

            emip_clock_gate u_sum_gate (
                .clk        (clk),
                .enable     (from_a || from_b),
                .test_enable(scan_en),
                .gclk       (sum_clk)
            );

            always @(posedge sum_clk) begin
                sum_re_q <= from_b ? b_next_re : a_next_re;
                sum_im_q <= from_b ? b_next_im : a_next_im;
            end

            assign sum_re[c] = sum_re_q;
            assign sum_im[c] = sum_im_q;
        end
    endgenerate

    // Saturation
    wire [53:0] final_re = sum_re[finish_coil];
    wire [53:0] final_im = sum_im[finish_coil];
    wire [31:0] xi_re;
    wire [31:0] xi_im;
    wire [15:0] clean_re;
    wire [15:0] clean_im;

    emip_saturate #(.IN(39), .OUT(32)) u_saturate_xi_re (
        .value (final_re[53:15]),
        .result(xi_re)
    );

    emip_saturate #(.IN(39), .OUT(32)) u_saturate_xi_im (
        .value (final_im[53:15]),
        .result(xi_im)
    );

    emip_saturate #(.IN(30), .OUT(16)) u_saturate_clean_re (
        .value (final_re[53:24]),
        .result(clean_re)
    );

    emip_saturate #(.IN(30), .OUT(16)) u_saturate_clean_im (
        .value (final_im[53:24]),
        .result(clean_im)
    );

    // Errors and cleaned samples
    generate
        for (c = 0; c < 4; c = c + 1) begin : result
            wire        xi_clk;
            wire        clean_clk;
            reg  [63:0] xi_q;
            reg  [31:0] clean_q;

            emip_clock_gate u_xi_gate (
                .clk        (clk),
                .enable     (finish && !finish_clean && (finish_coil == c)),
                .test_enable(scan_en),
                .gclk       (xi_clk)
            );

            emip_clock_gate u_clean_gate (
                .clk        (clk),
                .enable     (finish && finish_clean && (finish_coil == c)),
                .test_enable(scan_en),
                .gclk       (clean_clk)
            );

            always @(posedge xi_clk) begin
                xi_q <= {xi_im, xi_re};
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

    assign xi_word = xi[xi_select];
    assign clean_data = {clean[3], clean[2], clean[1], clean[0]};

endmodule
