// Radix-4 Booth partial products of one signed product a * b, as WIDTH-bit rows for
// a carry-save tree. Rows carry the usual sign-extension prefix (~s s s on the first
// row, 1 ~s on the others), and the negation bit of each digit sits in the free bits
// of the next row. The negation bit of the last digit is left to the caller. The
// negate input flips every digit to give -a * b.
module emip_booth_rows #(
    parameter N     = 32,
    parameter M     = 32,
    parameter WIDTH = 64
) (
    input  [N-1:0]             a,
    input  [M-1:0]             b,
    input                      negate,
    output [(M/2)*WIDTH-1:0]   rows,
    output                     last_negative
);

    localparam DIGITS = M / 2;

    wire [N:0]       single = {a[N-1], a};
    wire [N:0]       double = {a, 1'b0};
    wire [M:0]       window = {b, 1'b0};
    wire [DIGITS:0]  negative;

    assign negative[0] = 1'b0;

    genvar k;

    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : digit
            wire [2:0]       bits = window[2*k+2:2*k];
            wire             one = bits[1] ^ bits[0];
            wire             two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            wire [N:0]       chosen = ({(N+1){one}} & single) | ({(N+1){two}} & double);
            wire [N:0]       product = chosen ^ {(N+1){negative[k+1]}};
            wire [WIDTH-1:0] row;
            localparam SPARE = WIDTH - N - 4;

            assign negative[k+1] = bits[2] ^ negate;

            // The last row also carries the ones of the sign constant above bit N + M.
            if (k == 0) begin : first
                assign row = {{(SPARE+1){1'b0}}, ~product[N], product[N], product[N], product[N-1:0]};
            end else if (k == DIGITS - 1 && WIDTH > N + M) begin : last
                assign row = {{(M-4){1'b0}}, {(WIDTH-N-M){1'b1}}, 1'b1, ~product[N], product[N-1:0], 1'b0, negative[k]};
            end else begin : middle
                assign row = {{SPARE{1'b0}}, 1'b1, ~product[N], product[N-1:0], 1'b0, negative[k]};
            end

            if (k == 0) begin : place_first
                assign rows[0 +: WIDTH] = row;
            end else begin : place
                assign rows[k*WIDTH +: WIDTH] = row << (2 * k - 2);
            end
        end
    endgenerate

    assign last_negative = negative[DIGITS];

endmodule
