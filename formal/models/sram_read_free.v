// Single-port macro for proofs that leave the contents out. The output holds between
// reads and takes a free word at each read, which a proof on two copies ties together
// where the contents agree.
module sram_read_free #(
    parameter DATA = 64
) (
    input             clk,
    input             men,
    input             wen,
    input             ren,
    input  [DATA-1:0] din,
    output [DATA-1:0] dout
);

    wire [63:0]     free_word;
    wire [DATA-1:0] read_word = free_word[DATA-1:0];
    reg  [DATA-1:0] dout_q;

    free_sequence u_free_word (.value(free_word));

    always @(posedge clk)
        if (men && ren)
            dout_q <= wen ? din : read_word;

    assign dout = dout_q;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [5:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [5:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    sram_read_free #(.DATA(64)) u_model (
        .clk (A_CLK),
        .men (A_MEN),
        .wen (A_WEN),
        .ren (A_REN),
        .din (A_DIN),
        .dout(A_DOUT)
    );

    always @(*)
        assert (&A_BM && !A_BIST_EN);

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [47:0] A_DIN,
    input         A_DLY,
    output [47:0] A_DOUT,
    input  [47:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [47:0] A_BIST_DIN,
    input  [47:0] A_BIST_BM
);

    sram_read_free #(.DATA(48)) u_model (
        .clk (A_CLK),
        .men (A_MEN),
        .wen (A_WEN),
        .ren (A_REN),
        .din (A_DIN),
        .dout(A_DOUT)
    );

    always @(*)
        assert (&A_BM && !A_BIST_EN);

endmodule
