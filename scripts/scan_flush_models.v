// Cell models that read_liberty leaves out, for the scan flush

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
