// Single-port SRAM 256x48 with launch and capture flops at the macro
module emip_sram_256x48 (
    input         clk,
    input         ren,
    input         wen,
    input  [7:0]  addr,
    input  [47:0] wdata,
    output [47:0] rdata
);

    reg         ren_q;
    reg         wen_q;
    reg  [7:0]  addr_q;
    reg  [47:0] wdata_q;
    reg  [47:0] rdata_q;
    wire [47:0] dout;

    // Launch
    always @(posedge clk) begin
        ren_q <= ren;
        wen_q <= wen;
        addr_q <= addr;
        wdata_q <= wdata;
    end

    // Capture
    // The macro holds its output between reads, so the capture flops can load every
    // cycle and rdata stays valid until the next read.
    always @(posedge clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (ren_q | wen_q),
        .A_WEN      (wen_q),
        .A_REN      (ren_q),
        .A_ADDR     (addr_q),
        .A_DIN      (wdata_q),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({48{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (48'd0),
        .A_BIST_BM  (48'd0)
    );

    // Port use
    always @(posedge clk) begin
        assert (!(ren && wen));
    end

endmodule
