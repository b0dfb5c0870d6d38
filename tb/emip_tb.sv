// Self-checking top-level testbench of Cowberry-EMIP
module emip_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_INIT_SCALE = 12'h002;
  localparam logic [11:0] ADDR_COMMAND = 12'h003;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STEP_COUNT = 12'h005;
  localparam logic [11:0] ADDR_ABANDON_COUNT = 12'h006;
  localparam logic [11:0] ADDR_STEP_CYCLES = 12'h007;
  localparam logic [11:0] ADDR_TURNAROUND_CYCLES = 12'h008;
  localparam logic [11:0] ADDR_PREDICT_CYCLES = 12'h009;
  localparam logic [11:0] ADDR_ECHO_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h00B;
  localparam logic [11:0] ADDR_HIST_POINTER = 12'h00C;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam logic [11:0] ADDR_HISTORY = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h454D_4950;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_001A;
  localparam logic [31:0] INIT_SCALE_RESET = 32'h0004_0000;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0010;

  // limits
  localparam int ECHO_LATENCY_LIMIT = 96;
  localparam int SAMPLE_PERIOD = 685;
  localparam int MIN_SPACING = 680;
  localparam int REG_TIMEOUT = 600;
  localparam int READY_TIMEOUT = 40000;
  localparam int FAIL_LIMIT = 20;
  localparam int MAX_EVENTS = 65536;
  localparam int MAX_OUTPUTS = 32768;
  localparam longint STRETCH_CYCLES = 40000;

  // fill words that show a short vector file
  localparam logic [287:0] EVENT_FILL = {16'd0, 4'hE, 12'd0, 256'd0};
  localparam logic [127:0] CLN_FILL = {4{32'hC1EA_F111}};
  localparam logic [31:0] WEIGHT_FILL = 32'h5A5A_F111;
  localparam logic [31:0] META_FILL = 32'hDEAD_0000;
  localparam logic [127:0] IDEAL_FILL = {4{32'h1DEA_F111}};
  localparam logic [31:0] FIGURE_FILL = 32'hF16E_0000;
  localparam logic [127:0] FLOAT_FILL = {4{32'hF10A_F111}};
  localparam logic [31:0] DEPARTURE_FILL = 32'hDE9A_0000;
  localparam logic [31:0] STATUS_FILL = 32'h57A7_0000;

  // figures that a case folder must carry
  localparam int NEED_REJECTION = 1;
  localparam int NEED_DEPARTURE = 2;
  localparam int NEED_STATUS = 4;

  // reset trial kinds
  localparam int KIND_BOTH = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_REG = 2;

  // run settings
  real core_period = 7.30;
  real reg_period = 20.0;
  real reg_phase = 2.718;
  real core_skew = 1.825;
  real reg_skew = 3.0;
  real reset_length = 21.9;
  bit reg_clock_on = 1'b1;
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  realtime watchdog_limit = 10.0e6;
  bit test_started = 1'b0;
  int fail_count = 0;

  // design ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [255:0] smp_data = '0;
  logic [7:0] smp_clip = '0;
  logic smp_valid = 1'b0;
  logic seq_noise = 1'b0;
  logic seq_echo = 1'b0;
  wire [127:0] cln_data;
  wire cln_valid;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  emip_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_clip   (smp_clip),
    .smp_valid  (smp_valid),
    .seq_noise  (seq_noise),
    .seq_echo   (seq_echo),
    .cln_data   (cln_data),
    .cln_valid  (cln_valid),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // reporting
  function automatic void fail(input string what);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d misses", test_name, fail_count);
      $finish;
    end
  endfunction

  // A port rule is reported at its first miss and counted after that, so that one
  // systematic miss does not end the run before the other checks.
  int rule_misses [string];

  function automatic void port_fail(input string rule, input string detail);
    if (!rule_misses.exists(rule)) begin
      rule_misses[rule] = 0;
      fail({rule, detail});
    end
    rule_misses[rule]++;
  endfunction

  task automatic finish_run();
    foreach (rule_misses[rule]) begin
      if (rule_misses[rule] > 1) $display("BENCH FAIL: %s, %0d times", rule, rule_misses[rule]);
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses in %s", fail_count, test_name);
    end
    $finish;
  endtask

  // A ?: between string literals pads the shorter arm to the longer, hence the casts.
  function automatic string access_name(input bit we);
    return we ? string'("write") : string'("read");
  endfunction

  function automatic logic [255:0] random_sample();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Core side monitor

  typedef struct {
    longint cycle;
    logic [127:0] coils;
    bit coil_check;
  } echo_entry_t;

  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  longint last_sample_cycle = -100000;
  longint last_cln_cycle = -100;
  longint core_low_cycle = 0;
  realtime core_release_time = 0.0;
  bit monitors_on = 1'b0;
  bit smp_eligible = 1'b0;
  bit smp_coil_check = 1'b0;
  bit cln_zero_expected = 1'b1;
  bit compare_outputs = 1'b0;
  int expected_outputs = 0;
  int cln_count = 0;
  int cln_total = 0;
  int echo_latency_max = 0;
  echo_entry_t echo_window[$];

  logic [287:0] case_events [0:MAX_EVENTS-1];
  logic [127:0] expect_cln [0:MAX_OUTPUTS-1];
  logic [31:0] expect_weights [0:255];
  logic [31:0] expect_meta [0:7];
  logic [127:0] expect_ideal [0:MAX_OUTPUTS-1];
  logic [31:0] expect_figure [0:7];
  logic [127:0] expect_float [0:MAX_OUTPUTS-1];
  logic [31:0] expect_departure [0:7];
  logic [31:0] expect_status [0:7];

  // rejection sums, in squared output LSB
  bit measure_rejection = 1'b0;
  longint interference_power = 0;
  longint residual_power = 0;
  int residual_count = 0;

  // departure from float64 RLS, in squared output LSB
  bit measure_departure = 1'b0;
  longint departure_power = 0;
  int departure_count = 0;

  bit require_status = 1'b0;
  logic [31:0] final_status = '0;

  function automatic longint squared_distance(input logic [127:0] word, input logic [127:0] ideal);
    longint sum;
    longint difference;
    sum = 0;
    for (int part = 0; part < 8; part++) begin
      difference = longint'($signed(word[16*part +: 16])) - longint'($signed(ideal[16*part +: 16]));
      sum += difference * difference;
    end
    return sum;
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  function automatic void check_output();
    echo_entry_t entry;
    int latency;
    if (last_cln_cycle == core_cycle - 1) port_fail("cln_valid high in two consecutive cycles", "");
    last_cln_cycle = core_cycle;
    cln_zero_expected = 1'b0;
    if (echo_window.size() == 0) begin
      port_fail($sformatf("cln_valid with no echo sample offered in the previous %0d cycles",
                          ECHO_LATENCY_LIMIT), "");
    end else begin
      entry = echo_window.pop_front();
      latency = int'(core_cycle - entry.cycle);
      if (latency > echo_latency_max) echo_latency_max = latency;
      if (entry.coil_check && cln_data !== entry.coils) begin
        fail($sformatf("cleaned output %h differs from the coil samples %h while the weights are zero",
                       cln_data, entry.coils));
      end
    end
    if (compare_outputs) begin
      if (cln_count >= expected_outputs) begin
        fail($sformatf("cleaned output %0d is beyond the %0d that the model expects",
                       cln_count, expected_outputs));
      end else begin
        if (cln_data !== expect_cln[cln_count]) begin
          fail($sformatf("cleaned output %0d is %h, the model gives %h",
                         cln_count, cln_data, expect_cln[cln_count]));
        end
        if (measure_rejection) begin
          residual_power += squared_distance(cln_data, expect_ideal[cln_count]);
          residual_count++;
        end
        if (measure_departure) begin
          departure_power += squared_distance(cln_data, expect_float[cln_count]);
          departure_count++;
        end
      end
    end
    cln_count++;
    cln_total++;
  endfunction

  always @(negedge clk_core) begin
    if (monitors_on) begin
      while (echo_window.size() != 0 &&
             core_cycle - echo_window[0].cycle > longint'(ECHO_LATENCY_LIMIT)) begin
        void'(echo_window.pop_front());
      end

      if (!rst_core_n) begin
        cln_zero_expected = 1'b1;
        core_low_cycle = core_cycle;
        if (cln_valid) port_fail("cln_valid high while rst_core_n is low", "");
      end

      // cln_data is judged from the cycle after the reset synchronizer has released
      if (cln_valid) begin
        check_output();
      end else if (cln_zero_expected && core_cycle - core_low_cycle > 3 && cln_data !== '0) begin
        port_fail("cln_data not zero after reset, before any cleaned output",
                  $sformatf(": %h", cln_data));
        cln_zero_expected = 1'b0;
      end

      if (smp_valid && seq_echo && rst_core_n && smp_eligible) begin
        echo_window.push_back('{core_cycle, smp_data[127:0], smp_coil_check});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port monitor

  bit req_at_edge = 1'b0;
  int core_low_edges = 0;
  bit ack_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  always @(posedge clk_reg) begin
    req_at_edge = reg_req;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
  end

  // The acknowledge of an access that the core finished just before its reset may
  // still be crossing, so reg_ack gets three clk_reg edges to fall. It must never rise.

  always @(negedge clk_reg) begin
    if (monitors_on) begin
      if (!rst_reg_n) begin
        if (reg_ack) port_fail("reg_ack high while rst_reg_n is low", "");
        ack_seen = 1'b0;
      end else begin
        if (reg_ack && !ack_seen && !req_at_edge) port_fail("reg_ack rose while reg_req was low", "");
        if (reg_ack && !ack_seen && core_low_edges != 0) begin
          port_fail("reg_ack rose while rst_core_n was low", "");
        end
        if (reg_ack && core_low_edges >= 4) begin
          port_fail("reg_ack high after rst_core_n has been low for four clk_reg cycles", "");
        end
        if (reg_ack && ack_seen && !reg_we && reg_rdata !== rdata_seen) begin
          port_fail("reg_rdata moved while reg_ack was high after a read",
                    $sformatf(": %h to %h", rdata_seen, reg_rdata));
        end
        ack_seen = reg_ack;
        rdata_seen = reg_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register host

  typedef struct {
    bit we;
    logic [11:0] addr;
    logic [31:0] data;
    bit check;
    logic [31:0] mask;
    logic [31:0] wanted;
    int origin;
  } reg_op_t;

  reg_op_t reg_queue[$];
  int reg_pushed = 0;
  int reg_captured = 0;
  int reg_completed = 0;
  logic [31:0] reg_results [int];
  realtime reg_last_raise = 0.0;
  realtime reg_last_ack = -1.0;
  event reg_raised;
  event reg_progress;

  // One four-phase transfer. A register reset before the acknowledge abandons the
  // transfer, and with retry set it is raised again in the first cycle after the reset.
  task automatic reg_transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit retry, input bit raise_now, input int hold_cycles,
                              input int ticket, output logic [31:0] rdata, output bit acked);
    int waited;
    bit aborted;
    bit raise_here;
    acked = 1'b0;
    rdata = '0;
    raise_here = raise_now;
    forever begin
      if (!raise_here) begin
        @(posedge clk_reg);
        #(reg_skew);
      end
      raise_here = 1'b0;
      while (!rst_reg_n) begin
        @(posedge clk_reg);
        #(reg_skew);
      end

      reg_we = we;
      reg_addr = addr;
      reg_wdata = we ? wdata : $urandom;
      reg_req = 1'b1;
      reg_last_raise = $realtime;
      -> reg_raised;

      aborted = 1'b0;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (!rst_reg_n) begin
          aborted = 1'b1;
          break;
        end
        if (reg_ack) break;
        waited = rst_core_n ? waited + 1 : 0;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack within %0d clk_reg cycles for a %s of 0x%03h",
                         REG_TIMEOUT, access_name(we), addr));
          @(posedge clk_reg);
          #(reg_skew);
          reg_req = 1'b0;
          return;
        end
      end

      if (aborted) begin
        @(posedge clk_reg);
        #(reg_skew);
        reg_req = 1'b0;
        while (!rst_reg_n) @(posedge rst_reg_n);
        if (!retry) return;
        continue;
      end

      rdata = reg_rdata;
      acked = 1'b1;
      reg_last_ack = $realtime;
      if (ticket >= 0) begin
        reg_results[ticket] = rdata;
        reg_captured++;
        -> reg_progress;
      end

      repeat (hold_cycles + 1) @(posedge clk_reg);
      #(reg_skew);
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (!reg_ack || !rst_reg_n) break;
        if (++waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack stayed high after reg_req fell (0x%03h)", addr));
          break;
        end
      end
      return;
    end
  endtask

  task automatic direct_transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                 input bit retry, input bit raise_now, input int hold_cycles,
                                 output logic [31:0] rdata, output bit acked);
    while (reg_completed != reg_pushed) @(reg_progress);
    reg_transfer(we, addr, wdata, retry, raise_now, hold_cycles, -1, rdata, acked);
  endtask

  initial begin : register_host
    reg_op_t op;
    logic [31:0] rdata;
    bit acked;
    forever begin
      @(posedge clk_reg);
      if (reg_queue.size() == 0) continue;
      op = reg_queue.pop_front();
      #(reg_skew);
      reg_transfer(op.we, op.addr, op.data, 1'b1, 1'b1, 0, reg_completed, rdata, acked);
      if (!acked && reg_captured == reg_completed) begin
        reg_results[reg_completed] = '0;
        reg_captured++;
      end
      if (op.check && acked && (rdata & op.mask) !== (op.wanted & op.mask)) begin
        fail($sformatf("event %0d: read of 0x%03h gave %h, the model gives %h under mask %h",
                       op.origin, op.addr, rdata, op.wanted, op.mask));
      end
      reg_completed++;
      -> reg_progress;
    end
  end

  function automatic int reg_push(input bit we, input logic [11:0] addr, input logic [31:0] data,
                                  input bit check, input logic [31:0] mask,
                                  input logic [31:0] wanted, input int origin);
    reg_op_t op;
    op.we = we;
    op.addr = addr;
    op.data = data;
    op.check = check;
    op.mask = mask;
    op.wanted = wanted;
    op.origin = origin;
    reg_queue.push_back(op);
    return reg_pushed++;
  endfunction

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = reg_push(1'b0, addr, '0, 1'b0, '0, '0, -1);
    while (reg_captured <= ticket) @(reg_progress);
    data = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int ticket;
    ticket = reg_push(1'b1, addr, data, 1'b0, '0, '0, -1);
    while (reg_completed <= ticket) @(reg_progress);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] wanted,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, addr, value,
                     wanted, mask));
    end
  endtask

  task automatic reg_idle();
    while (reg_completed != reg_pushed) @(reg_progress);
  endtask

  // ---------------------------------------------------------------------------
  // Sample port and resets

  // After a sample the port carries random data and gates, so that nothing may
  // depend on them without smp_valid.
  event sample_offered;
  always @(sample_offered) begin
    @(posedge clk_core);
    #(core_skew / 2.0);
    smp_valid = 1'b0;
    smp_eligible = 1'b0;
    smp_coil_check = 1'b0;
    smp_data = random_sample();
    smp_clip = 8'($urandom);
    seq_noise = 1'($urandom);
    seq_echo = 1'($urandom);
  end

  task automatic core_cycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge clk_core);
      #(core_skew);
    end
  endtask

  // An offer made off the drive point, after a register access for instance, moves to
  // the next cycle's drive point so that the monitor sees it in the cycle the core does.
  task automatic offer_sample(input logic [255:0] data, input logic [7:0] clip, input bit noise,
                              input bit echo, input bit eligible, input bit coil_check);
    realtime since_edge;
    since_edge = $realtime - core_edge_time;
    if (since_edge < core_skew - 0.002 || since_edge > core_skew + 0.002) begin
      @(posedge clk_core);
      #(core_skew);
    end
    smp_data = data;
    smp_clip = clip;
    seq_noise = noise;
    seq_echo = echo;
    smp_eligible = eligible;
    smp_coil_check = coil_check;
    smp_valid = 1'b1;
    last_sample_cycle = core_cycle;
    -> sample_offered;
  endtask

  task automatic space_from_last_sample(input int spacing);
    if (core_cycle - last_sample_cycle < longint'(spacing)) begin
      core_cycles(spacing - int'(core_cycle - last_sample_cycle));
    end
  endtask

  // A reset from a case lasts its number of clk_core periods to the picosecond and
  // starts at a random point of the cycle, so that neither edge keeps a fixed phase
  // to either clock.
  function automatic real reset_start();
    return $urandom_range(1, int'(core_period * 1000.0) - 1) / 1000.0;
  endfunction

  task automatic pulse_core_reset(input int periods);
    fork
      begin
        #(reset_start());
        rst_core_n = 1'b0;
        #(periods * core_period);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
    join_none
  endtask

  task automatic pulse_reg_reset(input int periods);
    fork
      begin
        #(reset_start());
        rst_reg_n = 1'b0;
        #(periods * core_period);
        rst_reg_n = 1'b1;
      end
    join_none
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_core);
    monitors_on = 1'b1;
    repeat (10) @(posedge clk_reg);
    #(reg_skew);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(core_skew);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Returns in the first clk_core cycle after STATUS.READY was read as 1.
  task automatic wait_ready();
    logic [31:0] status;
    realtime start;
    realtime since;
    start = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[0]) break;
      since = (core_release_time > start) ? core_release_time : start;
      if ($realtime - since > READY_TIMEOUT * core_period) begin
        fail($sformatf("STATUS.READY still low after %0d clk_core cycles", READY_TIMEOUT));
        finish_run();
      end
    end
    @(posedge clk_core);
    #(core_skew);
  endtask

  // ---------------------------------------------------------------------------
  // Vector cases

  int event_count = 0;
  longint case_cycles = 0;
  int noise_at_period = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string base;
    string files [4];
    logic [287:0] word;
    longint previous_sample;
    longint now_cycle;
    base = {case_dir, "/", name, "/"};
    files = '{"events.hex", "expect_cln.hex", "expect_weights.hex", "expect_meta.hex"};
    ok = 1'b1;
    foreach (files[i]) begin
      if (!file_exists({base, files[i]})) begin
        fail({"vector file ", base, files[i], " is missing"});
        ok = 1'b0;
      end
    end
    if (!ok) return;

    for (int i = 0; i < MAX_EVENTS; i++) case_events[i] = EVENT_FILL;
    for (int i = 0; i < MAX_OUTPUTS; i++) expect_cln[i] = CLN_FILL;
    for (int i = 0; i < 256; i++) expect_weights[i] = WEIGHT_FILL;
    for (int i = 0; i < 8; i++) expect_meta[i] = META_FILL + i;
    $readmemh({base, "events.hex"}, case_events);
    $readmemh({base, "expect_cln.hex"}, expect_cln);
    $readmemh({base, "expect_weights.hex"}, expect_weights);
    $readmemh({base, "expect_meta.hex"}, expect_meta);

    // file sizes
    for (int i = 0; i < 7; i++) begin
      if (expect_meta[i] == META_FILL + i) begin
        fail({base, "expect_meta.hex holds fewer than seven words"});
        ok = 1'b0;
      end
    end
    if (expect_weights[255] == WEIGHT_FILL) begin
      fail({base, "expect_weights.hex holds fewer than 256 words"});
      ok = 1'b0;
    end
    expected_outputs = int'(expect_meta[0]);
    if (expect_meta[0] > MAX_OUTPUTS) begin
      fail($sformatf("%s: %0d cleaned outputs exceed the bench's %0d", name, expect_meta[0],
                     MAX_OUTPUTS));
      ok = 1'b0;
    end else begin
      if (expected_outputs > 0 && expect_cln[expected_outputs-1] == CLN_FILL) begin
        fail($sformatf("%sexpect_cln.hex holds fewer than the %0d words of meta word 0", base,
                       expected_outputs));
        ok = 1'b0;
      end
      if (expected_outputs < MAX_OUTPUTS && expect_cln[expected_outputs] != CLN_FILL) begin
        fail($sformatf("%sexpect_cln.hex holds more than the %0d words of meta word 0", base,
                       expected_outputs));
        ok = 1'b0;
      end
    end

    // event stream
    event_count = 0;
    case_cycles = 0;
    noise_at_period = 0;
    previous_sample = -100000;
    forever begin
      if (event_count >= MAX_EVENTS || case_events[event_count][271:268] == 4'hE) begin
        fail({base, "events.hex ends without an end event"});
        ok = 1'b0;
        break;
      end
      word = case_events[event_count];
      case_cycles += longint'(word[287:272]);
      now_cycle = case_cycles;
      if (word[271:268] == 4'd0) begin
        if (word[264] && !word[265] && now_cycle - previous_sample == longint'(SAMPLE_PERIOD)) begin
          noise_at_period++;
        end
        previous_sample = now_cycle;
      end
      if (word[271:268] == 4'd1) case_cycles += longint'(word[15:0]);
      event_count++;
      if (word[271:268] == 4'hF) begin
        case_cycles += longint'(word[15:0]);
        break;
      end
    end
    $display("case %s: %0d events over %0d clk_core cycles, %0d cleaned outputs expected",
             name, event_count, case_cycles, expected_outputs);
    if (ok) load_rejection(base, ok);
    if (ok) load_departure(base, ok);
    if (ok) load_status(base, ok);
  endtask

  // A folder with either figure file must hold both, and in full.
  task automatic load_rejection(input string base, inout bit ok);
    bit have_ideal;
    bit have_figure;
    int echoes;
    logic [287:0] word;
    measure_rejection = 1'b0;
    have_ideal = file_exists({base, "expect_ideal.hex"});
    have_figure = file_exists({base, "expect_figure.hex"});
    if (!have_ideal && !have_figure) return;
    if (!have_ideal || !have_figure) begin
      fail({"vector file ", base, have_ideal ? string'("expect_figure.hex") : string'("expect_ideal.hex"),
            " is missing"});
      ok = 1'b0;
      return;
    end

    for (int i = 0; i < MAX_OUTPUTS; i++) expect_ideal[i] = IDEAL_FILL;
    for (int i = 0; i < 8; i++) expect_figure[i] = FIGURE_FILL + i;
    $readmemh({base, "expect_ideal.hex"}, expect_ideal);
    $readmemh({base, "expect_figure.hex"}, expect_figure);

    // file sizes
    if (expect_figure[0] == FIGURE_FILL || expect_figure[1] == FIGURE_FILL + 1) begin
      fail({base, "expect_figure.hex holds fewer than two words"});
      ok = 1'b0;
    end else if (expect_figure[2] != FIGURE_FILL + 2) begin
      fail({base, "expect_figure.hex holds more than two words"});
      ok = 1'b0;
    end
    if (expected_outputs == 0 || expect_ideal[expected_outputs-1] == IDEAL_FILL) begin
      fail($sformatf("%sexpect_ideal.hex holds fewer than the %0d words of meta word 0", base,
                     expected_outputs));
      ok = 1'b0;
    end else if (expected_outputs < MAX_OUTPUTS && expect_ideal[expected_outputs] != IDEAL_FILL) begin
      fail($sformatf("%sexpect_ideal.hex holds more than the %0d words of meta word 0", base,
                     expected_outputs));
      ok = 1'b0;
    end
    if (!ok) return;

    // interference in the echo samples that the events offer
    interference_power = 0;
    echoes = 0;
    for (int i = 0; i < event_count; i++) begin
      word = case_events[i];
      if (word[271:268] == 4'd0 && word[265]) begin
        if (echoes < expected_outputs) begin
          interference_power += squared_distance(word[127:0], expect_ideal[echoes]);
        end
        echoes++;
      end
    end
    if (echoes != expected_outputs) begin
      fail($sformatf("%s: %0d echo samples in events.hex for %0d ideal outputs", base, echoes,
                     expected_outputs));
      ok = 1'b0;
    end else if (interference_power == 0) begin
      fail({base, ": the echo samples equal their ideal outputs, so no rejection can be measured"});
      ok = 1'b0;
    end
    measure_rejection = ok;
  endtask

  // Likewise for the float64 cleaned words and the bound on the departure from them.
  task automatic load_departure(input string base, inout bit ok);
    bit have_float;
    bit have_bound;
    measure_departure = 1'b0;
    have_float = file_exists({base, "expect_float.hex"});
    have_bound = file_exists({base, "expect_departure.hex"});
    if (!have_float && !have_bound) return;
    if (!have_float || !have_bound) begin
      fail({"vector file ", base, have_float ? string'("expect_departure.hex") : string'("expect_float.hex"),
            " is missing"});
      ok = 1'b0;
      return;
    end

    for (int i = 0; i < MAX_OUTPUTS; i++) expect_float[i] = FLOAT_FILL;
    for (int i = 0; i < 8; i++) expect_departure[i] = DEPARTURE_FILL + i;
    $readmemh({base, "expect_float.hex"}, expect_float);
    $readmemh({base, "expect_departure.hex"}, expect_departure);

    // file sizes
    if (expect_departure[0] == DEPARTURE_FILL) begin
      fail({base, "expect_departure.hex holds no word"});
      ok = 1'b0;
    end else if (expect_departure[1] != DEPARTURE_FILL + 1) begin
      fail({base, "expect_departure.hex holds more than one word"});
      ok = 1'b0;
    end
    if (expected_outputs == 0 || expect_float[expected_outputs-1] == FLOAT_FILL) begin
      fail($sformatf("%sexpect_float.hex holds fewer than the %0d words of meta word 0", base,
                     expected_outputs));
      ok = 1'b0;
    end else if (expected_outputs < MAX_OUTPUTS && expect_float[expected_outputs] != FLOAT_FILL) begin
      fail($sformatf("%sexpect_float.hex holds more than the %0d words of meta word 0", base,
                     expected_outputs));
      ok = 1'b0;
    end
    measure_departure = ok;
  endtask

  // STATUS bits required at the end of a case: a mask, then the wanted values
  task automatic load_status(input string base, inout bit ok);
    require_status = 1'b0;
    if (!file_exists({base, "expect_status.hex"})) return;
    for (int i = 0; i < 8; i++) expect_status[i] = STATUS_FILL + i;
    $readmemh({base, "expect_status.hex"}, expect_status);
    if (expect_status[0] == STATUS_FILL || expect_status[1] == STATUS_FILL + 1) begin
      fail({base, "expect_status.hex holds fewer than two words"});
      ok = 1'b0;
    end else if (expect_status[2] != STATUS_FILL + 2) begin
      fail({base, "expect_status.hex holds more than two words"});
      ok = 1'b0;
    end
    require_status = ok;
  endtask

  task automatic check_rejection(input string name);
    real measured;
    real reference;
    real least;
    if (residual_count != expected_outputs) begin
      fail($sformatf("%s: rejection measured on %0d of %0d cleaned outputs", name, residual_count,
                     expected_outputs));
      return;
    end
    // A residual of zero gives an infinite rejection, which passes.
    measured = 10.0 * $log10(real'(interference_power) / real'(residual_power));
    reference = real'(int'($signed(expect_figure[0]))) / 100.0;
    least = reference - real'(int'($signed(expect_figure[1]))) / 100.0;
    $display("%s: rejection %0.1f dB, float64 RLS %0.1f dB, at least %0.1f dB", name, measured,
             reference, least);
    if (measured < least) begin
      fail($sformatf("%s: rejection %0.2f dB is below %0.2f dB, the float64 RLS figure less %0.2f dB",
                     name, measured, least, reference - least));
    end
  endtask

  task automatic check_departure(input string name);
    real measured;
    real bound;
    if (departure_count != expected_outputs) begin
      fail($sformatf("%s: departure measured on %0d of %0d cleaned outputs", name, departure_count,
                     expected_outputs));
      return;
    end
    measured = $sqrt(real'(departure_power) / real'(8 * departure_count));
    bound = real'(expect_departure[0]) / 100.0;
    $display("%s: departure from float64 RLS %0.2f LSB RMS, at most %0.2f LSB", name, measured, bound);
    if (measured > bound) begin
      fail($sformatf("%s: the cleaned echoes depart from float64 RLS by %0.2f LSB RMS, above the bound of %0.2f LSB",
                     name, measured, bound));
    end
  endtask

  function automatic string status_name(input int bit_index);
    case (bit_index)
      0: return "READY";
      1: return "TRAINING";
      2: return "PENDING";
      3: return "HOLD";
      4: return "OVERRUN";
      5: return "NEGATIVE";
      6: return "CLEAN";
      default: return $sformatf("bit %0d", bit_index);
    endcase
  endfunction

  task automatic check_status(input string name);
    logic [31:0] mask;
    logic [31:0] wanted;
    mask = expect_status[0];
    wanted = expect_status[1];
    $display("%s: STATUS %h at the end, required %h under mask %h", name, final_status, wanted & mask, mask);
    for (int i = 0; i < 32; i++) begin
      if (mask[i] && final_status[i] !== wanted[i]) begin
        fail($sformatf("%s: STATUS.%s reads %0d at the end, the case requires %0d", name, status_name(i),
                       final_status[i], wanted[i]));
      end
    end
  endtask

  task automatic start_case();
    echo_window.delete();
    cln_count = 0;
    residual_power = 0;
    residual_count = 0;
    departure_power = 0;
    departure_count = 0;
    echo_latency_max = 0;
    compare_outputs = 1'b1;
  endtask

  // Plays the loaded events from the current cycle on. With a cycle limit, stops at the
  // first event past it and leaves finished low.
  task automatic play_events(input longint cycle_limit, output bit finished);
    logic [287:0] word;
    logic [15:0] delay;
    logic [3:0] kind;
    logic [11:0] ctl;
    logic [255:0] payload;
    longint elapsed;
    int ticket;
    finished = 1'b0;
    elapsed = 0;
    for (int i = 0; i < event_count; i++) begin
      word = case_events[i];
      delay = word[287:272];
      kind = word[271:268];
      ctl = word[267:256];
      payload = word[255:0];
      if (cycle_limit > 0 && elapsed + longint'(delay) > cycle_limit) begin
        $display("stretch ends before event %0d at case cycle %0d", i, elapsed);
        return;
      end
      core_cycles(int'(delay));
      elapsed += longint'(delay);

      case (kind)
        4'd0: offer_sample(payload, ctl[7:0], ctl[8], ctl[9], 1'b1, 1'b0);
        4'd1: pulse_core_reset(int'(payload[15:0]));
        4'd2: pulse_reg_reset(int'(payload[15:0]));
        4'd3: ticket = reg_push(1'b1, payload[43:32], payload[31:0], 1'b0, '0, '0, i);
        4'd4: ticket = reg_push(1'b0, payload[43:32], '0, 1'b1, payload[95:64], payload[31:0], i);
        4'd5: wait_ready();
        4'd15: begin
          core_cycles(int'(payload[15:0]));
          finished = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("event %0d has the unknown kind %0d", i, kind));
          return;
        end
      endcase
    end
  endtask

  task automatic check_count(input logic [11:0] addr, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== wanted) fail($sformatf("%s is %0d, the model gives %0d", name, value, wanted));
  endtask

  function automatic void check_budget(input string name, input logic [31:0] value,
                                       input int low, input int high);
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, outside %0d to %0d", name, value, low, high));
    end
  endfunction

  task automatic final_checks(input bit figures);
    logic [31:0] value;
    logic [31:0] step_count;
    logic [31:0] step_cycles;
    logic [31:0] turnaround_cycles;
    logic [31:0] predict_cycles;
    int misses;
    reg_idle();

    // counters and status
    reg_read(ADDR_STEP_COUNT, step_count);
    if (step_count !== expect_meta[1]) begin
      fail($sformatf("STEP_COUNT is %0d, the model gives %0d", step_count, expect_meta[1]));
    end
    check_count(ADDR_ABANDON_COUNT, expect_meta[2], "ABANDON_COUNT");
    check_count(ADDR_SAMPLE_COUNT, expect_meta[5], "SAMPLE_COUNT");
    check_count(ADDR_ECHO_COUNT, expect_meta[6], "ECHO_COUNT");
    reg_read(ADDR_STATUS, value);
    final_status = value;
    if ((value & expect_meta[4]) !== (expect_meta[3] & expect_meta[4])) begin
      fail($sformatf("STATUS is %h, the model gives %h under mask %h", value, expect_meta[3],
                     expect_meta[4]));
    end
    if (cln_count != expected_outputs) begin
      fail($sformatf("%0d cleaned outputs left the port, the model gives %0d", cln_count,
                     expected_outputs));
    end

    // weight window, each I word ahead of its Q word
    misses = 0;
    for (int i = 0; i < 256; i++) begin
      reg_read(ADDR_WEIGHT + 12'(i), value);
      if (value !== expect_weights[i]) begin
        misses++;
        if (misses <= 8) begin
          $display("weight word 0x%03h (coil %0d, index %0d, %s) is %h, the model gives %h",
                   ADDR_WEIGHT + 12'(i), i / 64, (i % 64) / 2, (i % 2 == 1) ? "Q" : "I", value,
                   expect_weights[i]);
        end
      end
    end
    if (misses != 0) fail($sformatf("%0d of 256 weight words differ from the model", misses));

    // a Q word returns the holding register of the last I read
    reg_read(ADDR_WEIGHT + 12'd70, value);
    reg_read(ADDR_WEIGHT + 12'd143, value);
    if (value !== expect_weights[71]) begin
      fail($sformatf("Q word 0x18F after the I read of 0x146 is %h, the held Q word is %h", value,
                     expect_weights[71]));
    end

    // cycle budgets, bounded below by the bank traffic of each activity
    reg_read(ADDR_STEP_CYCLES, step_cycles);
    reg_read(ADDR_TURNAROUND_CYCLES, turnaround_cycles);
    reg_read(ADDR_PREDICT_CYCLES, predict_cycles);
    if (step_count != 0) begin
      check_budget("STEP_CYCLES", step_cycles, 1184, 1220);
      check_budget("TURNAROUND_CYCLES", turnaround_cycles, 1, 48);
    end
    if (expect_meta[6] != 0) check_budget("PREDICT_CYCLES", predict_cycles, 64, 80);

    if (figures) begin
      $display("throughput: %0d steps, %0d noise samples at %0d-cycle spacing", step_count,
               noise_at_period, SAMPLE_PERIOD);
      $display("FIGURE train_cycles %0d", step_cycles);
      $display("FIGURE predict_cycles %0d", predict_cycles);
      $display("FIGURE gain_turnaround_cycles %0d", turnaround_cycles);
      $display("FIGURE echo_latency_cycles %0d", echo_latency_max);
    end
  endtask

  task automatic run_case(input string name, input bit figures, input int needs);
    bit ok;
    bit finished;
    int misses;
    misses = fail_count;
    load_case(name, ok);
    if (ok && (needs & NEED_REJECTION) != 0 && !measure_rejection) begin
      fail($sformatf("%s: expect_ideal.hex and expect_figure.hex are missing", name));
      ok = 1'b0;
    end
    if (ok && (needs & NEED_DEPARTURE) != 0 && !measure_departure) begin
      fail($sformatf("%s: expect_float.hex and expect_departure.hex are missing", name));
      ok = 1'b0;
    end
    if (ok && (needs & NEED_STATUS) != 0 && !require_status) begin
      fail($sformatf("%s: expect_status.hex is missing", name));
      ok = 1'b0;
    end
    if (!ok) return;
    watchdog_limit = $realtime + case_cycles * core_period * 1.2 + 3.0e6;
    power_up();
    wait_ready();
    start_case();
    play_events(0, finished);
    if (finished) begin
      final_checks(figures);
      if (measure_rejection) check_rejection(name);
      if (measure_departure) check_departure(name);
      if (require_status) check_status(name);
    end
    $display("case %s: %0d misses", name, fail_count - misses);
  endtask

  // ---------------------------------------------------------------------------
  // Reset trials

  int samples_expected = 0;
  int echoes_expected = 0;
  bit trial_first_done = 1'b0;
  event trial_first_end;
  bit trial_first_acked = 1'b0;
  realtime trial_first_ack_time = 0.0;
  logic [31:0] trial_first_rdata = '0;
  bit stream_on = 1'b0;
  bit stream_running = 1'b0;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_BOTH: return "both resets";
      KIND_CORE: return "core reset";
      default: return "register reset";
    endcase
  endfunction

  task automatic measure_transfer(input bit write, output int cycles);
    logic [31:0] rdata;
    bit acked;
    realtime start;
    direct_transfer(write, write ? ADDR_INIT_SCALE : ADDR_ID, INIT_SCALE_RESET, 1'b0, 1'b0, 0,
                    rdata, acked);
    start = reg_last_raise;
    cycles = int'(($realtime - start) / reg_period) + 1;
    if (!acked) fail("undisturbed transfer was not acknowledged");
  endtask

  task automatic random_echo_or_noise(input bit eligible);
    int pick;
    logic [7:0] clip;
    pick = $urandom_range(0, 3);
    clip = ($urandom_range(0, 15) == 0) ? 8'($urandom) : 8'h00;
    offer_sample(random_sample(), clip, pick <= 1, pick == 2, eligible, 1'b0);
  endtask

  // Leaves the engine in a random state: a step, prediction, update pass or idle.
  task automatic warm_up(input bit spaced);
    int count;
    count = $urandom_range(1, 3);
    reg_write(ADDR_CONTROL, $urandom);
    for (int i = 0; i < count; i++) begin
      space_from_last_sample(SAMPLE_PERIOD);
      random_echo_or_noise(1'b1);
      samples_expected++;
      if (seq_echo) echoes_expected++;
    end
    core_cycles(int'(spaced ? $urandom_range(MIN_SPACING, 1300) : $urandom_range(0, 1300)));
  endtask

  task automatic check_counts_after(input string tag);
    core_cycles(ECHO_LATENCY_LIMIT + 4);
    reg_expect(ADDR_SAMPLE_COUNT, samples_expected, '1, {tag, ", SAMPLE_COUNT"});
    reg_expect(ADDR_ECHO_COUNT, echoes_expected, '1, {tag, ", ECHO_COUNT"});
    reg_expect(ADDR_STATUS, '0, STATUS_OVERRUN, {tag, ", STATUS.OVERRUN"});
  endtask

  task automatic reset_trial(input int kind, input bit write, input int k);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit acked;
    bit core_hit;
    bit reg_hit;
    bit req_at_start;
    bit ack_before;
    realtime raise_time;
    realtime release_time;
    real offset;
    string tag;
    core_hit = (kind != KIND_REG);
    reg_hit = (kind != KIND_CORE);
    tag = $sformatf("%s in cycle %0d of a %s", kind_name(kind), k, access_name(write));

    // random engine state
    warm_up(kind == KIND_REG);
    reg_read(ADDR_CONTROL, old_value);
    new_value = old_value ^ 32'h1F;

    // interrupted transfer
    trial_first_done = 1'b0;
    fork
      begin
        direct_transfer(write, write ? ADDR_CONTROL : ADDR_ID, ($urandom & ~32'h1F) | new_value,
                        kind == KIND_CORE, 1'b0, 0, trial_first_rdata, trial_first_acked);
        trial_first_ack_time = reg_last_ack;
        trial_first_done = 1'b1;
        -> trial_first_end;
      end
    join_none
    @(reg_raised);
    raise_time = $realtime;
    repeat (k) @(posedge clk_reg);
    offset = 0.5 + ($urandom_range(0, 1400) / 100.0);
    #(offset);

    // minimum-length reset
    ack_before = reg_last_ack > raise_time;
    req_at_start = reg_req;
    if (core_hit) rst_core_n = 1'b0;
    if (reg_hit) rst_reg_n = 1'b0;
    #0.5;
    if (reg_hit && reg_ack) fail({tag, ": reg_ack did not drop with rst_reg_n"});
    #(reset_length - 0.5);
    release_time = $realtime;
    if (core_hit) begin
      rst_core_n = 1'b1;
      core_release_time = $realtime;
    end
    if (reg_hit) rst_reg_n = 1'b1;

    // accesses right after the reset
    fork
      begin
        @(posedge clk_core);
        #(core_skew);
        random_echo_or_noise(!core_hit);
        if (!core_hit) begin
          samples_expected++;
          if (seq_echo) echoes_expected++;
        end else begin
          core_cycles(150);
          random_echo_or_noise(1'b0);
        end
      end
      begin
        while (!trial_first_done) @(trial_first_end);
        reg_transfer(1'b0, ADDR_CONTROL, '0, 1'b0, 1'b0, 0, -1, value, acked);
        if (!acked) fail({tag, ": the read raised after the reset was never acknowledged"});
      end
    join

    // outcome of the interrupted transfer
    if (value[31:5] != 0) fail($sformatf("%s: CONTROL reads %h, its upper bits set", tag, value));
    case (kind)
      KIND_BOTH: begin
        if (value !== CONTROL_RESET) begin
          fail($sformatf("%s: CONTROL is %h, the reset value is %h", tag, value, CONTROL_RESET));
        end
      end
      // An acknowledge that reaches the host by two clk_reg cycles after the reset
      // may be the one from before it, and then the write was undone by the reset.
      KIND_CORE: begin
        if (write && req_at_start && trial_first_ack_time > release_time + 2.0 * reg_period) begin
          if (value !== new_value) begin
            fail($sformatf("%s: CONTROL is %h, the held write of %h was not repeated", tag,
                           value, new_value));
          end
        end else if (write && req_at_start) begin
          if (value !== new_value && value !== CONTROL_RESET) begin
            fail($sformatf("%s: CONTROL is %h, neither %h nor the reset value", tag, value,
                           new_value));
          end
        end else if (value !== CONTROL_RESET) begin
          fail($sformatf("%s: CONTROL is %h, the reset value is %h", tag, value, CONTROL_RESET));
        end
      end
      default: begin
        if (write && ack_before) begin
          if (value !== new_value) begin
            fail($sformatf("%s: CONTROL is %h after an acknowledged write of %h", tag, value,
                           new_value));
          end
        end else if (write) begin
          if (value !== new_value && value !== old_value) begin
            fail($sformatf("%s: CONTROL is %h, neither the old %h nor the new %h", tag, value,
                           old_value, new_value));
          end
        end else if (value !== old_value) begin
          fail($sformatf("%s: CONTROL is %h, it was %h", tag, value, old_value));
        end
      end
    endcase
    if (!write && trial_first_acked && trial_first_rdata !== ID_VALUE) begin
      fail($sformatf("%s: the interrupted read of ID returned %h", tag, trial_first_rdata));
    end
    reg_expect(ADDR_ID, ID_VALUE, '1, {tag, ", ID afterwards"});

    // state after the reset
    if (core_hit) begin
      wait_ready();
      reg_expect(ADDR_STATUS, STATUS_READY, '1, {tag, ", STATUS after initialization"});
      reg_expect(ADDR_SAMPLE_COUNT, '0, '1, {tag, ", SAMPLE_COUNT after initialization"});
      reg_expect(ADDR_ECHO_COUNT, '0, '1, {tag, ", ECHO_COUNT after initialization"});
      reg_expect(ADDR_STEP_COUNT, '0, '1, {tag, ", STEP_COUNT after initialization"});
      reg_expect(ADDR_ABANDON_COUNT, '0, '1, {tag, ", ABANDON_COUNT after initialization"});
      reg_expect(ADDR_STEP_CYCLES, '0, '1, {tag, ", STEP_CYCLES after initialization"});
      reg_expect(ADDR_TURNAROUND_CYCLES, '0, '1, {tag, ", TURNAROUND_CYCLES after initialization"});
      reg_expect(ADDR_PREDICT_CYCLES, '0, '1, {tag, ", PREDICT_CYCLES after initialization"});
      offer_sample(random_sample(), 8'($urandom), 1'($urandom), 1'b1, 1'b1, 1'b1);
      samples_expected = 1;
      echoes_expected = 1;
    end
    check_counts_after(tag);
  endtask

  task automatic test_reset_both();
    bit ok;
    bit finished;
    int lengths [2];
    watchdog_limit = 12.0e6;

    // minimum-length power-up from whatever the flops and memories hold
    #1.0;
    monitors_on = 1'b1;
    #(reset_length - 1.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_release_time = $realtime;
    wait_ready();
    reg_expect(ADDR_STATUS, STATUS_READY, '1, "STATUS after power-up");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, '1, "CONTROL after power-up");

    measure_transfer(1'b1, lengths[1]);
    measure_transfer(1'b0, lengths[0]);
    $display("undisturbed transfers: write %0d, read %0d clk_reg cycles", lengths[1], lengths[0]);
    samples_expected = 0;
    echoes_expected = 0;
    for (int kind = KIND_BOTH; kind <= KIND_REG; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int k = 0; k <= lengths[write] + 1; k++) reset_trial(kind, write[0], k);
      end
    end
    $display("reset trials done, %0d misses", fail_count);

    // a stretch of the reset_core case from a clean start
    load_case("reset_core", ok);
    if (!ok) return;
    watchdog_limit = $realtime + STRETCH_CYCLES * core_period * 1.5 + 3.0e6;
    power_up();
    wait_ready();
    start_case();
    play_events(STRETCH_CYCLES, finished);
    if (finished) begin
      final_checks(1'b0);
    end else begin
      core_cycles(ECHO_LATENCY_LIMIT + 4);
      reg_idle();
      $display("stretch: %0d cleaned outputs matched the model", cln_count);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register reset alone, with samples flowing

  int stream_samples = 0;
  int stream_echoes = 0;

  task automatic run_stream();
    int position;
    bit noise;
    bit echo;
    stream_running = 1'b1;
    position = 0;
    while (stream_on) begin
      core_cycles(SAMPLE_PERIOD);
      noise = (position % 8) < 4;
      echo = (position % 8) == 5 || (position % 8) == 6;
      offer_sample(random_sample(), 8'h00, noise, echo, 1'b1, 1'b0);
      stream_samples++;
      if (echo) stream_echoes++;
      position++;
    end
    stream_running = 1'b0;
  endtask

  task automatic reg_reset_trial(input bit write, input int k, input bit same_cycle);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit acked;
    bit ack_before;
    realtime raise_time;
    string tag;
    tag = $sformatf("register reset in cycle %0d of a %s, next request in the %s cycle", k,
                    access_name(write), same_cycle ? string'("release") : string'("following"));

    core_cycles($urandom_range(1, 300));
    reg_read(ADDR_CONTROL, old_value);
    new_value = old_value ^ 32'h1F;
    trial_first_done = 1'b0;
    fork
      begin
        direct_transfer(write, write ? ADDR_CONTROL : ADDR_ID, ($urandom & ~32'h1F) | new_value,
                        1'b0, 1'b0, 0, trial_first_rdata, trial_first_acked);
        trial_first_done = 1'b1;
        -> trial_first_end;
      end
    join_none
    @(reg_raised);
    raise_time = $realtime;
    repeat (k) @(posedge clk_reg);
    #(1.0 + 5.0 * ((k + same_cycle) % 3));

    ack_before = reg_last_ack > raise_time;
    rst_reg_n = 1'b0;
    #0.5;
    if (reg_ack) fail({tag, ": reg_ack did not drop with rst_reg_n"});
    #(reset_length - 0.5);
    rst_reg_n = 1'b1;

    while (!trial_first_done) @(trial_first_end);
    reg_transfer(1'b0, ADDR_CONTROL, '0, 1'b0, same_cycle, 0, -1, value, acked);
    if (!acked) fail({tag, ": the read raised right after the reset was never acknowledged"});
    if (write && ack_before) begin
      if (value !== new_value) begin
        fail($sformatf("%s: CONTROL is %h after an acknowledged write of %h", tag, value,
                       new_value));
      end
    end else if (write) begin
      if (value !== new_value && value !== old_value) begin
        fail($sformatf("%s: CONTROL is %h, neither the old %h nor the new %h", tag, value,
                       old_value, new_value));
      end
    end else begin
      if (value !== old_value) fail($sformatf("%s: CONTROL is %h, it was %h", tag, value, old_value));
      if (trial_first_acked && trial_first_rdata !== ID_VALUE) begin
        fail($sformatf("%s: the interrupted read of ID returned %h", tag, trial_first_rdata));
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, '1, {tag, ", ID afterwards"});
  endtask

  // A register reset between the front end's capture of a request and the core's start
  // of the access, with the host changing the request's data, address or direction
  // during the reset, as a host in the same reset may. The core then either performs
  // the access once as captured or not at all.
  localparam int PAYLOAD_DATA = 0;
  localparam int PAYLOAD_ADDRESS = 1;
  localparam int PAYLOAD_DIRECTION = 2;
  localparam int PAYLOAD_PHASES = 8;

  logic [31:0] payload_control = '0;
  logic [31:0] payload_init_scale = '0;
  int payload_trials [3];
  int payload_completed [3];
  int payload_wrong [3];

  function automatic string payload_name(input int kind);
    case (kind)
      PAYLOAD_DATA: return "write data changed";
      PAYLOAD_ADDRESS: return "write address changed";
      default: return "read turned to a write";
    endcase
  endfunction

  task automatic payload_reset_trial(input int kind, input int phase, input real offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_data;
    logic [31:0] value;
    logic [31:0] init_scale;
    real lead;
    real bin_width;
    bit write;
    bit wrong;
    string tag;
    write = (kind != PAYLOAD_DIRECTION);
    old_value = payload_control;
    new_value = (old_value == 32'h15) ? 32'h0A : 32'h15;
    do reset_data = $urandom;
    while (reset_data[4:0] == old_value[4:0] || reset_data[4:0] == new_value[4:0]);

    // capture edge with the first clk_core edge in the wanted part of its period
    reg_idle();
    bin_width = core_period / PAYLOAD_PHASES;
    forever begin
      @(posedge clk_reg);
      lead = core_edge_time - ($realtime + reg_period);
      while (lead <= 0.0) lead += core_period;
      if (lead >= phase * bin_width && lead < (phase + 1) * bin_width) break;
    end
    tag = $sformatf("%s, reset %0.1f ns after the capture, clk_core %0.2f ns after it",
                    payload_name(kind), offset, lead);
    #(reg_skew);
    reg_we = write;
    reg_addr = ADDR_CONTROL;
    reg_wdata = write ? ($urandom & ~32'h1F) | new_value : $urandom;
    reg_req = 1'b1;
    @(posedge clk_reg);

    // reset, with the host's own outputs changed
    #(offset);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    case (kind)
      PAYLOAD_DATA: reg_wdata = reset_data;
      PAYLOAD_ADDRESS: reg_addr = ADDR_INIT_SCALE;
      default: begin
        reg_we = 1'b1;
        reg_wdata = reset_data;
      end
    endcase
    #(reset_length);
    rst_reg_n = 1'b1;

    // outcome
    reg_read(ADDR_CONTROL, value);
    payload_trials[kind]++;
    wrong = 1'b0;
    if (write && value === new_value) begin
      payload_completed[kind]++;
    end else if (value !== old_value) begin
      wrong = 1'b1;
      port_fail("a request cut by rst_reg_n took the host's payload from during the reset",
                $sformatf(" (%s): CONTROL is %h, it was %h%s", tag, value, old_value,
                          write ? $sformatf(" and the write was of %h", new_value) : string'("")));
    end
    payload_control = value;
    if (kind == PAYLOAD_ADDRESS) begin
      reg_read(ADDR_INIT_SCALE, init_scale);
      if (init_scale !== payload_init_scale) begin
        wrong = 1'b1;
        port_fail("a write cut by rst_reg_n went to the address driven during the reset",
                  $sformatf(" (%s): INIT_SCALE is %h, it was %h", tag, init_scale,
                            payload_init_scale));
        reg_write(ADDR_INIT_SCALE, payload_init_scale);
      end
    end
    if (wrong) payload_wrong[kind]++;
  endtask

  task automatic test_reset_payload();
    reg_read(ADDR_CONTROL, payload_control);
    reg_read(ADDR_INIT_SCALE, payload_init_scale);
    for (int kind = PAYLOAD_DATA; kind <= PAYLOAD_DIRECTION; kind++) begin
      payload_trials[kind] = 0;
      payload_completed[kind] = 0;
      payload_wrong[kind] = 0;
      for (int phase = 0; phase < PAYLOAD_PHASES; phase++) begin
        for (int step = 1; step < 40; step += (kind == PAYLOAD_DATA) ? 1 : 2) begin
          payload_reset_trial(kind, phase, 0.5 * step);
        end
      end
      $display("payload trials, %s: %0d, %0d completed, %0d not performed, %0d wrong",
               payload_name(kind), payload_trials[kind], payload_completed[kind],
               payload_trials[kind] - payload_completed[kind] - payload_wrong[kind],
               payload_wrong[kind]);
    end
  endtask

  task automatic test_reset_reg();
    int lengths [2];
    watchdog_limit = 6.0e6;
    power_up();
    wait_ready();
    stream_on = 1'b1;
    fork
      run_stream();
    join_none

    measure_transfer(1'b1, lengths[1]);
    measure_transfer(1'b0, lengths[0]);
    $display("undisturbed transfers: write %0d, read %0d clk_reg cycles", lengths[1], lengths[0]);
    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k <= lengths[write] + 1; k++) begin
        reg_reset_trial(write[0], k, 1'b0);
        reg_reset_trial(write[0], k, 1'b1);
      end
    end
    test_reset_payload();

    // the core saw none of it
    stream_on = 1'b0;
    while (stream_running) @(posedge clk_core);
    core_cycles(ECHO_LATENCY_LIMIT + 4);
    reg_expect(ADDR_SAMPLE_COUNT, stream_samples, '1, "SAMPLE_COUNT after the register resets");
    reg_expect(ADDR_ECHO_COUNT, stream_echoes, '1, "ECHO_COUNT after the register resets");
    reg_expect(ADDR_STATUS, '0, STATUS_OVERRUN, "STATUS.OVERRUN after the register resets");
    if (cln_total != stream_echoes) begin
      fail($sformatf("%0d cleaned outputs for %0d echo samples", cln_total, stream_echoes));
    end
    $display("stream: %0d samples, %0d echo samples", stream_samples, stream_echoes);
  endtask

  // ---------------------------------------------------------------------------
  // Test mode

  localparam int TEST_TIMEOUT = 400;

  // With test_mode high the register port runs on clk_core, so its outputs may move only
  // on a rising edge of clk_core, apart from the asynchronous effect of either reset.
  always @(reg_ack or reg_rdata) begin
    if (monitors_on && test_mode && rst_core_n && rst_reg_n && $realtime != core_edge_time) begin
      port_fail("reg_ack or reg_rdata moved off a rising clk_core edge in test mode",
                $sformatf(": %0.3f ns after the edge", $realtime - core_edge_time));
    end
  end

  task automatic test_wait_ack(input string tag, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!reg_ack) begin
      core_cycles(1);
      if (++waited > TEST_TIMEOUT) begin
        fail($sformatf("%s: no reg_ack within %0d clk_core cycles in test mode", tag, TEST_TIMEOUT));
        break;
      end
    end
    rdata = reg_rdata;
  endtask

  task automatic test_raise(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            input string tag, output logic [31:0] rdata);
    core_cycles(1);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : $urandom;
    reg_req = 1'b1;
    test_wait_ack(tag, rdata);
  endtask

  task automatic test_release(input string tag);
    int waited;
    core_cycles(1);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      core_cycles(1);
      if (++waited > TEST_TIMEOUT) begin
        fail({tag, ": reg_ack stayed high after reg_req fell in test mode"});
        break;
      end
    end
  endtask

  task automatic test_expect(input logic [11:0] addr, input logic [31:0] wanted, input string tag);
    logic [31:0] value;
    test_raise(1'b0, addr, '0, tag, value);
    test_release(tag);
    if (value !== wanted) fail($sformatf("%s: 0x%03h reads %h, expected %h", tag, addr, value, wanted));
  endtask

  task automatic test_write(input logic [11:0] addr, input logic [31:0] data, input string tag);
    logic [31:0] value;
    test_raise(1'b1, addr, data, tag, value);
    test_release(tag);
  endtask

  // A reset pulse that starts and ends between two rising edges of clk_core. The
  // synchronizers are bypassed, so the acknowledge must be low before the next edge.
  task automatic short_reset(input bit core, input string tag);
    @(posedge clk_core);
    #(core_period / 8.0);
    if (core) rst_core_n = 1'b0;
    else rst_reg_n = 1'b0;
    #(core_period / 8.0);
    if (reg_ack !== 1'b0) fail({tag, ": reg_ack still high during the reset pulse"});
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic test_mode_checks();
    logic [31:0] value;

    // clk_reg stopped low, then the register domain moved onto clk_core. test_mode
    // changes only while both clocks are low, so the clock mux passes no runt pulse.
    reg_idle();
    @(negedge clk_reg);
    reg_clock_on = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    core_cycles(4);

    // transfers on clk_core alone
    test_expect(ADDR_ID, ID_VALUE, "ID in test mode");
    test_write(ADDR_CONTROL, 32'h05, "CONTROL write in test mode");
    test_write(ADDR_INIT_SCALE, 32'h0012_3456, "INIT_SCALE write in test mode");
    test_expect(ADDR_CONTROL, 32'h05, "CONTROL read back in test mode");
    test_expect(ADDR_INIT_SCALE, 32'h0012_3456, "INIT_SCALE read back in test mode");

    // core reset with a read acknowledged and still requested: the read is repeated
    test_raise(1'b0, ADDR_ID, '0, "read held over a short core reset", value);
    short_reset(1'b1, "short core reset");
    test_wait_ack("read repeated after a short core reset", value);
    if (value !== ID_VALUE) fail($sformatf("read repeated after a short core reset returned %h", value));
    test_release("read repeated after a short core reset");
    test_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a short core reset");
    test_expect(ADDR_INIT_SCALE, INIT_SCALE_RESET, "INIT_SCALE after a short core reset");

    // register reset with a read acknowledged, the host then starts again
    test_raise(1'b0, ADDR_CONTROL, '0, "read held over a short register reset", value);
    short_reset(1'b0, "short register reset");
    reg_req = 1'b0;
    core_cycles(20);
    test_expect(ADDR_ID, ID_VALUE, "ID after a short register reset");

    // back to operation
    @(negedge clk_core);
    test_mode = 1'b0;
    #(reg_period / 2.0);
    reg_clock_on = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after test mode");
    wait_ready();
    reg_expect(ADDR_STATUS, STATUS_READY, '1, "STATUS after test mode");
  endtask

  // ---------------------------------------------------------------------------
  // Port protocol

  task automatic check_history(input logic [255:0] sample, input logic [7:0] word, input string tag);
    for (int ch = 0; ch < 8; ch++) begin
      reg_expect(ADDR_HISTORY + 12'(256 * ch) + 12'(word), sample[32*ch +: 32], '1,
                 $sformatf("%s, history of channel %0d", tag, ch));
    end
  endtask

  task automatic test_protocol();
    logic [31:0] value;
    logic [31:0] pointer;
    logic [31:0] next_pointer;
    logic [7:0] step;
    logic [255:0] first;
    logic [255:0] second;
    logic [31:0] rdata;
    bit acked;
    int ticket;
    int misses;
    watchdog_limit = 6.0e6;

    // register side up, core held in reset
    repeat (2) @(posedge clk_core);
    monitors_on = 1'b1;
    repeat (10) @(posedge clk_reg);
    #(reg_skew);
    rst_reg_n = 1'b1;
    ticket = reg_push(1'b0, ADDR_ID, '0, 1'b0, '0, '0, -1);
    for (int i = 0; i < 12; i++) begin
      core_cycles(37);
      offer_sample(random_sample(), 8'h00, 1'b0, 1'b1, 1'b0, 1'b0);
    end
    if (reg_captured > ticket) fail("a register read was acknowledged while rst_core_n was low");

    // samples during initialization are ignored
    core_cycles(5);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    for (int i = 0; i < 7; i++) begin
      core_cycles(23);
      offer_sample(random_sample(), 8'h00, 1'($urandom), 1'b1, 1'b0, 1'b0);
    end
    while (reg_captured <= ticket) @(reg_progress);
    if (reg_results[ticket] !== ID_VALUE) begin
      fail($sformatf("ID read held over the core reset returned %h", reg_results[ticket]));
    end
    wait_ready();

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, '1, "CONTROL after reset");
    reg_expect(ADDR_INIT_SCALE, INIT_SCALE_RESET, '1, "INIT_SCALE after reset");
    reg_expect(ADDR_STATUS, STATUS_READY, '1, "STATUS after initialization");
    for (logic [11:0] addr = ADDR_STEP_COUNT; addr <= ADDR_HIST_POINTER; addr++) begin
      reg_expect(addr, '0, '1, "counter after reset, with samples offered only before READY");
    end

    // unused addresses, read-only words and unlisted fields
    reg_write(12'h00D, 32'hFFFF_FFFF);
    reg_write(12'h0FF, 32'hFFFF_FFFF);
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_write(12'h7FF, 32'hFFFF_FFFF);
    reg_expect(12'h00D, '0, '1, "unused address 0x00D");
    reg_expect(12'h0FF, '0, '1, "unused address 0x0FF");
    reg_expect(12'h200, '0, '1, "unused address 0x200");
    reg_expect(12'h7FF, '0, '1, "unused address 0x7FF");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_write(ADDR_SAMPLE_COUNT, 32'h1234_5678);
    reg_expect(ADDR_SAMPLE_COUNT, '0, '1, "SAMPLE_COUNT after a write");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFE5);
    reg_expect(ADDR_CONTROL, 32'h05, '1, "CONTROL after a write with upper bits set");
    reg_write(ADDR_INIT_SCALE, 32'hAB12_3456);
    reg_expect(ADDR_INIT_SCALE, 32'h0012_3456, '1, "INIT_SCALE after a write with upper bits set");
    reg_write(ADDR_CONTROL, CONTROL_RESET);
    reg_write(ADDR_INIT_SCALE, INIT_SCALE_RESET);

    // weights after initialization
    misses = 0;
    for (int i = 0; i < 256; i++) begin
      reg_read(ADDR_WEIGHT + 12'(i), value);
      if (value !== 0) misses++;
    end
    if (misses != 0) fail($sformatf("%0d weight words are not zero after initialization", misses));

    // first echo sample passes the coils unchanged
    reg_read(ADDR_HIST_POINTER, pointer);
    first = random_sample();
    offer_sample(first, 8'h00, 1'b0, 1'b1, 1'b1, 1'b1);
    core_cycles(ECHO_LATENCY_LIMIT + 4);
    if (cln_total != 1) fail($sformatf("%0d cleaned outputs for one echo sample", cln_total));
    check_history(first, pointer[7:0], "first sample");
    reg_read(ADDR_HIST_POINTER, next_pointer);
    step = next_pointer[7:0] - pointer[7:0];
    if (next_pointer[31:8] != 0 || (step != 8'd1 && step != 8'hFF)) begin
      fail($sformatf("HIST_POINTER moved from %h to %h for one sample", pointer, next_pointer));
    end

    // a clipped echo sample, then one too close
    space_from_last_sample(SAMPLE_PERIOD);
    second = random_sample();
    offer_sample(second, 8'hA5, 1'b0, 1'b1, 1'b1, 1'b1);
    core_cycles(10);
    offer_sample(random_sample(), 8'h00, 1'b1, 1'b1, 1'b1, 1'b0);
    core_cycles(ECHO_LATENCY_LIMIT + 4);
    if (cln_total != 2) fail($sformatf("%0d cleaned outputs for two accepted echo samples", cln_total));
    reg_expect(ADDR_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "STATUS.OVERRUN after a close sample");
    reg_expect(ADDR_SAMPLE_COUNT, 2, '1, "SAMPLE_COUNT with one sample dropped");
    reg_expect(ADDR_ECHO_COUNT, 2, '1, "ECHO_COUNT with one sample dropped");
    reg_expect(ADDR_HIST_POINTER, {24'd0, next_pointer[7:0] + step}, '1,
               "HIST_POINTER with one sample dropped");
    check_history(second, next_pointer[7:0], "second sample");

    // OVERRUN is write-one-to-clear
    reg_write(ADDR_STATUS, 32'hFFFF_FFEF);
    reg_expect(ADDR_STATUS, STATUS_OVERRUN | STATUS_READY, STATUS_OVERRUN | STATUS_READY,
               "STATUS after writing zero to OVERRUN");
    reg_write(ADDR_STATUS, STATUS_OVERRUN);
    reg_expect(ADDR_STATUS, STATUS_READY, STATUS_OVERRUN | STATUS_READY,
               "STATUS after writing one to OVERRUN");

    // handshake with the host holding the request and pausing between transfers
    for (int i = 0; i < 16; i++) begin
      direct_transfer(1'b0, (i % 2 == 1) ? ADDR_INIT_SCALE : ADDR_ID, '0, 1'b0, 1'b0,
                      $urandom_range(0, 3), rdata, acked);
      if (!acked || rdata !== ((i % 2 == 1) ? INIT_SCALE_RESET : ID_VALUE)) begin
        fail($sformatf("read %0d with a held request returned %h", i, rdata));
      end
      repeat ($urandom_range(0, 2)) @(posedge clk_reg);
    end

    // restart clears no counter and ignores samples while it runs
    reg_write(ADDR_COMMAND, 32'h1);
    core_cycles(40);
    offer_sample(random_sample(), 8'h00, 1'b0, 1'b1, 1'b0, 1'b0);
    reg_expect(ADDR_STATUS, '0, STATUS_READY, "STATUS.READY during the restart");
    wait_ready();
    reg_expect(ADDR_SAMPLE_COUNT, 2, '1, "SAMPLE_COUNT after a restart");
    reg_expect(ADDR_ECHO_COUNT, 2, '1, "ECHO_COUNT after a restart");
    reg_expect(ADDR_STATUS, '0, STATUS_OVERRUN, "STATUS.OVERRUN after a sample during restart");
    space_from_last_sample(SAMPLE_PERIOD);
    offer_sample(random_sample(), 8'h00, 1'b0, 1'b1, 1'b1, 1'b1);
    core_cycles(ECHO_LATENCY_LIMIT + 4);
    if (cln_total != 3) fail($sformatf("%0d cleaned outputs after the restart", cln_total));

    // samples during a core reset are ignored
    pulse_core_reset(40);
    for (int i = 0; i < 4; i++) begin
      core_cycles(9);
      offer_sample(random_sample(), 8'h00, 1'($urandom), 1'b1, 1'b0, 1'b0);
    end
    wait_ready();
    reg_expect(ADDR_SAMPLE_COUNT, '0, '1, "SAMPLE_COUNT after a core reset");
    reg_expect(ADDR_ECHO_COUNT, '0, '1, "ECHO_COUNT after a core reset");
    reg_expect(ADDR_STATUS, STATUS_READY, '1, "STATUS after a core reset");
    core_cycles(ECHO_LATENCY_LIMIT + 4);
    if (cln_total != 3) fail($sformatf("%0d cleaned outputs, samples in reset were not ignored", cln_total));

    test_mode_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    core_skew = core_period / 4.0;
    // The phase moves with the seed on a grid that keeps the two clocks' edges apart.
    if (test_name == "reset_both") reg_phase = 1.013 + 1.1 * (seed % 17);
    reset_length = 3.0 * core_period;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns at %0.3f ns", test_name,
             seed, core_period, reg_period, reg_phase);

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(reg_phase);
        forever begin
          clk_reg = reg_clock_on ? ~clk_reg : 1'b0;
          #(reg_period / 2.0);
        end
      end
      forever begin
        #10000.0;
        if ($realtime > watchdog_limit) begin
          fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
          finish_run();
        end
      end
    join_none

    // Both resets fall just after time zero, so that an asynchronous reset acts on
    // every flop before the first clock edge.
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;

    case (test_name)
      "workload", "echo_phases", "clip", "quiet", "restart", "regs", "overrun", "reset_core",
      "scale", "reset_reg", "reset_both", "protocol": test_started = 1'b1;
      default: begin
        fail({"unknown test '", test_name, "'"});
        finish_run();
      end
    endcase
  end

  // One process for each kind of run keeps each generated function small enough
  // to compile in reasonable time.
  initial begin : case_run
    wait (test_started);
    if (test_name != "reset_reg" && test_name != "reset_both" && test_name != "protocol") begin
      run_case(test_name, test_name == "workload", 0);
      // The cases measured against float64 RLS ride on other runs, because the sign-off
      // tool allows a bench twelve runs and all twelve are taken.
      case (test_name)
        "quiet": begin
          run_case("tracking_m6", 1'b0, NEED_REJECTION);
          run_case("tracking_m8", 1'b0, NEED_REJECTION);
          run_case("quiet_noise", 1'b0, NEED_REJECTION);
          run_case("floor_65", 1'b0, NEED_REJECTION);
        end
        "echo_phases": run_case("weak_m6", 1'b0, NEED_REJECTION);
        "clip": run_case("strong_m10", 1'b0, NEED_DEPARTURE);
        "restart": run_case("fast_m2", 1'b0, NEED_REJECTION | NEED_STATUS);
        "reset_core": run_case("fast_m0", 1'b0, NEED_REJECTION | NEED_STATUS);
        default: ;
      endcase
      finish_run();
    end
  end

  initial begin : reset_reg_run
    wait (test_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin : reset_both_run
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin : protocol_run
    wait (test_started);
    if (test_name == "protocol") begin
      test_protocol();
      finish_run();
    end
  end
endmodule
