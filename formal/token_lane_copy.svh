// One engine copy for the lane proof of mutant 92, without the banks
module `COPY_MODULE (
    input         clk,
    input         rst_n,
    input         smp_accept,
    input         smp_echo,
    input         smp_noise,
    input         smp_clean,
    input  [7:0]  smp_hist_addr,
    input  [2:0]  smp_depth,
    input  [3:0]  cfg_forget,
    input         cfg_train,
    input  [23:0] cfg_init_scale,
    input         cmd_restart,
    input  [31:0] u_word,
    input  [3:0]  reg_quiet,
    input         vec_pi_wide,
    input  [63:0] xi_word,
    input  [63:0] w0_word,
    input  [63:0] w1_word,
    input  [63:0] pass_word,
    input  [63:0] vector_self,
    input  [63:0] vector_other,
    input  [47:0] matrix_w_word,
    input  [47:0] matrix_s_word
);

    // Sequencer outputs
    wire        locked, ready, hist_rd_en;
    wire [7:0]  hist_rd_addr;
    wire        st_training, st_pending, st_hold, ev_step_done, ev_step_abandon, cln_valid;
    wire [15:0] step_cycles, turnaround_cycles, predict_cycles;
    wire        reg_load_newest, reg_load_history, reg_tap_valid;
    wire [2:0]  reg_tap;
    wire [31:0] reg_select;
    wire        vec_select, vec_clear, vec_read_self, vec_read_other, vec_write_self, vec_write_other;
    wire [5:0]  vec_clear_addr, vec_read_self_addr, vec_read_other_addr, vec_write_self_addr, vec_write_other_addr;
    wire        wgt_clear, wgt_read_pass, wgt_read_both, wgt_read_both_half, wgt_write;
    wire [5:0]  wgt_clear_addr;
    wire [1:0]  wgt_read_pass_coil, wgt_write_coil;
    wire [4:0]  wgt_read_pass_index, wgt_read_both_index, wgt_write_index;
    wire        mat_copy, mat_init, mat_read_w, mat_read_w_bank_low, mat_read_s, mat_read_s_bank_low;
    wire        mat_write_w, mat_write_w_bank_low, mat_write_s, mat_write_s_bank_low;
    wire [7:0]  mat_init_addr, mat_read_w_addr, mat_read_s_addr, mat_write_w_addr, mat_write_s_addr;
    wire [23:0] mat_init_scale;
    wire        lane_enable, x_load, y_load, a_negate, a_dot, conj, diag, scale_enable;
    wire        halve, wb_load, b_conj, pi_add, pi_finish;
    wire [2:0]  x_select;
    wire [3:0]  y_select, forget, matrix_scale;
    wire [1:0]  a_round, source_matrix, source_weight, matrix_group, wb_select, pi_first;
    wire [7:0]  align;
    wire        upper_k_load, upper_x_load, upper_y_load, upper_wb_load, upper_conj, upper_diag, upper_pi_write;
    wire [1:0]  err_take_a;
    wire [3:0]  err_take_b, err_first, err_xi_select;
    wire        err_round, err_finish_clean;
    wire [31:0] err_finish;
    wire        gain_kill, gain_capture_u, gain_capture_upper, gain_capture_slot;
    wire        gain_row_done, gain_row_odd, gain_row_first, gain_row_last, gain_hold;

    // Datapath
    wire [63:0] gain_x, gain_y, wb, pi;
    wire [53:0] dot_x;
    wire [41:0] q_window;
    wire        diag_high;
    wire [63:0] a_re_sum, a_re_carry, a_im_sum, a_im_carry;
    wire [53:0] b_re_sum, b_re_carry, b_im_sum, b_im_carry;
    wire [63:0] upper_pi = 64'd0;

    `COPY_SEQUENCER u_sequencer (
        .clk(clk), .rst_n(rst_n), .smp_accept(smp_accept), .smp_echo(smp_echo), .smp_noise(smp_noise),
        .smp_clean(smp_clean), .smp_hist_addr(smp_hist_addr), .smp_depth(smp_depth), .locked(locked),
        .ready(ready), .hist_rd_en(hist_rd_en), .hist_rd_addr(hist_rd_addr), .cfg_forget(cfg_forget),
        .cfg_train(cfg_train), .cfg_init_scale(cfg_init_scale), .cmd_restart(cmd_restart),
        .st_training(st_training), .st_pending(st_pending), .st_hold(st_hold), .ev_step_done(ev_step_done),
        .ev_step_abandon(ev_step_abandon), .step_cycles(step_cycles), .turnaround_cycles(turnaround_cycles),
        .predict_cycles(predict_cycles), .cln_valid(cln_valid), .reg_load_newest(reg_load_newest),
        .reg_load_history(reg_load_history), .reg_tap(reg_tap), .reg_tap_valid(reg_tap_valid),
        .reg_select(reg_select), .reg_quiet(reg_quiet), .vec_select(vec_select), .vec_clear(vec_clear),
        .vec_clear_addr(vec_clear_addr), .vec_read_self(vec_read_self), .vec_read_self_addr(vec_read_self_addr),
        .vec_read_other(vec_read_other), .vec_read_other_addr(vec_read_other_addr), .vec_write_self(vec_write_self),
        .vec_write_self_addr(vec_write_self_addr), .vec_write_other(vec_write_other),
        .vec_write_other_addr(vec_write_other_addr), .vec_pi_wide(vec_pi_wide), .wgt_clear(wgt_clear),
        .wgt_clear_addr(wgt_clear_addr), .wgt_read_pass(wgt_read_pass), .wgt_read_pass_coil(wgt_read_pass_coil),
        .wgt_read_pass_index(wgt_read_pass_index), .wgt_read_both(wgt_read_both),
        .wgt_read_both_half(wgt_read_both_half), .wgt_read_both_index(wgt_read_both_index),
        .wgt_write(wgt_write), .wgt_write_coil(wgt_write_coil), .wgt_write_index(wgt_write_index),
        .mat_copy(mat_copy), .mat_init(mat_init), .mat_init_addr(mat_init_addr), .mat_init_scale(mat_init_scale),
        .mat_read_w(mat_read_w), .mat_read_w_bank_low(mat_read_w_bank_low), .mat_read_w_addr(mat_read_w_addr),
        .mat_read_s(mat_read_s), .mat_read_s_bank_low(mat_read_s_bank_low), .mat_read_s_addr(mat_read_s_addr),
        .mat_write_w(mat_write_w), .mat_write_w_bank_low(mat_write_w_bank_low), .mat_write_w_addr(mat_write_w_addr),
        .mat_write_s(mat_write_s), .mat_write_s_bank_low(mat_write_s_bank_low), .mat_write_s_addr(mat_write_s_addr),
        .lane_enable(lane_enable), .x_load(x_load), .x_select(x_select), .y_load(y_load), .y_select(y_select),
        .a_negate(a_negate), .a_round(a_round), .a_dot(a_dot), .align(align), .source_matrix(source_matrix),
        .source_weight(source_weight), .matrix_group(matrix_group), .conj(conj), .diag(diag),
        .scale_enable(scale_enable), .forget(forget), .matrix_scale(matrix_scale), .halve(halve),
        .wb_load(wb_load), .wb_select(wb_select), .b_conj(b_conj),
        .pi_add(pi_add), .pi_first(pi_first), .pi_finish(pi_finish), .diag_high(diag_high),
        .upper_k_load(upper_k_load), .upper_x_load(upper_x_load), .upper_y_load(upper_y_load),
        .upper_wb_load(upper_wb_load), .upper_conj(upper_conj), .upper_diag(upper_diag),
        .upper_pi_write(upper_pi_write), .upper_diag_high(1'b0), .err_take_a(err_take_a),
        .err_take_b(err_take_b), .err_first(err_first), .err_round(err_round), .err_finish(err_finish),
        .err_finish_clean(err_finish_clean), .err_xi_select(err_xi_select), .gain_kill(gain_kill),
        .gain_capture_u(gain_capture_u), .gain_capture_upper(gain_capture_upper),
        .gain_capture_slot(gain_capture_slot), .gain_row_done(gain_row_done), .gain_row_odd(gain_row_odd),
        .gain_row_first(gain_row_first), .gain_row_last(gain_row_last), .gain_hold(gain_hold));

    `COPY_LANE u_lane0 (
        .clk(clk), .scan_en(1'b0), .enable(lane_enable), .x_load(x_load), .x_select(x_select),
        .y_load(y_load), .y_select(y_select), .vector_other(vector_other), .vector_self(vector_self),
        .xi_word(xi_word), .gain_x(gain_x), .gain_y(gain_y), .w0_word(w0_word), .w1_word(w1_word),
        .u_word(u_word), .a_negate(a_negate), .a_round(a_round), .a_dot(a_dot), .dot_x(dot_x),
        .align(align), .source_matrix(source_matrix), .source_weight(source_weight),
        .matrix_group(matrix_group), .matrix_w_word(matrix_w_word), .matrix_s_word(matrix_s_word),
        .weight_word(pass_word), .conj(conj), .diag(diag), .scale_enable(scale_enable), .forget(forget),
        .matrix_scale(matrix_scale), .halve(halve), .wb_load(wb_load), .wb_select(wb_select), .b_conj(b_conj),
        .pi_add(pi_add), .pi_first(pi_first), .pi_finish(pi_finish), .wb(wb), .pi(pi), .q_window(q_window),
        .diag_high(diag_high),
        .a_re_sum(a_re_sum), .a_re_carry(a_re_carry), .a_im_sum(a_im_sum), .a_im_carry(a_im_carry),
        .b_re_sum(b_re_sum), .b_re_carry(b_re_carry), .b_im_sum(b_im_sum), .b_im_carry(b_im_carry));

    `COPY_GAIN u_gain (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .kill(gain_kill), .capture_u(gain_capture_u),
        .capture_upper(gain_capture_upper), .capture_slot(gain_capture_slot), .u_word(u_word),
        .row_done(gain_row_done), .row_odd(gain_row_odd), .row_first(gain_row_first),
        .row_last(gain_row_last), .pi(pi), .pi_upper(upper_pi), .hold(gain_hold), .forget(forget),
        .a_sum(a_re_sum[53:0]), .a_carry(a_re_carry[53:0]), .q_window(q_window), .x_operand(gain_x),
        .y_operand(gain_y), .dot_x(dot_x));

endmodule
