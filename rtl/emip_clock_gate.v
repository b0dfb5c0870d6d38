// Clock gate on the kit's scan-enabled latch cell
module emip_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK (clk),
        .GATE(enable),
        .SCE (test_enable),
        .GCLK(gclk)
    );

endmodule
