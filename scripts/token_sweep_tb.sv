// Abandoned steps at every cycle of the abandonable window, on the original RTL and on a
// copy whose modules carry the prefix m92_, with every output compared in every cycle
module emip_token_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h003;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] STEP = 3'd2;
  localparam int OP_SWEEP = 1;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic [7:0] smp_clip = '0;
  logic smp_valid = 1'b0;
  logic seq_noise = 1'b0;
  logic seq_echo = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [127:0] cln_data [2];
  wire cln_valid [2];
  wire reg_ack [2];
  wire [31:0] reg_rdata [2];
  wire [7:0] scan_out [2];

  emip_top u_original (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .smp_data(smp_data), .smp_clip(smp_clip),
    .smp_valid(smp_valid), .seq_noise(seq_noise), .seq_echo(seq_echo), .cln_data(cln_data[0]),
    .cln_valid(cln_valid[0]), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .reg_req(reg_req),
    .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0]), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out[0])
  );

  m92_emip_top u_copy (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .smp_data(smp_data), .smp_clip(smp_clip),
    .smp_valid(smp_valid), .seq_noise(seq_noise), .seq_echo(seq_echo), .cln_data(cln_data[1]),
    .cln_valid(cln_valid[1]), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .reg_req(reg_req),
    .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1]), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out[1])
  );

  always #3.65 clk_core = ~clk_core;

  initial begin
    #2.7;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // Output compare and the kept tokens, counted by kind
  longint cycle = 0;
  int differences = 0;
  int cleaned = 0;
  int steps = 0;
  int abandons = 0;
  int kept = 0;
  int kept_kind [8];
  int kept_diagonal = 0;
  int kept_row_end = 0;
  int kept_last = 0;

  `define ORIGINAL u_original.u_engine.u_sequencer
  `define COPY u_copy.u_engine.u_sequencer

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n) begin
      if (cln_valid[0] !== cln_valid[1] || cln_data[0] !== cln_data[1] || reg_ack[0] !== reg_ack[1]
          || reg_rdata[0] !== reg_rdata[1] || scan_out[0] !== scan_out[1]) begin
        differences++;
        if (differences <= 10) begin
          $display("cycle %0d: cln_valid %b and %b, cln_data %h and %h, reg_ack %b and %b, reg_rdata %h and %h",
                   cycle, cln_valid[0], cln_valid[1], cln_data[0], cln_data[1], reg_ack[0], reg_ack[1],
                   reg_rdata[0], reg_rdata[1]);
        end
      end
      if (cln_valid[0]) cleaned++;
      if (`ORIGINAL.ev_step_done) steps++;
      if (`ORIGINAL.abandon) abandons++;
      if (`ORIGINAL.kill && `COPY.tok_valid[4]) begin
        kept++;
        kept_kind[`COPY.tok_op[4]]++;
        if (`COPY.tok_op[4] == OP_SWEEP) begin
          if (`COPY.tok_i[4] == `COPY.tok_j[4]) kept_diagonal++;
          if (`COPY.tok_j[4] == 5'd31) kept_row_end++;
          if (`COPY.tok_i[4] == 5'd31 && `COPY.tok_j[4] == 5'd31) kept_last++;
        end
      end
    end
  end

  // Stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1.0;
  endtask

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk_reg);
    #1.0;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge clk_reg); while (!reg_ack[0]);
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack[0]);
  endtask

  task automatic offer(input bit noise, input bit echo);
    for (int i = 0; i < 8; i++) smp_data[32*i +: 32] = $urandom;
    smp_clip = 8'd0;
    seq_noise = noise;
    seq_echo = echo;
    smp_valid = 1'b1;
    core_cycles(1);
    smp_valid = 1'b0;
    seq_noise = 1'($urandom);
    seq_echo = 1'($urandom);
    for (int i = 0; i < 8; i++) smp_data[32*i +: 32] = $urandom;
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (!(`ORIGINAL.state_q == IDLE && `ORIGINAL.ready && !`ORIGINAL.locked)) begin
      core_cycles(1);
      if (++waited > 5000) begin
        $display("SWEEP FAIL: the engine stayed busy for 5000 cycles");
        $finish;
      end
    end
  endtask

  // Noise samples until one starts a step
  task automatic start_step();
    for (int tries = 0; tries < 30; tries++) begin
      wait_idle();
      offer(1'b1, 1'b0);
      core_cycles(2);
      if (`ORIGINAL.state_q == STEP) return;
      core_cycles(600);
    end
    $display("SWEEP FAIL: no step started");
    $finish;
  endtask

  task automatic full_step();
    start_step();
    while (`ORIGINAL.state_q != IDLE) core_cycles(1);
  endtask

  // Counters and measurements, read in both copies by the same accesses
  task automatic read_status();
    for (logic [11:0] addr = 12'h004; addr <= 12'h00C; addr++) reg_access(1'b0, addr, '0);
  endtask

  initial begin
    int first;
    int last;
    int stride;
    int seed;
    if (!$value$plusargs("first=%d", first)) first = 128;
    if (!$value$plusargs("last=%d", last)) last = 1240;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 3;
    void'($urandom(seed));
    #20.0;
    rst_reg_n = 1'b1;
    #40.0;
    rst_core_n = 1'b1;
    core_cycles(10);
    wait_idle();
    reg_access(1'b1, ADDR_CONTROL, 32'h1A);

    // clean run, then one finished step so that both copies of the matrix hold data
    for (int i = 0; i < 8; i++) begin
      offer(1'b0, 1'b1);
      core_cycles(700);
    end
    full_step();

    // An echo sample or a restart d cycles after the start of a step, then two whole
    // steps and predictions that use what the abandoned step left behind
    for (int d = first; d <= last; d += stride) begin
      for (int restart = 0; restart < 2; restart++) begin
        if ($urandom_range(0, 7) == 0) reg_access(1'b1, ADDR_CONTROL, {27'd0, 1'b1, 4'($urandom_range(2, 14))});
        start_step();
        core_cycles(d - 3);
        if (restart == 0) begin
          offer(1'b0, 1'b1);
          // the next sample in the first cycle the prediction allows, or none
          case ($urandom_range(0, 2))
            0: begin wait_idle(); offer(1'b0, 1'b1); end
            1: begin wait_idle(); offer(1'b1, 1'b0); end
            default: ;
          endcase
        end else begin
          reg_access(1'b1, ADDR_COMMAND, 32'h1);
          wait_idle();
          for (int i = 0; i < 8; i++) begin
            offer(1'b0, 1'b1);
            core_cycles(80);
          end
        end
        wait_idle();
        full_step();
        wait_idle();
        offer(1'b0, 1'b1);
        full_step();
        wait_idle();
        offer(1'b0, 1'b1);
        core_cycles(100);
        read_status();
      end
      if (d % 100 == 0) $display("offset %0d: %0d kept tokens, %0d differences", d, kept, differences);
    end
    for (int i = 0; i < 256; i++) reg_access(1'b0, ADDR_WEIGHT + 12'(i), '0);

    $display("%0d steps abandoned, %0d kept tokens: %0d sweep (%0d diagonal, %0d row ends, %0d of element (31, 31)), %0d gain, %0d dot, %0d Newton p, %0d Newton y",
             abandons, kept, kept_kind[1], kept_diagonal, kept_row_end, kept_last, kept_kind[2], kept_kind[4],
             kept_kind[5], kept_kind[6]);
    $display("%0d steps finished, %0d cleaned outputs, %0d cycles, %0d cycles with an output difference",
             steps, cleaned, cycle, differences);
    if (differences == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL: the outputs differ");
    $finish;
  end
endmodule
