// Sample history in four banks. Every accepted sample is written into all four banks
// at once, and the engine reads the reference banks H2 and H3 for its regressor with
// a fixed latency of three cycles. A register read of one channel takes the next cycle
// in which its bank is neither written nor read by the engine.
module emip_history (
    input          clk,
    input          rst_n,

    // Sample write
    input          wr_en,
    input  [7:0]   wr_addr,
    input  [255:0] wr_data,

    // Engine reads
    input          eng_rd_en,
    input  [7:0]   eng_rd_addr,
    output [63:0]  eng_rd_h2,
    output [63:0]  eng_rd_h3,

    // Register reads, request held until the acknowledge
    input          reg_rd_req,
    input  [2:0]   reg_rd_channel,
    input  [7:0]   reg_rd_addr,
    output         reg_rd_ack,
    output [31:0]  reg_rd_data
);

    reg  [2:0]  reg_pipe_q;
    reg  [63:0] reg_word;
    wire [1:0]  reg_bank;
    wire        reg_bank_free;
    wire        reg_issue;
    wire [7:0]  coil_addr;
    wire [7:0]  reference_addr;
    wire [63:0] h0_rdata;
    wire [63:0] h1_rdata;
    wire [63:0] h2_rdata;
    wire [63:0] h3_rdata;

    // Arbitration
    assign reg_bank = reg_rd_channel[2:1];
    assign reg_bank_free = !wr_en && !(eng_rd_en && reg_bank[1]);
    assign reg_issue = reg_rd_req && reg_bank_free && (reg_pipe_q == 3'd0);
    assign coil_addr = wr_en ? wr_addr : reg_rd_addr;
    assign reference_addr = wr_en ? wr_addr : (eng_rd_en ? eng_rd_addr : reg_rd_addr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_pipe_q <= 3'd0;
        else
            reg_pipe_q <= {reg_pipe_q[1:0], reg_issue};
    end

    // Banks
    emip_sram_256x64 u_hist0 (
        .clk  (clk),
        .ren  (reg_issue && (reg_bank == 2'd0)),
        .wen  (wr_en),
        .addr (coil_addr),
        .wdata(wr_data[63:0]),
        .rdata(h0_rdata)
    );

    emip_sram_256x64 u_hist1 (
        .clk  (clk),
        .ren  (reg_issue && (reg_bank == 2'd1)),
        .wen  (wr_en),
        .addr (coil_addr),
        .wdata(wr_data[127:64]),
        .rdata(h1_rdata)
    );

    emip_sram_256x64 u_hist2 (
        .clk  (clk),
        .ren  (eng_rd_en || (reg_issue && (reg_bank == 2'd2))),
        .wen  (wr_en),
        .addr (reference_addr),
        .wdata(wr_data[191:128]),
        .rdata(h2_rdata)
    );

    emip_sram_256x64 u_hist3 (
        .clk  (clk),
        .ren  (eng_rd_en || (reg_issue && (reg_bank == 2'd3))),
        .wen  (wr_en),
        .addr (reference_addr),
        .wdata(wr_data[255:192]),
        .rdata(h3_rdata)
    );

    assign eng_rd_h2 = h2_rdata;
    assign eng_rd_h3 = h3_rdata;

    // Register read data
    // The channel is taken from the held request, and the word is used in the cycle it
    // arrives, because an engine read issued one cycle after ours replaces it.
    always @(*) begin
        case (reg_bank)
            2'd0: reg_word = h0_rdata;
            2'd1: reg_word = h1_rdata;
            2'd2: reg_word = h2_rdata;
            default: reg_word = h3_rdata;
        endcase
    end

    assign reg_rd_ack = reg_pipe_q[2];
    assign reg_rd_data = reg_rd_channel[0] ? reg_word[63:32] : reg_word[31:0];

endmodule
