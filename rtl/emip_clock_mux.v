// Clock select on a kit cell
module emip_clock_mux (
    input  clk_a,
    input  clk_b,
    input  select,
    output clk_out
);

    sg13g2_mux2_1 u_cell (
        .A0(clk_a),
        .A1(clk_b),
        .S (select),
        .X (clk_out)
    );

endmodule
