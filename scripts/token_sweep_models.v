// Kit cells in the RTL, by their Liberty functions, for the token sweep

// Integrated clock gate with scan enable: a latch, open while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
    output GCLK;
    input  GATE;
    input  SCE;
    input  CLK;

    reg enable;

    always @(*) begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (X, A0, A1, S);
    output X;
    input  A0;
    input  A1;
    input  S;

    assign X = S ? A1 : A0;

endmodule
