// Adders and carry-save trees for proofs. Each returns a free word, which a proof on
// two copies ties together whenever the operands agree, as any function of them would.
module emip_prefix_adder #(
    parameter WIDTH = 64
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum
);

    wire [63:0]        free_word;
    wire [2*WIDTH:0]   operands = {a, b, carry_in};

    free_sequence u_free_word (.value(free_word));

    assign sum = free_word[WIDTH-1:0];

endmodule

module emip_range_check #(
    parameter WIDTH = 44
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    input  [WIDTH-1:0] high_addend,
    input  [WIDTH-1:0] low_addend,
    output             in_range
);

    wire [63:0]        free_word;
    wire [4*WIDTH:0]   operands = {a, b, high_addend, low_addend, carry_in};

    free_sequence u_free_word (.value(free_word));

    assign in_range = free_word[0];

endmodule

module emip_csa_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 64,
    parameter LEFT = 2
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [LEFT*WIDTH-1:0] result
);

    wire [ROWS*WIDTH-1:0] operands = rows;
    wire [127:0]          free_word;

    free_sequence u_free_low (.value(free_word[63:0]));
    free_sequence u_free_high (.value(free_word[127:64]));

    assign result = free_word[LEFT*WIDTH-1:0];

endmodule
