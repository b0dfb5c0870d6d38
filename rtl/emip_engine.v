// Cowberry-EMIP engine. The sequencer drives the lane, the coil sums, the gain unit
// and the regressor, and the matrix, vector and weight banks, which sit behind their
// own clock gates. With LANES = 2 a second lane takes rows 16 to 31 of the sweep.
module emip_engine #(
    parameter LANES = 1
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    // Sample hand-over
    input          smp_accept,
    input          smp_echo,
    input          smp_noise,
    input          smp_clean,
    input  [255:0] smp_word,
    input  [7:0]   smp_hist_addr,
    input  [2:0]   smp_depth,
    output         locked,
    output         ready,

    // History reads
    output         hist_rd_en,
    output [7:0]   hist_rd_addr,
    input  [63:0]  hist_rd_h2,
    input  [63:0]  hist_rd_h3,

    // Cleaned output
    output         cln_valid,
    output [127:0] cln_data,

    // Configuration
    input  [3:0]   cfg_forget,
    input          cfg_train,
    input  [23:0]  cfg_init_scale,
    input          cmd_restart,

    // Status
    output         st_training,
    output         st_pending,
    output         st_hold,
    output         ev_step_done,
    output         ev_step_abandon,
    output [15:0]  step_cycles,
    output [15:0]  turnaround_cycles,
    output [15:0]  predict_cycles,

    // Weight reads
    input          wt_rd_req,
    input  [6:0]   wt_rd_addr,
    output         wt_rd_ack,
    output [63:0]  wt_rd_data
);

    // Sequencer outputs
    wire        reg_load_newest;
    wire        reg_load_history;
    wire [2:0]  reg_tap;
    wire        reg_tap_valid;
    wire        reg_dither;
    wire [4:0]  reg_dither_index;
    wire [1:0]  reg_dither_negative;
    wire        reg_dither_restart;
    wire        reg_dither_advance;
    wire [31:0] reg_select;
    wire        vec_select;
    wire        vec_clear;
    wire [5:0]  vec_clear_addr;
    wire        vec_read_self;
    wire [5:0]  vec_read_self_addr;
    wire        vec_read_other;
    wire [5:0]  vec_read_other_addr;
    wire        vec_write_self;
    wire [5:0]  vec_write_self_addr;
    wire        vec_write_other;
    wire [5:0]  vec_write_other_addr;
    wire        wgt_clear;
    wire [5:0]  wgt_clear_addr;
    wire        wgt_read_pass;
    wire [1:0]  wgt_read_pass_coil;
    wire [4:0]  wgt_read_pass_index;
    wire        wgt_read_both;
    wire        wgt_read_both_half;
    wire [4:0]  wgt_read_both_index;
    wire        wgt_write;
    wire [1:0]  wgt_write_coil;
    wire [4:0]  wgt_write_index;
    wire        mat_copy;
    wire        mat_init;
    wire [7:0]  mat_init_addr;
    wire [23:0] mat_init_scale;
    wire        mat_read_w;
    wire        mat_read_w_bank_low;
    wire [7:0]  mat_read_w_addr;
    wire        mat_read_s;
    wire        mat_read_s_bank_low;
    wire [7:0]  mat_read_s_addr;
    wire        mat_write_w;
    wire        mat_write_w_bank_low;
    wire [7:0]  mat_write_w_addr;
    wire        mat_write_s;
    wire        mat_write_s_bank_low;
    wire [7:0]  mat_write_s_addr;
    wire        lane_enable;
    wire        x_load;
    wire [2:0]  x_select;
    wire        y_load;
    wire [3:0]  y_select;
    wire        a_negate;
    wire [1:0]  a_round;
    wire        a_dot;
    wire [7:0]  align;
    wire [1:0]  source_matrix;
    wire [1:0]  source_weight;
    wire [1:0]  matrix_group;
    wire        conj;
    wire        diag;
    wire        scale_enable;
    wire [3:0]  matrix_scale;
    wire        halve;
    wire [3:0]  reg_quiet;
    wire [63:0] pi_word;
    wire        pi_wide;
    wire [3:0]  forget;
    wire        wb_load;
    wire [1:0]  wb_select;
    wire        b_conj;
    wire        pi_add;
    wire [1:0]  pi_first;
    wire        pi_finish;
    wire [1:0]  err_take_a;
    wire [3:0]  err_take_b;
    wire [3:0]  err_first;
    wire        err_round;
    wire [31:0] err_finish;
    wire        err_finish_clean;
    wire [3:0]  err_xi_select;
    wire        gain_kill;
    wire        upper_k_load;
    wire        upper_x_load;
    wire        upper_y_load;
    wire        upper_wb_load;
    wire        upper_conj;
    wire        upper_diag;
    wire        upper_pi_write;
    wire        upper_diag_high;
    wire [63:0] upper_wb;
    wire [63:0] upper_pi;
    wire        gain_capture_u;
    wire        gain_capture_upper;
    wire        gain_capture_slot;
    wire        gain_row_done;
    wire        gain_row_odd;
    wire        gain_row_first;
    wire        gain_row_last;
    wire        gain_hold;

    // Datapath nets
    wire [31:0] u_word;
    wire [63:0] vector_self;
    wire [63:0] vector_other;
    wire [63:0] w0_word;
    wire [63:0] w1_word;
    wire [63:0] pass_word;
    wire [47:0] matrix_w_word;
    wire [47:0] matrix_s_word;
    wire [63:0] xi_word;
    wire [63:0] gain_x;
    wire [63:0] gain_y;
    wire [53:0] dot_x;
    wire [41:0] q_window;
    wire [63:0] wb;
    wire [63:0] pi;
    wire        diag_high;
    wire [63:0] a_re_sum;
    wire [63:0] a_re_carry;
    wire [63:0] a_im_sum;
    wire [63:0] a_im_carry;
    wire [53:0] b_re_sum;
    wire [53:0] b_re_carry;
    wire [53:0] b_im_sum;
    wire [53:0] b_im_carry;

    emip_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .smp_accept          (smp_accept),
        .smp_echo            (smp_echo),
        .smp_noise           (smp_noise),
        .smp_clean           (smp_clean),
        .smp_hist_addr       (smp_hist_addr),
        .smp_depth           (smp_depth),
        .locked              (locked),
        .ready               (ready),
        .hist_rd_en          (hist_rd_en),
        .hist_rd_addr        (hist_rd_addr),
        .cfg_forget          (cfg_forget),
        .cfg_train           (cfg_train),
        .cfg_init_scale      (cfg_init_scale),
        .cmd_restart         (cmd_restart),
        .st_training         (st_training),
        .st_pending          (st_pending),
        .st_hold             (st_hold),
        .ev_step_done        (ev_step_done),
        .ev_step_abandon     (ev_step_abandon),
        .step_cycles         (step_cycles),
        .turnaround_cycles   (turnaround_cycles),
        .predict_cycles      (predict_cycles),
        .cln_valid           (cln_valid),
        .reg_load_newest     (reg_load_newest),
        .reg_load_history    (reg_load_history),
        .reg_tap             (reg_tap),
        .reg_tap_valid       (reg_tap_valid),
        .reg_dither          (reg_dither),
        .reg_dither_index    (reg_dither_index),
        .reg_dither_negative (reg_dither_negative),
        .reg_dither_restart  (reg_dither_restart),
        .reg_dither_advance  (reg_dither_advance),
        .reg_select          (reg_select),
        .reg_quiet           (reg_quiet),
        .vec_select          (vec_select),
        .vec_clear           (vec_clear),
        .vec_clear_addr      (vec_clear_addr),
        .vec_read_self       (vec_read_self),
        .vec_read_self_addr  (vec_read_self_addr),
        .vec_read_other      (vec_read_other),
        .vec_read_other_addr (vec_read_other_addr),
        .vec_write_self      (vec_write_self),
        .vec_write_self_addr (vec_write_self_addr),
        .vec_write_other     (vec_write_other),
        .vec_write_other_addr(vec_write_other_addr),
        .vec_pi_wide         (pi_wide),
        .wgt_clear           (wgt_clear),
        .wgt_clear_addr      (wgt_clear_addr),
        .wgt_read_pass       (wgt_read_pass),
        .wgt_read_pass_coil  (wgt_read_pass_coil),
        .wgt_read_pass_index (wgt_read_pass_index),
        .wgt_read_both       (wgt_read_both),
        .wgt_read_both_half  (wgt_read_both_half),
        .wgt_read_both_index (wgt_read_both_index),
        .wgt_write           (wgt_write),
        .wgt_write_coil      (wgt_write_coil),
        .wgt_write_index     (wgt_write_index),
        .mat_copy            (mat_copy),
        .mat_init            (mat_init),
        .mat_init_addr       (mat_init_addr),
        .mat_init_scale      (mat_init_scale),
        .mat_read_w          (mat_read_w),
        .mat_read_w_bank_low (mat_read_w_bank_low),
        .mat_read_w_addr     (mat_read_w_addr),
        .mat_read_s          (mat_read_s),
        .mat_read_s_bank_low (mat_read_s_bank_low),
        .mat_read_s_addr     (mat_read_s_addr),
        .mat_write_w         (mat_write_w),
        .mat_write_w_bank_low(mat_write_w_bank_low),
        .mat_write_w_addr    (mat_write_w_addr),
        .mat_write_s         (mat_write_s),
        .mat_write_s_bank_low(mat_write_s_bank_low),
        .mat_write_s_addr    (mat_write_s_addr),
        .lane_enable         (lane_enable),
        .x_load              (x_load),
        .x_select            (x_select),
        .y_load              (y_load),
        .y_select            (y_select),
        .a_negate            (a_negate),
        .a_round             (a_round),
        .a_dot               (a_dot),
        .align               (align),
        .source_matrix       (source_matrix),
        .source_weight       (source_weight),
        .matrix_group        (matrix_group),
        .conj                (conj),
        .diag                (diag),
        .scale_enable        (scale_enable),
        .forget              (forget),
        .matrix_scale        (matrix_scale),
        .halve               (halve),
        .wb_load             (wb_load),
        .wb_select           (wb_select),
        .b_conj              (b_conj),
        .pi_add              (pi_add),
        .pi_first            (pi_first),
        .pi_finish           (pi_finish),
        .diag_high           (diag_high),
        .upper_k_load        (upper_k_load),
        .upper_x_load        (upper_x_load),
        .upper_y_load        (upper_y_load),
        .upper_wb_load       (upper_wb_load),
        .upper_conj          (upper_conj),
        .upper_diag          (upper_diag),
        .upper_pi_write      (upper_pi_write),
        .upper_diag_high     (upper_diag_high),
        .err_take_a          (err_take_a),
        .err_take_b          (err_take_b),
        .err_first           (err_first),
        .err_round           (err_round),
        .err_finish          (err_finish),
        .err_finish_clean    (err_finish_clean),
        .err_xi_select       (err_xi_select),
        .gain_kill           (gain_kill),
        .gain_capture_u      (gain_capture_u),
        .gain_capture_upper  (gain_capture_upper),
        .gain_capture_slot   (gain_capture_slot),
        .gain_row_done       (gain_row_done),
        .gain_row_odd        (gain_row_odd),
        .gain_row_first      (gain_row_first),
        .gain_row_last       (gain_row_last),
        .gain_hold           (gain_hold)
    );

    // Regressor
    emip_regressor u_regressor (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load_newest (reg_load_newest),
        .newest      (smp_word[255:128]),
        .load_history(reg_load_history),
        .tap         (reg_tap),
        .tap_valid   (reg_tap_valid),
        .history_h2  (hist_rd_h2),
        .history_h3  (hist_rd_h3),
        .dither      (reg_dither),
        .dither_index(reg_dither_index),
        .dither_negative(reg_dither_negative),
        .dither_restart(reg_dither_restart),
        .dither_advance(reg_dither_advance),
        .forget      (forget),
        .select      (reg_select),
        .word        (u_word),
        .quiet       (reg_quiet)
    );

    // pi of 32.0 or more in either part, for the sequencer
    assign pi_word = upper_pi_write ? upper_pi : pi;
    assign pi_wide = (pi_word[31] != pi_word[30]) || (pi_word[31] != pi_word[29])
                  || (pi_word[63] != pi_word[62]) || (pi_word[63] != pi_word[61]);

    // Banks
    emip_vectors u_vectors (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .select          (vec_select),
        .clear           (vec_clear),
        .clear_addr      (vec_clear_addr),
        .read_self       (vec_read_self),
        .read_self_addr  (vec_read_self_addr),
        .read_other      (vec_read_other),
        .read_other_addr (vec_read_other_addr),
        .write_self      (vec_write_self),
        .write_self_addr (vec_write_self_addr),
        .write_self_data (wb),
        .write_other     (vec_write_other),
        .write_other_addr(vec_write_other_addr),
        .write_other_data(pi_word),
        .self_word       (vector_self),
        .other_word      (vector_other)
    );

    emip_weights u_weights (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .ready          (ready),
        .clear          (wgt_clear),
        .clear_addr     (wgt_clear_addr),
        .read_pass      (wgt_read_pass),
        .read_pass_coil (wgt_read_pass_coil),
        .read_pass_index(wgt_read_pass_index),
        .read_both      (wgt_read_both),
        .read_both_half (wgt_read_both_half),
        .read_both_index(wgt_read_both_index),
        .write          (wgt_write),
        .write_coil     (wgt_write_coil),
        .write_index    (wgt_write_index),
        .write_data     (wb),
        .w0_word        (w0_word),
        .w1_word        (w1_word),
        .pass_word      (pass_word),
        .host_req       (wt_rd_req),
        .host_addr      (wt_rd_addr),
        .host_ack       (wt_rd_ack),
        .host_data      (wt_rd_data)
    );

    emip_matrix u_matrix (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .copy          (mat_copy),
        .init          (mat_init),
        .init_addr     (mat_init_addr),
        .init_scale    (mat_init_scale),
        .read_w          (mat_read_w),
        .read_w_bank_low (mat_read_w_bank_low),
        .read_w_addr     (mat_read_w_addr),
        .read_s          (mat_read_s),
        .read_s_bank_low (mat_read_s_bank_low),
        .read_s_addr     (mat_read_s_addr),
        .write_w         (mat_write_w),
        .write_w_bank_low(mat_write_w_bank_low),
        .write_w_addr    (mat_write_w_addr),
        .write_w_data    ({wb[55:32], wb[23:0]}),
        .write_s         (mat_write_s),
        .write_s_bank_low(mat_write_s_bank_low),
        .write_s_addr    (mat_write_s_addr),
        .write_s_data    ((LANES > 1) ? {upper_wb[55:32], upper_wb[23:0]} : {wb[55:32], wb[23:0]}),
        .group_w_word  (matrix_w_word),
        .group_s_word  (matrix_s_word)
    );

    // Lane and coil sums
    emip_lane u_lane0 (
        .clk             (clk),
        .scan_en         (scan_en),
        .enable          (lane_enable),
        .x_load          (x_load),
        .x_select        (x_select),
        .y_load          (y_load),
        .y_select        (y_select),
        .vector_other    (vector_other),
        .vector_self     (vector_self),
        .xi_word         (xi_word),
        .gain_x          (gain_x),
        .gain_y          (gain_y),
        .w0_word         (w0_word),
        .w1_word         (w1_word),
        .u_word          (u_word),
        .a_negate        (a_negate),
        .a_round         (a_round),
        .a_dot           (a_dot),
        .dot_x           (dot_x),
        .align           (align),
        .source_matrix   (source_matrix),
        .source_weight   (source_weight),
        .matrix_group    (matrix_group),
        .matrix_w_word   (matrix_w_word),
        .matrix_s_word   (matrix_s_word),
        .weight_word     (pass_word),
        .conj            (conj),
        .diag            (diag),
        .scale_enable    (scale_enable),
        .forget          (forget),
        .matrix_scale    (matrix_scale),
        .halve           (halve),
        .wb_load         (wb_load),
        .wb_select       (wb_select),
        .b_conj          (b_conj),
        .pi_add          (pi_add),
        .pi_first        (pi_first),
        .pi_finish       (pi_finish),
        .wb              (wb),
        .pi              (pi),
        .q_window        (q_window),
        .diag_high       (diag_high),
        .a_re_sum        (a_re_sum),
        .a_re_carry      (a_re_carry),
        .a_im_sum        (a_im_sum),
        .a_im_carry      (a_im_carry),
        .b_re_sum        (b_re_sum),
        .b_re_carry      (b_re_carry),
        .b_im_sum        (b_im_sum),
        .b_im_carry      (b_im_carry)
    );

    emip_error u_error (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .coil_word   (smp_word[127:0]),
        .a_re_sum    (a_re_sum[53:0]),
        .a_re_carry  (a_re_carry[53:0]),
        .a_im_sum    (a_im_sum[53:0]),
        .a_im_carry  (a_im_carry[53:0]),
        .b_re_sum    (b_re_sum),
        .b_re_carry  (b_re_carry),
        .b_im_sum    (b_im_sum),
        .b_im_carry  (b_im_carry),
        .take_a      (err_take_a),
        .take_b      (err_take_b),
        .first       (err_first),
        .round       (err_round),
        .finish      (err_finish),
        .finish_clean(err_finish_clean),
        .xi_select   (err_xi_select),
        .xi_word     (xi_word),
        .clean_data  (cln_data)
    );

    // Second lane
    generate
        if (LANES > 1) begin : second_lane
            wire        upper_k_clk;
            reg  [63:0] upper_k_q;

            // k_old of the next row of lane 1 waits here while lane 0 takes its own.
            emip_clock_gate u_upper_k_gate (
                .clk        (clk),
                .enable     (upper_k_load),
                .test_enable(scan_en),
                .gclk       (upper_k_clk)
            );

            always @(posedge upper_k_clk) begin
                upper_k_q <= vector_other;
            end

            emip_lane u_lane1 (
                .clk          (clk),
                .scan_en      (scan_en),
                .enable       (lane_enable),
                .x_load       (upper_x_load),
                .x_select     (3'b001),
                .y_load       (upper_y_load),
                .y_select     (4'b0010),
                .vector_other (upper_k_q),
                .vector_self  (vector_self),
                .xi_word      (64'd0),
                .gain_x       (64'd0),
                .gain_y       (64'd0),
                .w0_word      (64'd0),
                .w1_word      (64'd0),
                .u_word       (u_word),
                .a_negate     (a_negate),
                .a_round      (a_round),
                .a_dot        (1'b0),
                .dot_x        (54'd0),
                .align        (align),
                .source_matrix(source_matrix),
                .source_weight(source_weight),
                .matrix_group (2'b11),
                .matrix_w_word(matrix_s_word),
                .matrix_s_word(matrix_s_word),
                .weight_word  (64'd0),
                .conj         (upper_conj),
                .diag         (upper_diag),
                .scale_enable (scale_enable),
                .forget       (forget),
                .matrix_scale (matrix_scale),
                .halve        (halve),
                .wb_load      (upper_wb_load),
                .wb_select    (2'd1),
                .b_conj       (1'b0),
                .pi_add       (pi_add),
                .pi_first     (pi_first),
                .pi_finish    (pi_finish),
                .wb           (upper_wb),
                .pi           (upper_pi),
                .q_window     (),
                .diag_high    (upper_diag_high),
                .a_re_sum     (),
                .a_re_carry   (),
                .a_im_sum     (),
                .a_im_carry   (),
                .b_re_sum     (),
                .b_re_carry   (),
                .b_im_sum     (),
                .b_im_carry   ()
            );
        end else begin : single_lane
            assign upper_wb = 64'd0;
            assign upper_pi = 64'd0;
            assign upper_diag_high = 1'b0;
        end
    endgenerate

    // Gain
    emip_gain #(
        .LANES(LANES)
    ) u_gain (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .kill        (gain_kill),
        .capture_u   (gain_capture_u),
        .capture_upper(gain_capture_upper),
        .capture_slot(gain_capture_slot),
        .u_word      (u_word),
        .row_done    (gain_row_done),
        .row_odd     (gain_row_odd),
        .row_first   (gain_row_first),
        .row_last    (gain_row_last),
        .pi          (pi),
        .pi_upper    (upper_pi),
        .hold        (gain_hold),
        .forget      (forget),
        .a_sum       (a_re_sum[53:0]),
        .a_carry     (a_re_carry[53:0]),
        .q_window    (q_window),
        .x_operand   (gain_x),
        .y_operand   (gain_y),
        .dot_x       (dot_x)
    );

endmodule
