// Radix-4 Booth partial products of one signed product a * b, as WIDTH-bit rows for a
// carry-save tree, from the registered digits of b. Rows carry the usual sign-extension
// prefix (~s s s on the first row, 1 ~s on the others), and the negation bit of each
// digit sits in the free bits of the next row. The negation bit of the last digit is
// left to the caller. To bound the fanout of the operand registers, each digit comes
// in SELECT_COPIES copies, with copy n driving the n-th slice of the row bits, and a
// comes in OPERAND_COPIES copies, with copy n serving the n-th slice of the digits.
module emip_booth_rows #(
    parameter N              = 32,
    parameter M              = 32,
    parameter WIDTH          = 64,
    parameter SELECT_COPIES  = 2,
    parameter OPERAND_COPIES = 1
) (
    input  [OPERAND_COPIES*N-1:0]     a,
    input  [SELECT_COPIES*(M/2)-1:0]  one,
    input  [SELECT_COPIES*(M/2)-1:0]  two,
    input  [SELECT_COPIES*(M/2)-1:0]  negative,
    output [(M/2)*WIDTH-1:0]          rows,
    output                            last_negative
);

    localparam DIGITS = M / 2;

    genvar k;
    genvar i;

    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : digit
            localparam SPARE = WIDTH - N - 4;
            localparam OPERAND = (k * OPERAND_COPIES) / DIGITS;

            wire [N-1:0]     multiplicand = a[OPERAND*N +: N];
            wire [N:0]       single = {multiplicand[N-1], multiplicand};
            wire [N:0]       double = {multiplicand, 1'b0};
            wire [N:0]       product;
            wire [WIDTH-1:0] row;

            for (i = 0; i <= N; i = i + 1) begin : column
                localparam COPY = (i * SELECT_COPIES) / (N + 1);
                localparam SELECT = COPY * DIGITS + k;

                wire chosen = (one[SELECT] & single[i]) | (two[SELECT] & double[i]);

                assign product[i] = chosen ^ negative[SELECT];
            end

            // The last row also carries the ones of the sign constant above bit N + M.
            if (k == 0) begin : first
                assign row = {{(SPARE+1){1'b0}}, ~product[N], product[N], product[N], product[N-1:0]};
            end else if (k == DIGITS - 1 && WIDTH > N + M) begin : last
                assign row = {{(M-4){1'b0}}, {(WIDTH-N-M){1'b1}}, 1'b1, ~product[N], product[N-1:0], 1'b0, negative[k-1]};
            end else begin : middle
                assign row = {{SPARE{1'b0}}, 1'b1, ~product[N], product[N-1:0], 1'b0, negative[k-1]};
            end

            if (k == 0) begin : place_first
                assign rows[0 +: WIDTH] = row;
            end else begin : place
                assign rows[k*WIDTH +: WIDTH] = row << (2 * k - 2);
            end
        end
    endgenerate

    assign last_negative = negative[DIGITS-1];

endmodule
