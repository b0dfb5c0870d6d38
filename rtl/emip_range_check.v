// Tells whether a + b + carry_in lies between two bounds, without forming the sum
// first. The bounds come as the addends -high - 1 and -low, so that each test is the
// sign of a three-operand sum.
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

    wire [2*WIDTH-1:0] high_rows;
    wire [2*WIDTH-1:0] low_rows;
    wire [WIDTH-1:0]   high_sum;
    wire [WIDTH-1:0]   low_sum;

    // a + b - high - 1 is negative below the upper bound
    emip_csa_tree #(.ROWS(3), .WIDTH(WIDTH), .LEFT(2)) u_high_tree (
        .rows  ({a, b, high_addend}),
        .result(high_rows)
    );

    emip_prefix_adder #(.WIDTH(WIDTH)) u_high_adder (
        .a       (high_rows[WIDTH-1:0]),
        .b       (high_rows[2*WIDTH-1:WIDTH]),
        .carry_in(carry_in),
        .sum     (high_sum)
    );

    // a + b - low is not negative above the lower bound
    emip_csa_tree #(.ROWS(3), .WIDTH(WIDTH), .LEFT(2)) u_low_tree (
        .rows  ({a, b, low_addend}),
        .result(low_rows)
    );

    emip_prefix_adder #(.WIDTH(WIDTH)) u_low_adder (
        .a       (low_rows[WIDTH-1:0]),
        .b       (low_rows[2*WIDTH-1:WIDTH]),
        .carry_in(carry_in),
        .sum     (low_sum)
    );

    assign in_range = high_sum[WIDTH-1] && !low_sum[WIDTH-1];

endmodule
