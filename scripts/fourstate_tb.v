// Four-state reset check: no control output of emip_top is unknown after reset
`timescale 1ns/1ps
module emip_fourstate_tb;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg [255:0] smp_data = 256'd0;
  reg [7:0] smp_clip = 8'd0;
  reg smp_valid = 1'b0;
  reg seq_noise = 1'b0;
  reg seq_echo = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [127:0] cln_data;
  wire cln_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  integer apply_reset;
  integer cycle;
  integer unknown;

  emip_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .smp_data(smp_data), .smp_clip(smp_clip), .smp_valid(smp_valid),
    .seq_noise(seq_noise), .seq_echo(seq_echo),
    .cln_data(cln_data), .cln_valid(cln_valid),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #3.65 clk_core = ~clk_core;
  always #10.0 clk_reg = ~clk_reg;

  // watch every control output from the first edge after reset release
  always @(posedge clk_core) begin
    if (cycle >= 0) begin
      if (^{cln_valid, reg_ack, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at cycle %0d: cln_valid=%b reg_ack=%b scan_out=%b", cycle, cln_valid, reg_ack, scan_out);
      end
      cycle = cycle + 1;
    end
  end

  initial begin
    if (!$value$plusargs("reset=%d", apply_reset))
      apply_reset = 1;
    cycle = -1;
    unknown = 0;

    // minimum-length resets, both domains
    #1;
    if (apply_reset) begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    #60;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    cycle = 0;

    // one register read and one echo sample after initialization
    repeat (400) @(posedge clk_core);
    @(posedge clk_reg);
    reg_addr <= 12'h004;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    @(posedge clk_core);
    smp_data <= {8{32'h1234_0567}};
    seq_echo <= 1'b1;
    smp_valid <= 1'b1;
    @(posedge clk_core);
    smp_valid <= 1'b0;
    seq_echo <= 1'b0;
    repeat (200) @(posedge clk_core);

    if (unknown == 0)
      $display("FOURSTATE PASS after %0d cycles", cycle);
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

  // a lost handshake must not hang the check
  initial begin
    #200000;
    $display("FOURSTATE FAIL: time-out");
    $finish;
  end

endmodule
