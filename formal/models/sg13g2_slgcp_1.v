// Clock gate cell of the kit as its Liberty function describes it (latch_posedge_precontrol)
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg open;

    always @(*)
        if (!CLK)
            open = GATE | SCE;

    assign GCLK = CLK & open;

endmodule
