// Complex product x * conj(y) of two 32-bit operands plus a constant and an addend, in
// two register stages. The operand stage registers x and the Booth digits of y, with
// negate folded into the digit signs, so the product stage starts from flops. The
// product stage reduces the partial products to four rows a part, and the last two
// carry-save levels run in the next cycle, ahead of the consumer's adder.
module emip_cmul_32x32 (
    input         x_clk,
    input         y_clk,
    input         clk,
    input  [31:0] x_re,
    input  [31:0] x_im,
    input  [31:0] y_re,
    input  [31:0] y_im,
    input         negate,
    input  [63:0] constant,
    input  [63:0] addend,
    output [63:0] re_sum,
    output [63:0] re_carry,
    output [63:0] im_sum,
    output [63:0] im_carry
);

    localparam DIGITS = 16;
    localparam COPIES = 2;
    localparam ROWS = 2 * DIGITS + 2;

    // Digits of the next y
    wire [DIGITS-1:0] y_re_one;
    wire [DIGITS-1:0] y_re_two;
    wire [DIGITS-1:0] y_re_negative;
    wire [DIGITS-1:0] y_im_one;
    wire [DIGITS-1:0] y_im_two;
    wire [DIGITS-1:0] y_im_negative;

    emip_booth_digits #(.M(32)) u_y_re_digits (
        .b       (y_re),
        .negate  (negate),
        .one     (y_re_one),
        .two     (y_re_two),
        .negative(y_re_negative)
    );

    emip_booth_digits #(.M(32)) u_y_im_digits (
        .b       (y_im),
        .negate  (negate),
        .one     (y_im_one),
        .two     (y_im_two),
        .negative(y_im_negative)
    );

    // Operand registers
    // Every product has COPIES copies of x, each for half of the digits, and COPIES
    // copies of its digits, each for half of the row bits, so that no register drives
    // more than about 17 Booth selects. The copies are kept blocks, because synthesis
    // would otherwise merge registers with the same input.
    wire [COPIES*32-1:0]     re_first_a_q;
    wire [COPIES*32-1:0]     re_second_a_q;
    wire [COPIES*32-1:0]     im_first_a_q;
    wire [COPIES*32-1:0]     im_second_a_q;
    reg  [63:0]              constant_q;
    reg  [63:0]              addend_q;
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

    always @(posedge y_clk) begin
        constant_q <= constant;
        addend_q <= addend;
    end

    genvar n;

    generate
        for (n = 0; n < COPIES; n = n + 1) begin : copy
            reg [31:0]         re_first_x_q;
            reg [31:0]         re_second_x_q;
            reg [31:0]         im_first_x_q;
            reg [31:0]         im_second_x_q;
            reg [3*DIGITS-1:0] re_first_q;
            reg [3*DIGITS-1:0] re_second_q;
            reg [3*DIGITS-1:0] im_first_q;
            reg [3*DIGITS-1:0] im_second_q;

            (* keep *)
            always @(posedge x_clk) begin
                re_first_x_q <= x_re;
                re_second_x_q <= x_im;
                im_first_x_q <= x_im;
                im_second_x_q <= x_re;
            end

            // x.re y.im takes the opposite sign of the other three products.
            (* keep *)
            always @(posedge y_clk) begin
                re_first_q <= {y_re_negative, y_re_two, y_re_one};
                re_second_q <= {y_im_negative, y_im_two, y_im_one};
                im_first_q <= {y_re_negative, y_re_two, y_re_one};
                im_second_q <= {~y_im_negative, y_im_two, y_im_one};
            end

            assign re_first_a_q[32*n +: 32] = re_first_x_q;
            assign re_second_a_q[32*n +: 32] = re_second_x_q;
            assign im_first_a_q[32*n +: 32] = im_first_x_q;
            assign im_second_a_q[32*n +: 32] = im_second_x_q;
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
    wire [DIGITS*64-1:0] re_first;
    wire [DIGITS*64-1:0] re_second;
    wire [DIGITS*64-1:0] im_first;
    wire [DIGITS*64-1:0] im_second;
    wire [3:0]           last;

    emip_booth_rows #(.N(32), .M(32), .WIDTH(64), .SELECT_COPIES(COPIES), .OPERAND_COPIES(COPIES)) u_re_first (
        .a            (re_first_a_q),
        .one          (re_first_one_q),
        .two          (re_first_two_q),
        .negative     (re_first_negative_q),
        .rows         (re_first),
        .last_negative(last[0])
    );

    emip_booth_rows #(.N(32), .M(32), .WIDTH(64), .SELECT_COPIES(COPIES), .OPERAND_COPIES(COPIES)) u_re_second (
        .a            (re_second_a_q),
        .one          (re_second_one_q),
        .two          (re_second_two_q),
        .negative     (re_second_negative_q),
        .rows         (re_second),
        .last_negative(last[1])
    );

    emip_booth_rows #(.N(32), .M(32), .WIDTH(64), .SELECT_COPIES(COPIES), .OPERAND_COPIES(COPIES)) u_im_first (
        .a            (im_first_a_q),
        .one          (im_first_one_q),
        .two          (im_first_two_q),
        .negative     (im_first_negative_q),
        .rows         (im_first),
        .last_negative(last[2])
    );

    emip_booth_rows #(.N(32), .M(32), .WIDTH(64), .SELECT_COPIES(COPIES), .OPERAND_COPIES(COPIES)) u_im_second (
        .a            (im_second_a_q),
        .one          (im_second_one_q),
        .two          (im_second_two_q),
        .negative     (im_second_negative_q),
        .rows         (im_second),
        .last_negative(last[3])
    );

    // Rows in order of weight, then the last negation bits of both products with the
    // constant, which stays below bit 30 whenever a last digit is negative, and the
    // addend of the real part, which can take any bits
    wire [ROWS*64-1:0] re_rows;
    wire [ROWS*64-1:0] im_rows;

    genvar k;

    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : interleave
            assign re_rows[(2*k)*64 +: 64] = re_first[k*64 +: 64];
            assign re_rows[(2*k+1)*64 +: 64] = re_second[k*64 +: 64];
            assign im_rows[(2*k)*64 +: 64] = im_first[k*64 +: 64];
            assign im_rows[(2*k+1)*64 +: 64] = im_second[k*64 +: 64];
        end
    endgenerate

    assign re_rows[(ROWS-2)*64 +: 64] = constant_q | {32'd0, last[0] & last[1], last[0] ^ last[1], 30'd0};
    assign im_rows[(ROWS-2)*64 +: 64] = constant_q | {32'd0, last[2] & last[3], last[2] ^ last[3], 30'd0};
    assign re_rows[(ROWS-1)*64 +: 64] = addend_q;
    assign im_rows[(ROWS-1)*64 +: 64] = 64'd0;

    // Product stage, six carry-save levels down to four rows
    wire [4*64-1:0] re_partial;
    wire [4*64-1:0] im_partial;
    reg  [4*64-1:0] re_partial_q;
    reg  [4*64-1:0] im_partial_q;

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(64), .LEFT(4)) u_re_tree (
        .rows  (re_rows),
        .result(re_partial)
    );

    emip_csa_tree #(.ROWS(ROWS), .WIDTH(64), .LEFT(4)) u_im_tree (
        .rows  (im_rows),
        .result(im_partial)
    );

    always @(posedge clk) begin
        re_partial_q <= re_partial;
        im_partial_q <= im_partial;
    end

    // Last two levels
    wire [2*64-1:0] re_final;
    wire [2*64-1:0] im_final;

    emip_csa_tree #(.ROWS(4), .WIDTH(64), .LEFT(2)) u_re_final (
        .rows  (re_partial_q),
        .result(re_final)
    );

    emip_csa_tree #(.ROWS(4), .WIDTH(64), .LEFT(2)) u_im_final (
        .rows  (im_partial_q),
        .result(im_final)
    );

    assign re_sum = re_final[63:0];
    assign re_carry = re_final[127:64];
    assign im_sum = im_final[63:0];
    assign im_carry = im_final[127:64];

endmodule
