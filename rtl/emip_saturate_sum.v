// Symmetric saturation of (a + b) >> SHIFT to OUT bits, with the range check beside the
// adder rather than after it. The top bits of a sum are all zeros (or all ones) exactly
// when, bit by bit, the carry each of them needs is the carry the bit below makes, and
// that is known from a and b without the carry chain. Only the lowest sum bit of each
// checked field is waited for.
module emip_saturate_sum #(
    parameter IN    = 44,
    parameter OUT   = 32,
    parameter SHIFT = 0
) (
    input  [IN-1:0]  a,
    input  [IN-1:0]  b,
    output [OUT-1:0] result
);

    localparam TOP = SHIFT + OUT - 1;

    wire [IN-1:0] sum;

    emip_prefix_adder #(.WIDTH(IN)) u_adder (
        .a       (a),
        .b       (b),
        .carry_in(1'b0),
        .sum     (sum)
    );

    // A zero sum bit needs a carry in of a ^ b, and then carries out a | b. A one bit
    // needs a carry in of ~(a ^ b), and then carries out a & b.
    wire [IN-1:0] half = a ^ b;
    wire [IN-1:1] zero_chain = ~(half[IN-1:1] ^ (a[IN-2:0] | b[IN-2:0]));
    wire [IN-1:1] ones_chain = half[IN-1:1] ^ (a[IN-2:0] & b[IN-2:0]);

    // Bits IN-1 to TOP all equal, and bits TOP-1 to SHIFT not all zero for a negative sum
    wire top_zero = (&zero_chain[IN-1:TOP+1]) && !sum[TOP];
    wire top_ones = (&ones_chain[IN-1:TOP+1]) && sum[TOP];
    wire low_zero = (&zero_chain[TOP-1:SHIFT+1]) && !sum[SHIFT];
    wire fits = top_zero || (top_ones && !low_zero);

    wire           negative = sum[IN-1];
    wire [OUT-1:0] limit = {negative, {(OUT-2){~negative}}, 1'b1};

    assign result = fits ? sum[TOP:SHIFT] : limit;

endmodule
