// Macro model for proofs whose anyconst and anyseq registers read_slang ties to zero
module sram_watch #(
    parameter ADDR = 6,
    parameter DATA = 64
) (
    input             clk,
    input             men,
    input             wen,
    input             ren,
    input  [ADDR-1:0] addr,
    input  [DATA-1:0] din,
    output [DATA-1:0] dout
);

    (* anyconst *) reg [ADDR-1:0] watch_addr;
    (* anyconst *) reg [DATA-1:0] watch_init;
    (* anyseq *)   reg [DATA-1:0] other_word;

    reg             written;
    reg  [DATA-1:0] word_q;
    reg  [DATA-1:0] dout_q;
    wire [DATA-1:0] word = written ? word_q : watch_init;
    wire            watched = addr == watch_addr;

    initial written = 1'b0;

    always @(posedge clk) begin
        if (men && wen) begin
            if (watched) begin
                word_q <= din;
                written <= 1'b1;
            end
            if (ren)
                dout_q <= din;
        end else if (men && ren) begin
            dout_q <= watched ? word : other_word;
        end
    end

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

    sram_watch #(.ADDR(6), .DATA(64)) u_model (
        .clk (A_CLK),
        .men (A_MEN),
        .wen (A_WEN),
        .ren (A_REN),
        .addr(A_ADDR),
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

    sram_watch #(.ADDR(8), .DATA(48)) u_model (
        .clk (A_CLK),
        .men (A_MEN),
        .wen (A_WEN),
        .ren (A_REN),
        .addr(A_ADDR),
        .din (A_DIN),
        .dout(A_DOUT)
    );

    always @(*)
        assert (&A_BM && !A_BIST_EN);

endmodule
