// Kogge-Stone adder, a + b + carry_in modulo 2^WIDTH, for the sums that have to fit in
// one cycle after a carry-save tree or a wide select
module emip_prefix_adder #(
    parameter WIDTH = 64
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] half = a ^ b;
    wire [WIDTH-1:0] g [0:LEVELS];
    wire [WIDTH-1:0] p [0:LEVELS];

    // Bit generate and propagate, carry in folded into bit 0
    assign g[0] = (a & b) | {{(WIDTH-1){1'b0}}, half[0] & carry_in};
    assign p[0] = half;

    // Prefix levels
    genvar level;
    genvar i;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            localparam SPAN = 1 << level;

            for (i = 0; i < WIDTH; i = i + 1) begin : node
                if (i >= SPAN) begin : merge
                    assign g[level+1][i] = g[level][i] | (p[level][i] & g[level][i-SPAN]);
                    assign p[level+1][i] = p[level][i] & p[level][i-SPAN];
                end else begin : pass
                    assign g[level+1][i] = g[level][i];
                    assign p[level+1][i] = p[level][i];
                end
            end
        end
    endgenerate

    // Sum
    wire [WIDTH-1:0] carry = {g[LEVELS][WIDTH-2:0], carry_in};

    assign sum = half ^ carry;

endmodule
