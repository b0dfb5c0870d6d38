// Symmetric saturation of a signed value to OUT bits
module emip_saturate #(
    parameter IN  = 44,
    parameter OUT = 32
) (
    input  [IN-1:0]  value,
    output [OUT-1:0] result
);

    wire             negative = value[IN-1];
    wire [IN-OUT:0]  top = value[IN-1:OUT-1];
    wire             fits = negative ? (&top && |value[OUT-2:0]) : ~|top;
    wire [OUT-1:0]   limit = {negative, {(OUT-2){~negative}}, 1'b1};

    assign result = fits ? value[OUT-1:0] : limit;

endmodule
