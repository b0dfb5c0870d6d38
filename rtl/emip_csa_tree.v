// Carry-save reduction of ROWS addends to a sum and a carry word, modulo 2^WIDTH.
// Each level packs the rows in threes into full adders, and the module instantiates
// itself for the rows that remain until two are left.
module emip_csa_tree #(
    parameter ROWS  = 3,
    parameter WIDTH = 8
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    localparam GROUPS = ROWS / 3;
    localparam REST = ROWS % 3;
    localparam NEXT = 2 * GROUPS + REST;

    genvar g;

    generate
        if (ROWS == 1) begin : single
            assign sum = rows;
            assign carry = {WIDTH{1'b0}};
        end else if (ROWS == 2) begin : pair
            assign sum = rows[WIDTH-1:0];
            assign carry = rows[2*WIDTH-1:WIDTH];
        end else begin : level
            wire [NEXT*WIDTH-1:0] reduced;

            for (g = 0; g < GROUPS; g = g + 1) begin : adder
                wire [WIDTH-1:0] a = rows[(3*g)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = rows[(3*g+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = rows[(3*g+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] half = a ^ b;
                wire [WIDTH-1:0] majority = (a & b) | (half & c);

                assign reduced[(2*g)*WIDTH +: WIDTH] = half ^ c;
                assign reduced[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            if (REST > 0) begin : rest
                assign reduced[(2*GROUPS)*WIDTH +: REST*WIDTH] = rows[(3*GROUPS)*WIDTH +: REST*WIDTH];
            end

            emip_csa_tree #(
                .ROWS (NEXT),
                .WIDTH(WIDTH)
            ) u_next (
                .rows (reduced),
                .sum  (sum),
                .carry(carry)
            );
        end
    endgenerate

endmodule
