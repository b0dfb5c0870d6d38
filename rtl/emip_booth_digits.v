// Radix-4 Booth digits of a signed multiplier b, each as a magnitude select (one or two
// times the multiplicand) and a sign. With negate high every sign flips, which gives
// the digits of -b.
module emip_booth_digits #(
    parameter M = 32
) (
    input  [M-1:0]   b,
    input            negate,
    output [M/2-1:0] one,
    output [M/2-1:0] two,
    output [M/2-1:0] negative
);

    localparam DIGITS = M / 2;

    wire [M:0] window = {b, 1'b0};

    genvar k;

    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : digit
            wire [2:0] bits = window[2*k+2:2*k];

            assign one[k] = bits[1] ^ bits[0];
            assign two[k] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            assign negative[k] = bits[2] ^ negate;
        end
    endgenerate

endmodule
