// Lane multipliers for proofs. Each keeps the operands that it registers, and its
// product register loads a free word. A proof that compares two copies ties their
// free words together whenever their operands agree, which any function of the
// operands satisfies.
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

    reg  [63:0]  x_q;
    reg  [63:0]  y_q;
    reg          negate_q;
    reg  [63:0]  constant_q;
    reg  [63:0]  addend_q;
    reg  [255:0] product_q;
    wire [255:0] free_word;

    free_sequence u_free_re_sum (.value(free_word[63:0]));
    free_sequence u_free_re_carry (.value(free_word[127:64]));
    free_sequence u_free_im_sum (.value(free_word[191:128]));
    free_sequence u_free_im_carry (.value(free_word[255:192]));

    always @(posedge x_clk)
        x_q <= {x_im, x_re};

    always @(posedge y_clk) begin
        y_q <= {y_im, y_re};
        negate_q <= negate;
        constant_q <= constant;
        addend_q <= addend;
    end

    always @(posedge clk)
        product_q <= free_word;

    wire [383:0] operands = {x_q, y_q, constant_q, addend_q, 63'd0, negate_q};

    assign {im_carry, im_sum, re_carry, re_sum} = product_q;

endmodule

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

    reg  [63:0]  z_q;
    reg  [31:0]  u_q;
    reg          conj_q;
    reg  [215:0] product_q;
    wire [255:0] free_word;

    free_sequence u_free_re_sum (.value(free_word[63:0]));
    free_sequence u_free_re_carry (.value(free_word[127:64]));
    free_sequence u_free_im_sum (.value(free_word[191:128]));
    free_sequence u_free_im_carry (.value(free_word[255:192]));

    always @(posedge operand_clk) begin
        z_q <= {z_im, z_re};
        u_q <= {u_im, u_re};
        conj_q <= conj;
    end

    always @(posedge clk)
        product_q <= {free_word[245:192], free_word[181:128], free_word[117:64], free_word[53:0]};

    wire [96:0] operands = {z_q, u_q, conj_q};

    assign {im_carry, im_sum, re_carry, re_sum} = product_q;

endmodule
