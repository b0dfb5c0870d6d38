// Carry-save reduction of ROWS addends to LEFT rows of the same sum, modulo 2^WIDTH.
// Each level packs the rows in threes into full adders, and the module instantiates
// itself for the rows that remain until LEFT or fewer are left.
module emip_csa_tree #(
    parameter ROWS  = 3,
    parameter WIDTH = 8,
    parameter LEFT  = 2
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [LEFT*WIDTH-1:0] result
);

    localparam GROUPS = ROWS / 3;
    localparam REST = ROWS % 3;
    localparam NEXT = 2 * GROUPS + REST;

    genvar g;

    generate
        if (ROWS == LEFT) begin : done
            assign result = rows;
        end else if (ROWS < LEFT) begin : padded
            assign result = {{((LEFT-ROWS)*WIDTH){1'b0}}, rows};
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
                .WIDTH(WIDTH),
                .LEFT (LEFT)
            ) u_next (
                .rows  (reduced),
                .result(result)
            );
        end
    endgenerate

endmodule
