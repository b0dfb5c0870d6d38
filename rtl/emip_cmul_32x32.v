// Complex product x * conj(y) of two 32-bit operands plus a constant, reduced to
// carry-save form and registered
module emip_cmul_32x32 (
    input         clk,
    input  [31:0] x_re,
    input  [31:0] x_im,
    input  [31:0] y_re,
    input  [31:0] y_im,
    input         negate,
    input  [63:0] constant,
    output [63:0] re_sum,
    output [63:0] re_carry,
    output [63:0] im_sum,
    output [63:0] im_carry
);

    localparam DIGITS = 16;
    localparam ROWS = 2 * DIGITS + 1;

    wire [DIGITS*64-1:0] re_first;
    wire [DIGITS*64-1:0] re_second;
    wire [DIGITS*64-1:0] im_first;
    wire [DIGITS*64-1:0] im_second;
    wire [ROWS*64-1:0]   re_rows;
    wire [ROWS*64-1:0]   im_rows;
    wire [3:0]           last;
    wire [63:0]        re_sum_d;
    wire [63:0]        re_carry_d;
    wire [63:0]        im_sum_d;
    wire [63:0]        im_carry_d;
    reg  [63:0]        re_sum_q;
    reg  [63:0]        re_carry_q;
    reg  [63:0]        im_sum_q;
    reg  [63:0]        im_carry_q;

    // Real part x.re y.re + x.im y.im
    emip_booth_rows #(.N(32), .M(32), .WIDTH(64)) u_re_first (
        .a(x_re), .b(y_re), .negate(negate), .rows(re_first), .last_negative(last[0])
    );

    emip_booth_rows #(.N(32), .M(32), .WIDTH(64)) u_re_second (
        .a(x_im), .b(y_im), .negate(negate), .rows(re_second), .last_negative(last[1])
    );

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(64)) u_re_tree (
        .rows (re_rows),
        .sum  (re_sum_d),
        .carry(re_carry_d)
    );

    // Imaginary part x.im y.re - x.re y.im
    emip_booth_rows #(.N(32), .M(32), .WIDTH(64)) u_im_first (
        .a(x_im), .b(y_re), .negate(negate), .rows(im_first), .last_negative(last[2])
    );

    emip_booth_rows #(.N(32), .M(32), .WIDTH(64)) u_im_second (
        .a(x_re), .b(y_im), .negate(~negate), .rows(im_second), .last_negative(last[3])
    );

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(64)) u_im_tree (
        .rows (im_rows),
        .sum  (im_sum_d),
        .carry(im_carry_d)
    );

    // Rows in order of weight, then the last negation bits of both products with the
    // constant, which stays below bit 30
    genvar k;

    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : interleave
            assign re_rows[(2*k)*64 +: 64] = re_first[k*64 +: 64];
            assign re_rows[(2*k+1)*64 +: 64] = re_second[k*64 +: 64];
            assign im_rows[(2*k)*64 +: 64] = im_first[k*64 +: 64];
            assign im_rows[(2*k+1)*64 +: 64] = im_second[k*64 +: 64];
        end
    endgenerate

    assign re_rows[(ROWS-1)*64 +: 64] = constant | {32'd0, last[0] & last[1], last[0] ^ last[1], 30'd0};
    assign im_rows[(ROWS-1)*64 +: 64] = constant | {32'd0, last[2] & last[3], last[2] ^ last[3], 30'd0};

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
