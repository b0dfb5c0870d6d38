// Complex product of a 32-bit z and a 16-bit u, reduced to carry-save form and
// registered. With conj low it gives z * u, with conj high -(conj(z) * u). The operand
// stage registers z and the Booth digits of u with their signs, so the product stage
// starts from flops.
module emip_cmul_32x16 (
    input         operand_clk,
    input         clk,
    input  [31:0] z_re,
    input  [31:0] z_im,
    input  [15:0] u_re,
    input  [15:0] u_im,
    input         conj,
    output [53:0] re_sum,
    output [53:0] re_carry,
    output [53:0] im_sum,
    output [53:0] im_carry
);

    localparam DIGITS = 8;
    localparam COPIES = 2;
    localparam ROWS = 2 * DIGITS + 1;

    // Digits of the next u, one set per product for its sign
    wire [DIGITS-1:0] re_first_one;
    wire [DIGITS-1:0] re_first_two;
    wire [DIGITS-1:0] re_first_negative;
    wire [DIGITS-1:0] re_second_one;
    wire [DIGITS-1:0] re_second_two;
    wire [DIGITS-1:0] re_second_negative;
    wire [DIGITS-1:0] im_first_one;
    wire [DIGITS-1:0] im_first_two;
    wire [DIGITS-1:0] im_first_negative;
    wire [DIGITS-1:0] im_second_one;
    wire [DIGITS-1:0] im_second_two;
    wire [DIGITS-1:0] im_second_negative;

    // Real part z.re u.re - z.im u.im, or -(z.re u.re + z.im u.im)
    emip_booth_digits #(.M(16)) u_re_first_digits (
        .b       (u_re),
        .negate  (conj),
        .one     (re_first_one),
        .two     (re_first_two),
        .negative(re_first_negative)
    );

    emip_booth_digits #(.M(16)) u_re_second_digits (
        .b       (u_im),
        .negate  (1'b1),
        .one     (re_second_one),
        .two     (re_second_two),
        .negative(re_second_negative)
    );

    // Imaginary part z.re u.im + z.im u.re, or -(z.re u.im - z.im u.re)
    emip_booth_digits #(.M(16)) u_im_first_digits (
        .b       (u_im),
        .negate  (conj),
        .one     (im_first_one),
        .two     (im_first_two),
        .negative(im_first_negative)
    );

    emip_booth_digits #(.M(16)) u_im_second_digits (
        .b       (u_re),
        .negate  (1'b0),
        .one     (im_second_one),
        .two     (im_second_two),
        .negative(im_second_negative)
    );

    // Operand registers
    // Each product has its own copy of z and COPIES copies of its digits, in kept
    // blocks so that synthesis does not merge them.
    reg  [31:0]              re_first_a_q;
    reg  [31:0]              re_second_a_q;
    reg  [31:0]              im_first_a_q;
    reg  [31:0]              im_second_a_q;
    wire [COPIES*DIGITS-1:0] re_first_one_q;
    wire [COPIES*DIGITS-1:0] re_first_two_q;
    wire [COPIES*DIGITS-1:0] re_first_negative_q;
    wire [COPIES*DIGITS-1:0] re_second_one_q;
    wire [COPIES*DIGITS-1:0] re_second_two_q;
    wire [COPIES*DIGITS-1:0] re_second_negative_q;
    wire [COPIES*DIGITS-1:0] im_first_one_q;
    wire [COPIES*DIGITS-1:0] im_first_two_q;
    wire [COPIES*DIGITS-1:0] im_first_negative_q;
    wire [COPIES*DIGITS-1:0] im_second_one_q;
    wire [COPIES*DIGITS-1:0] im_second_two_q;
    wire [COPIES*DIGITS-1:0] im_second_negative_q;

    (* keep *)
    always @(posedge operand_clk) begin
        re_first_a_q <= z_re;
        re_second_a_q <= z_im;
        im_first_a_q <= z_re;
        im_second_a_q <= z_im;
    end

    genvar n;

    generate
        for (n = 0; n < COPIES; n = n + 1) begin : copy
            reg [3*DIGITS-1:0] re_first_q;
            reg [3*DIGITS-1:0] re_second_q;
            reg [3*DIGITS-1:0] im_first_q;
            reg [3*DIGITS-1:0] im_second_q;

            (* keep *)
            always @(posedge operand_clk) begin
                re_first_q <= {re_first_negative, re_first_two, re_first_one};
                re_second_q <= {re_second_negative, re_second_two, re_second_one};
                im_first_q <= {im_first_negative, im_first_two, im_first_one};
                im_second_q <= {im_second_negative, im_second_two, im_second_one};
            end

            assign re_first_one_q[n*DIGITS +: DIGITS] = re_first_q[0 +: DIGITS];
            assign re_first_two_q[n*DIGITS +: DIGITS] = re_first_q[DIGITS +: DIGITS];
            assign re_first_negative_q[n*DIGITS +: DIGITS] = re_first_q[2*DIGITS +: DIGITS];
            assign re_second_one_q[n*DIGITS +: DIGITS] = re_second_q[0 +: DIGITS];
            assign re_second_two_q[n*DIGITS +: DIGITS] = re_second_q[DIGITS +: DIGITS];
            assign re_second_negative_q[n*DIGITS +: DIGITS] = re_second_q[2*DIGITS +: DIGITS];
            assign im_first_one_q[n*DIGITS +: DIGITS] = im_first_q[0 +: DIGITS];
            assign im_first_two_q[n*DIGITS +: DIGITS] = im_first_q[DIGITS +: DIGITS];
            assign im_first_negative_q[n*DIGITS +: DIGITS] = im_first_q[2*DIGITS +: DIGITS];
            assign im_second_one_q[n*DIGITS +: DIGITS] = im_second_q[0 +: DIGITS];
            assign im_second_two_q[n*DIGITS +: DIGITS] = im_second_q[DIGITS +: DIGITS];
            assign im_second_negative_q[n*DIGITS +: DIGITS] = im_second_q[2*DIGITS +: DIGITS];
        end
    endgenerate

    // Partial products
    wire [DIGITS*54-1:0] re_first;
    wire [DIGITS*54-1:0] re_second;
    wire [DIGITS*54-1:0] im_first;
    wire [DIGITS*54-1:0] im_second;
    wire [3:0]           last;

    emip_booth_rows #(.N(32), .M(16), .WIDTH(54), .SELECT_COPIES(COPIES)) u_re_first (
        .a            (re_first_a_q),
        .one          (re_first_one_q),
        .two          (re_first_two_q),
        .negative     (re_first_negative_q),
        .rows         (re_first),
        .last_negative(last[0])
    );

    emip_booth_rows #(.N(32), .M(16), .WIDTH(54), .SELECT_COPIES(COPIES)) u_re_second (
        .a            (re_second_a_q),
        .one          (re_second_one_q),
        .two          (re_second_two_q),
        .negative     (re_second_negative_q),
        .rows         (re_second),
        .last_negative(last[1])
    );

    emip_booth_rows #(.N(32), .M(16), .WIDTH(54), .SELECT_COPIES(COPIES)) u_im_first (
        .a            (im_first_a_q),
        .one          (im_first_one_q),
        .two          (im_first_two_q),
        .negative     (im_first_negative_q),
        .rows         (im_first),
        .last_negative(last[2])
    );

    emip_booth_rows #(.N(32), .M(16), .WIDTH(54), .SELECT_COPIES(COPIES)) u_im_second (
        .a            (im_second_a_q),
        .one          (im_second_one_q),
        .two          (im_second_two_q),
        .negative     (im_second_negative_q),
        .rows         (im_second),
        .last_negative(last[3])
    );

    // Rows in order of weight, then the last negation bits of both products
    wire [ROWS*54-1:0] re_rows;
    wire [ROWS*54-1:0] im_rows;

    genvar k;

    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : interleave
            assign re_rows[(2*k)*54 +: 54] = re_first[k*54 +: 54];
            assign re_rows[(2*k+1)*54 +: 54] = re_second[k*54 +: 54];
            assign im_rows[(2*k)*54 +: 54] = im_first[k*54 +: 54];
            assign im_rows[(2*k+1)*54 +: 54] = im_second[k*54 +: 54];
        end
    endgenerate

    assign re_rows[(ROWS-1)*54 +: 54] = {38'd0, last[0] & last[1], last[0] ^ last[1], 14'd0};
    assign im_rows[(ROWS-1)*54 +: 54] = {38'd0, last[2] & last[3], last[2] ^ last[3], 14'd0};

    // Product stage
    wire [2*54-1:0] re_result;
    wire [2*54-1:0] im_result;
    reg  [2*54-1:0] re_result_q;
    reg  [2*54-1:0] im_result_q;

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(54), .LEFT(2)) u_re_tree (
        .rows  (re_rows),
        .result(re_result)
    );

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(54), .LEFT(2)) u_im_tree (
        .rows  (im_rows),
        .result(im_result)
    );

    always @(posedge clk) begin
        re_result_q <= re_result;
        im_result_q <= im_result;
    end

    assign re_sum = re_result_q[53:0];
    assign re_carry = re_result_q[107:54];
    assign im_sum = im_result_q[53:0];
    assign im_carry = im_result_q[107:54];

endmodule
