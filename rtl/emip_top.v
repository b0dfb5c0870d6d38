// Cowberry-EMIP top level
module emip_top #(
    parameter LANES = 1
) (
    // Core clock and sample port
    input          clk_core,
    input          rst_core_n,
    input  [255:0] smp_data,
    input  [7:0]   smp_clip,
    input          smp_valid,
    input          seq_noise,
    input          seq_echo,

    // Cleaned output
    output [127:0] cln_data,
    output         cln_valid,

    // Register port
    input          clk_reg,
    input          rst_reg_n,
    input          reg_req,
    input          reg_we,
    input  [11:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    // Test
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    wire         clk_reg_tree;
    wire         rst_core_sync_n;
    wire         rst_reg_sync_n;
    wire         rst_core_reg_sync_n;

    wire         smp_accept;
    wire         smp_echo;
    wire         smp_noise;
    wire         smp_clean;
    wire [255:0] smp_word;
    wire [7:0]   smp_hist_addr;
    wire [2:0]   smp_depth;
    wire         hist_wr_en;
    wire [7:0]   hist_wr_addr;
    wire [255:0] hist_wr_data;
    wire         sample_dropped;
    wire         clean_run_full;
    wire [7:0]   hist_pointer;

    wire         locked;
    wire         ready;
    wire         hist_rd_en;
    wire [7:0]   hist_rd_addr;
    wire [63:0]  hist_rd_h2;
    wire [63:0]  hist_rd_h3;
    wire         engine_cln_valid;
    wire [127:0] engine_cln_data;
    wire [3:0]   cfg_forget;
    wire         cfg_train;
    wire [23:0]  cfg_init_scale;
    wire         cmd_restart;
    wire         st_training;
    wire         st_pending;
    wire         st_hold;
    wire         ev_step_done;
    wire         ev_step_abandon;
    wire [15:0]  step_cycles;
    wire [15:0]  turnaround_cycles;
    wire [15:0]  predict_cycles;
    wire         wt_rd_req;
    wire [6:0]   wt_rd_addr;
    wire         wt_rd_ack;
    wire [63:0]  wt_rd_data;

    wire         reg_hist_req;
    wire [2:0]   reg_hist_channel;
    wire [7:0]   reg_hist_addr;
    wire         reg_hist_ack;
    wire [31:0]  reg_hist_data;

    wire         acc_start;
    wire         acc_write;
    wire [11:0]  acc_addr;
    wire [31:0]  acc_wdata;
    wire         acc_done;
    wire [31:0]  acc_rdata;

    // Clocks and resets
    emip_clock_mux u_reg_clock_mux (
        .clk_a  (clk_reg),
        .clk_b  (clk_core),
        .select (test_mode),
        .clk_out(clk_reg_tree)
    );

    emip_reset_sync u_core_reset (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .test_mode(test_mode),
        .rst_n_out(rst_core_sync_n)
    );

    emip_reset_sync u_reg_reset (
        .clk      (clk_reg_tree),
        .rst_n_in (rst_reg_n),
        .test_mode(test_mode),
        .rst_n_out(rst_reg_sync_n)
    );

    emip_reset_sync u_core_reset_reg (
        .clk      (clk_reg_tree),
        .rst_n_in (rst_core_n),
        .test_mode(test_mode),
        .rst_n_out(rst_core_reg_sync_n)
    );

    // Sample input
    emip_sample_in u_sample (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .smp_data      (smp_data),
        .smp_clip      (smp_clip),
        .smp_valid     (smp_valid),
        .seq_noise     (seq_noise),
        .seq_echo      (seq_echo),
        .ready         (ready),
        .locked        (locked),
        .smp_accept    (smp_accept),
        .smp_echo      (smp_echo),
        .smp_noise     (smp_noise),
        .smp_clean     (smp_clean),
        .smp_word      (smp_word),
        .smp_hist_addr (smp_hist_addr),
        .smp_depth     (smp_depth),
        .hist_wr_en    (hist_wr_en),
        .hist_wr_addr  (hist_wr_addr),
        .hist_wr_data  (hist_wr_data),
        .sample_dropped(sample_dropped),
        .clean_run_full(clean_run_full),
        .hist_pointer  (hist_pointer)
    );

    // History
    emip_history u_history (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .wr_en         (hist_wr_en),
        .wr_addr       (hist_wr_addr),
        .wr_data       (hist_wr_data),
        .eng_rd_en     (hist_rd_en),
        .eng_rd_addr   (hist_rd_addr),
        .eng_rd_h2     (hist_rd_h2),
        .eng_rd_h3     (hist_rd_h3),
        .reg_rd_req    (reg_hist_req),
        .reg_rd_channel(reg_hist_channel),
        .reg_rd_addr   (reg_hist_addr),
        .reg_rd_ack    (reg_hist_ack),
        .reg_rd_data   (reg_hist_data)
    );

    // Engine
    emip_engine #(
        .LANES(LANES)
    ) u_engine (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
        .scan_en          (scan_en),
        .smp_accept       (smp_accept),
        .smp_echo         (smp_echo),
        .smp_noise        (smp_noise),
        .smp_clean        (smp_clean),
        .smp_word         (smp_word),
        .smp_hist_addr    (smp_hist_addr),
        .smp_depth        (smp_depth),
        .locked           (locked),
        .ready            (ready),
        .hist_rd_en       (hist_rd_en),
        .hist_rd_addr     (hist_rd_addr),
        .hist_rd_h2       (hist_rd_h2),
        .hist_rd_h3       (hist_rd_h3),
        .cln_valid        (engine_cln_valid),
        .cln_data         (engine_cln_data),
        .cfg_forget       (cfg_forget),
        .cfg_train        (cfg_train),
        .cfg_init_scale   (cfg_init_scale),
        .cmd_restart      (cmd_restart),
        .st_training      (st_training),
        .st_pending       (st_pending),
        .st_hold          (st_hold),
        .ev_step_done     (ev_step_done),
        .ev_step_abandon  (ev_step_abandon),
        .step_cycles      (step_cycles),
        .turnaround_cycles(turnaround_cycles),
        .predict_cycles   (predict_cycles),
        .wt_rd_req        (wt_rd_req),
        .wt_rd_addr       (wt_rd_addr),
        .wt_rd_ack        (wt_rd_ack),
        .wt_rd_data       (wt_rd_data)
    );

    // Cleaned output
    emip_output u_output (
        .clk      (clk_core),
        .rst_n    (rst_core_sync_n),
        .scan_en  (scan_en),
        .in_valid (engine_cln_valid),
        .in_data  (engine_cln_data),
        .cln_valid(cln_valid),
        .cln_data (cln_data)
    );

    // Register map and port
    emip_regmap u_regmap (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
        .acc_start        (acc_start),
        .acc_write        (acc_write),
        .acc_addr         (acc_addr),
        .acc_wdata        (acc_wdata),
        .acc_done         (acc_done),
        .acc_rdata        (acc_rdata),
        .cfg_forget       (cfg_forget),
        .cfg_train        (cfg_train),
        .cfg_init_scale   (cfg_init_scale),
        .cmd_restart      (cmd_restart),
        .ready            (ready),
        .st_training      (st_training),
        .st_pending       (st_pending),
        .st_hold          (st_hold),
        .ev_step_done     (ev_step_done),
        .ev_step_abandon  (ev_step_abandon),
        .step_cycles      (step_cycles),
        .turnaround_cycles(turnaround_cycles),
        .predict_cycles   (predict_cycles),
        .wt_rd_req        (wt_rd_req),
        .wt_rd_addr       (wt_rd_addr),
        .wt_rd_ack        (wt_rd_ack),
        .wt_rd_data       (wt_rd_data),
        .sample_accepted  (smp_accept),
        .sample_dropped   (sample_dropped),
        .clean_run_full   (clean_run_full),
        .hist_pointer     (hist_pointer),
        .echo_sent        (cln_valid),
        .hist_rd_req      (reg_hist_req),
        .hist_rd_channel  (reg_hist_channel),
        .hist_rd_addr     (reg_hist_addr),
        .hist_rd_ack      (reg_hist_ack),
        .hist_rd_data     (reg_hist_data)
    );

    emip_reg_port u_regport (
        .clk_reg   (clk_reg_tree),
        .rst_reg_n (rst_reg_sync_n),
        .rst_core_reg_n(rst_core_reg_sync_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk_core  (clk_core),
        .rst_core_n(rst_core_sync_n),
        .acc_start (acc_start),
        .acc_write (acc_write),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_done  (acc_done),
        .acc_rdata (acc_rdata)
    );

    // Scan chains are stitched after synthesis.
    assign scan_out = 8'd0;

endmodule
