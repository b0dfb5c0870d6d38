// Vector banks V0 and V1, each holding pi at words 0 to 31 and k at words 32 to 63.
// Requests name the bank of the step's vector select s (self) or the other bank, and
// the select maps them onto V0 and V1.
module emip_vectors (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         select,
    input         clear,
    input  [5:0]  clear_addr,
    input         read_self,
    input  [5:0]  read_self_addr,
    input         read_other,
    input  [5:0]  read_other_addr,
    input         write_self,
    input  [5:0]  write_self_addr,
    input  [63:0] write_self_data,
    input         write_other,
    input  [5:0]  write_other_addr,
    input  [63:0] write_other_data,
    output [63:0] self_word,
    output [63:0] other_word
);

    wire        gclk;
    reg  [1:0]  busy_q;
    wire        request = clear || read_self || read_other || write_self || write_other;
    wire [63:0] rdata0;
    wire [63:0] rdata1;

    // The capture flops load two cycles after a request, so the gate stays open for
    // two more cycles.
    emip_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (request || (|busy_q)),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            busy_q <= 2'd0;
        else
            busy_q <= {busy_q[0], request};
    end

    // Bank requests
    wire        read0 = select ? read_other : read_self;
    wire        read1 = select ? read_self : read_other;
    wire        write0 = clear || (select ? write_other : write_self);
    wire        write1 = clear || (select ? write_self : write_other);
    wire [5:0]  read0_addr = select ? read_other_addr : read_self_addr;
    wire [5:0]  read1_addr = select ? read_self_addr : read_other_addr;
    wire [5:0]  write0_addr = clear ? clear_addr : (select ? write_other_addr : write_self_addr);
    wire [5:0]  write1_addr = clear ? clear_addr : (select ? write_self_addr : write_other_addr);
    wire [63:0] write0_data = clear ? 64'd0 : (select ? write_other_data : write_self_data);
    wire [63:0] write1_data = clear ? 64'd0 : (select ? write_self_data : write_other_data);

    emip_sram_64x64 u_vec0 (
        .clk  (gclk),
        .ren  (read0),
        .wen  (write0),
        .addr (read0 ? read0_addr : write0_addr),
        .wdata(write0_data),
        .rdata(rdata0)
    );

    emip_sram_64x64 u_vec1 (
        .clk  (gclk),
        .ren  (read1),
        .wen  (write1),
        .addr (read1 ? read1_addr : write1_addr),
        .wdata(write1_data),
        .rdata(rdata1)
    );

    assign self_word = select ? rdata1 : rdata0;
    assign other_word = select ? rdata0 : rdata1;

endmodule
