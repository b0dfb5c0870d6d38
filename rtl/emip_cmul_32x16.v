// Complex product of a 32-bit z and a 16-bit u, reduced to carry-save form and
// registered. With conj low it gives z * u, with conj high -(conj(z) * u).
module emip_cmul_32x16 (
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
    localparam ROWS = 2 * DIGITS + 1;

    wire [DIGITS*54-1:0] re_first;
    wire [DIGITS*54-1:0] re_second;
    wire [DIGITS*54-1:0] im_first;
    wire [DIGITS*54-1:0] im_second;
    wire [ROWS*54-1:0]   re_rows;
    wire [ROWS*54-1:0]   im_rows;
    wire [3:0]           last;
    wire [53:0]        re_sum_d;
    wire [53:0]        re_carry_d;
    wire [53:0]        im_sum_d;
    wire [53:0]        im_carry_d;
    reg  [53:0]        re_sum_q;
    reg  [53:0]        re_carry_q;
    reg  [53:0]        im_sum_q;
    reg  [53:0]        im_carry_q;

    // Real part z.re u.re - z.im u.im, or -(z.re u.re + z.im u.im)
    emip_booth_rows #(.N(32), .M(16), .WIDTH(54)) u_re_first (
        .a(z_re), .b(u_re), .negate(conj), .rows(re_first), .last_negative(last[0])
    );

    emip_booth_rows #(.N(32), .M(16), .WIDTH(54)) u_re_second (
        .a(z_im), .b(u_im), .negate(1'b1), .rows(re_second), .last_negative(last[1])
    );

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(54)) u_re_tree (
        .rows (re_rows),
        .sum  (re_sum_d),
        .carry(re_carry_d)
    );

    // Imaginary part z.re u.im + z.im u.re, or -(z.re u.im - z.im u.re)
    emip_booth_rows #(.N(32), .M(16), .WIDTH(54)) u_im_first (
        .a(z_re), .b(u_im), .negate(conj), .rows(im_first), .last_negative(last[2])
    );

    emip_booth_rows #(.N(32), .M(16), .WIDTH(54)) u_im_second (
        .a(z_im), .b(u_re), .negate(1'b0), .rows(im_second), .last_negative(last[3])
    );

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(54)) u_im_tree (
        .rows (im_rows),
        .sum  (im_sum_d),
        .carry(im_carry_d)
    );

    // Rows in order of weight, then the last negation bits of both products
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

    always @(posedge clk) begin
        re_sum_q <= re_sum_d;
        re_carry_q <= re_carry_d;
        im_sum_q <= im_sum_d;
        im_carry_q <= im_carry_d;
    end

    assign re_sum = re_sum_q;
    assign re_carry = re_carry_q;
    assign im_sum = im_sum_q;
    assign im_carry = im_carry_q;

endmodule
