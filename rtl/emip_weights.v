// Weight banks W0 (coils 0 and 1) and W1 (coils 2 and 3), word 32 (c mod 2) + j. The
// engine always has the banks first. A register-map read waits for a cycle in which
// its bank is neither read nor written, and it is answered four cycles later.
module emip_weights (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         ready,

    // Engine
    input         clear,
    input  [5:0]  clear_addr,
    input         read_pass,
    input  [1:0]  read_pass_coil,
    input  [4:0]  read_pass_index,
    input         read_both,
    input         read_both_half,
    input  [4:0]  read_both_index,
    input         write,
    input  [1:0]  write_coil,
    input  [4:0]  write_index,
    input  [63:0] write_data,
    output [63:0] w0_word,
    output [63:0] w1_word,
    output [63:0] pass_word,

    // Register map
    input         host_req,
    input  [6:0]  host_addr,
    output        host_ack,
    output [63:0] host_data
);

    wire        gclk;
    reg  [2:0]  busy_q;
    reg  [2:0]  pass_bank_q;
    reg  [63:0] pass_word_q;
    reg  [2:0]  host_pipe_q;
    reg         host_busy_q;
    reg         host_ack_q;
    reg  [63:0] host_data_q;
    wire [63:0] rdata0;
    wire [63:0] rdata1;

    // Engine requests per bank
    wire        engine_read0 = read_both || (read_pass && !read_pass_coil[1]);
    wire        engine_read1 = read_both || (read_pass && read_pass_coil[1]);
    wire        engine_write0 = clear || (write && !write_coil[1]);
    wire        engine_write1 = clear || (write && write_coil[1]);
    wire [5:0]  read_addr = read_both ? {read_both_half, read_both_index} : {read_pass_coil[0], read_pass_index};
    wire [5:0]  write_addr = clear ? clear_addr : {write_coil[0], write_index};
    wire [63:0] wdata = clear ? 64'd0 : write_data;

    // Register-map read
    wire        host_bank = host_addr[6];
    wire        host_bank_free = host_bank ? !(engine_read1 || engine_write1) : !(engine_read0 || engine_write0);
    wire        host_issue = host_req && ready && !host_busy_q && host_bank_free;
    wire        request = engine_read0 || engine_read1 || engine_write0 || engine_write1 || host_issue;

    emip_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (request || (|busy_q) || host_busy_q),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 3'd0;
            host_pipe_q <= 3'd0;
            host_busy_q <= 1'b0;
            host_ack_q <= 1'b0;
        end else begin
            busy_q <= {busy_q[1:0], request};
            host_pipe_q <= {host_pipe_q[1:0], host_issue};
            host_ack_q <= host_pipe_q[2];
            if (host_issue)
                host_busy_q <= 1'b1;
            else if (host_ack_q)
                host_busy_q <= 1'b0;
        end
    end

    // Banks
    emip_sram_64x64 u_wgt0 (
        .clk  (gclk),
        .ren  (engine_read0 || (host_issue && !host_bank)),
        .wen  (engine_write0),
        .addr ((engine_read0 || engine_write0) ? (engine_read0 ? read_addr : write_addr) : host_addr[5:0]),
        .wdata(wdata),
        .rdata(rdata0)
    );

    emip_sram_64x64 u_wgt1 (
        .clk  (gclk),
        .ren  (engine_read1 || (host_issue && host_bank)),
        .wen  (engine_write1),
        .addr ((engine_read1 || engine_write1) ? (engine_read1 ? read_addr : write_addr) : host_addr[5:0]),
        .wdata(wdata),
        .rdata(rdata1)
    );

    assign w0_word = rdata0;
    assign w1_word = rdata1;

    // Weight-pass read bus
    always @(posedge gclk) begin
        pass_bank_q <= {pass_bank_q[1:0], read_pass_coil[1]};
        pass_word_q <= pass_bank_q[2] ? rdata1 : rdata0;
    end

    assign pass_word = pass_word_q;

    // Register-map answer
    always @(posedge gclk) begin
        if (host_pipe_q[2])
            host_data_q <= host_bank ? rdata1 : rdata0;
    end

    assign host_ack = host_ack_q;
    assign host_data = host_data_q;

endmodule
