// Engine sequencer. It runs one activity at a time (init, train, predict, update) on
// a cycle count from its start, and in every cycle of a pass it issues one element
// token into a delay line. Each unit takes its control from the stage that matches
// its place in the pipeline, so abandoning a step only needs the line cleared.
module emip_sequencer #(
    parameter LANES = 1
) (
    input         clk,
    input         rst_n,

    // Samples
    input         smp_accept,
    input         smp_echo,
    input         smp_noise,
    input         smp_clean,
    input  [7:0]  smp_hist_addr,
    input  [2:0]  smp_depth,
    output        locked,
    output        ready,
    output        hist_rd_en,
    output [7:0]  hist_rd_addr,

    // Configuration and status
    input  [3:0]  cfg_forget,
    input         cfg_train,
    input  [23:0] cfg_init_scale,
    input         cmd_restart,
    output        st_training,
    output        st_pending,
    output        st_hold,
    output        ev_step_done,
    output        ev_step_abandon,
    output [15:0] step_cycles,
    output [15:0] turnaround_cycles,
    output [15:0] predict_cycles,
    output        cln_valid,

    // Regressor
    output        reg_load_newest,
    output        reg_load_history,
    output [2:0]  reg_tap,
    output        reg_tap_valid,
    output        reg_dither,
    output [4:0]  reg_dither_index,
    output [1:0]  reg_dither_negative,
    output        reg_dither_restart,
    output        reg_dither_advance,
    output [31:0] reg_select,
    input  [3:0]  reg_quiet,

    // Vector banks
    output        vec_select,
    output        vec_clear,
    output [5:0]  vec_clear_addr,
    output        vec_read_self,
    output [5:0]  vec_read_self_addr,
    output        vec_read_other,
    output [5:0]  vec_read_other_addr,
    output        vec_write_self,
    output [5:0]  vec_write_self_addr,
    output        vec_write_other,
    output [5:0]  vec_write_other_addr,
    input         vec_pi_wide,

    // Weight banks
    output        wgt_clear,
    output [5:0]  wgt_clear_addr,
    output        wgt_read_pass,
    output [1:0]  wgt_read_pass_coil,
    output [4:0]  wgt_read_pass_index,
    output        wgt_read_both,
    output        wgt_read_both_half,
    output [4:0]  wgt_read_both_index,
    output        wgt_write,
    output [1:0]  wgt_write_coil,
    output [4:0]  wgt_write_index,

    // Matrix banks
    output        mat_copy,
    output        mat_init,
    output [7:0]  mat_init_addr,
    output [23:0] mat_init_scale,
    output        mat_read_w,
    output        mat_read_w_bank_low,
    output [7:0]  mat_read_w_addr,
    output        mat_read_s,
    output        mat_read_s_bank_low,
    output [7:0]  mat_read_s_addr,
    output        mat_write_w,
    output        mat_write_w_bank_low,
    output [7:0]  mat_write_w_addr,
    output        mat_write_s,
    output        mat_write_s_bank_low,
    output [7:0]  mat_write_s_addr,

    // Lane
    output        lane_enable,
    output        x_load,
    output [2:0]  x_select,
    output        y_load,
    output [3:0]  y_select,
    output        a_negate,
    output [1:0]  a_round,
    output        a_dot,
    output [7:0]  align,
    output [1:0]  source_matrix,
    output [1:0]  source_weight,
    output [1:0]  matrix_group,
    output        conj,
    output        diag,
    output        scale_enable,
    output [3:0]  forget,
    output [3:0]  matrix_scale,
    output        halve,
    output        wb_load,
    output [1:0]  wb_select,
    output        b_conj,
    output        pi_add,
    output [1:0]  pi_first,
    output        pi_finish,
    input         diag_high,

    // Second lane, rows 16 to 31 of the sweep
    output        upper_k_load,
    output        upper_x_load,
    output        upper_y_load,
    output        upper_wb_load,
    output        upper_conj,
    output        upper_diag,
    output        upper_pi_write,
    input         upper_diag_high,

    // Coil sums
    output [1:0]  err_take_a,
    output [3:0]  err_take_b,
    output [3:0]  err_first,
    output        err_round,
    output [31:0] err_finish,
    output        err_finish_clean,
    output [3:0]  err_xi_select,

    // Gain
    output        gain_kill,
    output        gain_capture_u,
    output        gain_capture_upper,
    output        gain_capture_slot,
    output        gain_row_done,
    output        gain_row_odd,
    output        gain_row_first,
    output        gain_row_last,
    output        gain_hold
);

    // Activities
    localparam IDLE = 3'd0;
    localparam INIT = 3'd1;
    localparam STEP = 3'd2;
    localparam PREDICT = 3'd3;
    localparam UPDATE = 3'd4;

    // Schedule, in cycles from the start of an activity (acceptance is cycle 0).
    // The weight pass reads W from cycle 3 because the first k_prev read goes out in
    // cycle 1 and needs three cycles to reach the lane. After the sweep, multiplier A
    // takes the last dot term and two Newton steps for the gain unit, whose cycles
    // are fixed by the hand-over of pi[31] eleven cycles after the last sweep token.
    localparam WEIGHT_LAST = 11'd128;
    localparam SWEEP_FIRST = WEIGHT_LAST + 11'd1;
    // With two lanes the gain unit still sums the last row of lane 0 serially, which
    // delays the hand-over by 16 cycles.
    localparam [10:0] SWEEP_LENGTH = (LANES > 1) ? 11'd512 : 11'd1024;
    localparam [10:0] SERIAL_DELAY = (LANES > 1) ? 11'd16 : 11'd0;
    localparam [4:0]  LAST_ROW = (LANES > 1) ? 5'd15 : 5'd31;
    localparam SWEEP_LAST = SWEEP_FIRST + SWEEP_LENGTH - 11'd1;
    localparam HANDOVER = SWEEP_LAST + 11'd8 + SERIAL_DELAY;
    localparam DOT_TOKEN = HANDOVER;
    localparam FIRST_P_TOKEN = HANDOVER + 11'd5;
    localparam FIRST_Y_TOKEN = HANDOVER + 11'd8;
    localparam SECOND_P_TOKEN = HANDOVER + 11'd11;
    localparam SECOND_Y_TOKEN = HANDOVER + 11'd14;
    localparam GAIN_FIRST = HANDOVER + 11'd17;
    localparam GAIN_LAST = GAIN_FIRST + 11'd31;
    localparam STEP_DONE = GAIN_LAST + 11'd8;
    localparam PASS_LOCK_LAST = WEIGHT_LAST + 11'd7;
    localparam PREDICT_LAST = 11'd64;
    localparam PREDICT_END = PREDICT_LAST + 11'd8;
    localparam INIT_END = 11'd256;
    localparam HISTORY_TAPS = 3'd7;
    localparam [15:0] DITHER_SEED = 16'hACE1;

    // Token kinds
    localparam OP_WEIGHT = 3'd0;
    localparam OP_SWEEP = 3'd1;
    localparam OP_GAIN = 3'd2;
    localparam OP_PREDICT = 3'd3;
    localparam OP_DOT = 3'd4;
    localparam OP_NEWTON_P = 3'd5;
    localparam OP_NEWTON_Y = 3'd6;

    // Lane selections
    localparam [2:0] X_VECTOR = 3'b001;
    localparam [2:0] X_REGRESSOR = 3'b010;
    localparam [2:0] X_GAIN = 3'b100;
    localparam [3:0] Y_XI = 4'b0001;
    localparam [3:0] Y_VECTOR = 4'b0010;
    localparam [3:0] Y_GAIN = 4'b0100;
    localparam [3:0] Y_WEIGHT = 4'b1000;
    localparam ROUND_NONE = 2'd0;
    localparam ROUND_WEIGHT = 2'd1;
    localparam ROUND_SWEEP = 2'd2;
    localparam ROUND_NEWTON = 2'd3;
    localparam [3:0] ALIGN_NONE = 4'b0000;
    localparam [3:0] ALIGN_WEIGHT = 4'b0001;
    localparam [3:0] ALIGN_SWEEP = 4'b0010;
    localparam [3:0] ALIGN_GAIN = 4'b0100;
    localparam [3:0] ALIGN_NEWTON = 4'b1000;
    localparam WB_FULL = 2'd0;
    localparam WB_MATRIX = 2'd1;
    localparam WB_WEIGHT = 2'd2;

    localparam STAGES = 13;

    reg  [2:0]  state_q;
    reg  [10:0] count_q;
    reg  [9:0]  element_q;
    reg         restart_q;
    reg         ready_q;
    reg         training_q;
    reg         pending_q;
    reg         hold_q;
    reg         hold_staged_q;
    reg  [3:0]  matrix_scale_q;
    reg         halve_q;
    reg         scale_up_staged_q;
    reg         pi_wide_q;
    reg         pi_wide_seen_q;
    reg         latest_noise_q;
    reg         step_update_q;
    reg         copy_q;
    reg         select_q;
    reg  [3:0]  forget_q;
    reg  [23:0] scale_q;
    reg         hist_en_q;
    reg  [7:0]  hist_addr_q;
    reg  [2:0]  hist_tap_q;
    reg  [2:0]  depth_q;
    reg  [2:0]  load_en_q;
    reg  [2:0]  load_tap_q [0:2];
    reg         load_newest_q;
    reg  [4:0]  dither_index_q;
    reg  [15:0] dither_lfsr_q;
    reg         done_q;
    reg         abandon_q;
    reg         clean_ready_q;
    reg         cln_valid_q;
    reg  [10:0] turn_start_q;
    reg  [10:0] turn_value_q;
    reg  [15:0] step_cycles_q;
    reg  [15:0] turnaround_q;
    reg  [15:0] predict_cycles_q;

    // Token line
    reg         tok_valid [1:STAGES-1];
    reg  [2:0]  tok_op [1:STAGES-1];
    reg  [4:0]  tok_i [1:STAGES-1];
    reg  [4:0]  tok_j [1:STAGES-1];
    reg  [1:0]  tok_c [1:STAGES-1];
    reg         tok_update [1:STAGES-1];
    reg         tok_error [1:STAGES-1];

    // Activity decisions
    // The count milestones and the lock are registered a cycle ahead from the next state
    // and count, so the start decisions and the sample port's acceptance leave flops.
    reg  abandonable_q;
    reg  step_done_q;
    reg  activity_done_q;
    reg  locked_q;

    wire idle = state_q == IDLE;
    wire start_init = restart_q && (idle || abandonable_q);
    wire start_predict = smp_accept && smp_echo && !start_init;
    wire start_step = smp_accept && smp_noise && smp_clean && cfg_train && idle && !start_init;
    wire abandon = abandonable_q && (start_init || start_predict);
    wire latest_noise = smp_accept ? smp_noise : latest_noise_q;
    wire start_update = idle && pending_q && !restart_q && !latest_noise && !start_predict && !start_step;
    wire start_activity = start_init || start_predict || start_step || start_update;
    wire kill = abandon || start_init;

    reg  [2:0] state_next;

    always @(*) begin
        if (start_init)
            state_next = INIT;
        else if (start_predict)
            state_next = PREDICT;
        else if (start_step)
            state_next = STEP;
        else if (start_update)
            state_next = UPDATE;
        else if (activity_done_q)
            state_next = IDLE;
        else
            state_next = state_q;
    end

    wire        restart_next = cmd_restart || (restart_q && !start_init);
    wire [10:0] count_next = start_activity ? 11'd1 : idle ? count_q : count_q + 11'd1;
    wire        step_next = state_next == STEP;
    wire        pass_next = (step_next || state_next == UPDATE) && count_next <= PASS_LOCK_LAST;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            count_q <= 11'd0;
            element_q <= 10'd0;
            restart_q <= 1'b1;
            ready_q <= 1'b0;
            training_q <= 1'b0;
            abandonable_q <= 1'b0;
            step_done_q <= 1'b0;
            activity_done_q <= 1'b0;
            locked_q <= 1'b1;
        end else begin
            state_q <= state_next;
            count_q <= count_next;
            restart_q <= restart_next;
            ready_q <= !restart_next && state_next != INIT;
            training_q <= step_next;
            abandonable_q <= step_next && count_next > PASS_LOCK_LAST && count_next != STEP_DONE;
            step_done_q <= step_next && count_next == STEP_DONE;
            activity_done_q <= (step_next && count_next == STEP_DONE)
                            || (state_next == PREDICT && count_next == PREDICT_END)
                            || (state_next == UPDATE && count_next == PASS_LOCK_LAST)
                            || (state_next == INIT && count_next == INIT_END);
            locked_q <= restart_next || state_next == INIT || state_next == PREDICT || pass_next;
            if (start_activity)
                element_q <= 10'd0;
            else if (!idle) begin
                if (state_q == STEP && (count_q == WEIGHT_LAST || count_q == GAIN_FIRST - 11'd1))
                    element_q <= 10'd0;
                else
                    element_q <= element_q + 10'd1;
            end
        end
    end

    assign locked = locked_q;
    assign ready = ready_q;

    // Step flags and selects
    wire [3:0] scale_top = (forget_q > 4'd11) ? 4'd15 : forget_q + 4'd4;
    wire diag_check = tok_valid[8] && tok_op[8] == OP_SWEEP && tok_i[8] == tok_j[8];
    wire upper_diag_check = (LANES > 1) && tok_valid[8] && tok_op[8] == OP_SWEEP && tok_j[8] == {1'b1, tok_i[8][3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            hold_q <= 1'b0;
            hold_staged_q <= 1'b0;
            matrix_scale_q <= 4'd0;
            halve_q <= 1'b0;
            scale_up_staged_q <= 1'b0;
            pi_wide_q <= 1'b0;
            pi_wide_seen_q <= 1'b0;
            latest_noise_q <= 1'b0;
            step_update_q <= 1'b0;
            copy_q <= 1'b0;
            select_q <= 1'b0;
            forget_q <= 4'd0;
            scale_q <= 24'd0;
        end else begin
            if (start_init) begin
                pending_q <= 1'b0;
                hold_q <= 1'b0;
                matrix_scale_q <= 4'd0;
                halve_q <= 1'b0;
                pi_wide_q <= 1'b0;
                latest_noise_q <= 1'b0;
                copy_q <= 1'b0;
                select_q <= 1'b0;
                scale_q <= cfg_init_scale;
            end else begin
                latest_noise_q <= latest_noise;
                if (start_step || start_update)
                    pending_q <= 1'b0;
                else if (step_done_q)
                    pending_q <= 1'b1;
                if (step_done_q) begin
                    hold_q <= hold_staged_q;
                    halve_q <= scale_up_staged_q;
                    matrix_scale_q <= matrix_scale_q + {3'd0, scale_up_staged_q};
                    pi_wide_q <= pi_wide_seen_q;
                    copy_q <= !copy_q;
                    select_q <= !select_q;
                end
            end
            // A high diagonal halves the matrix. It holds the forgetting instead once the
            // scale is at its top, m + 4 or 15, or once pi of the last step reached 32,
            // because a larger matrix would saturate pi.
            if (start_step) begin
                step_update_q <= pending_q;
                forget_q <= cfg_forget;
                hold_staged_q <= 1'b0;
                scale_up_staged_q <= 1'b0;
            end else if ((diag_check && diag_high) || (upper_diag_check && upper_diag_high)) begin
                if (matrix_scale_q >= scale_top || pi_wide_q)
                    hold_staged_q <= 1'b1;
                else
                    scale_up_staged_q <= 1'b1;
            end
            if (start_step)
                pi_wide_seen_q <= 1'b0;
            else if (vec_write_other && vec_pi_wide)
                pi_wide_seen_q <= 1'b1;
        end
    end

    // Regressor load
    // Tap t of the history is read in cycle t and arrives in cycle t + 3.
    wire start_sample = start_step || start_predict;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_en_q <= 1'b0;
            hist_addr_q <= 8'd0;
            hist_tap_q <= 3'd0;
            depth_q <= 3'd0;
            load_newest_q <= 1'b0;
            load_en_q <= 3'd0;
        end else begin
            load_newest_q <= start_sample;
            if (start_sample) begin
                hist_en_q <= 1'b1;
                hist_addr_q <= smp_hist_addr - 8'd1;
                hist_tap_q <= 3'd1;
                depth_q <= smp_depth;
            end else if (hist_en_q) begin
                hist_en_q <= hist_tap_q != HISTORY_TAPS;
                hist_addr_q <= hist_addr_q - 8'd1;
                hist_tap_q <= hist_tap_q + 3'd1;
            end
            load_en_q <= {load_en_q[1:0], hist_en_q};
        end
    end

    always @(posedge clk) begin
        load_tap_q[0] <= hist_tap_q;
        load_tap_q[1] <= load_tap_q[0];
        load_tap_q[2] <= load_tap_q[1];
    end

    assign hist_rd_en = hist_en_q;
    assign hist_rd_addr = hist_addr_q;
    assign reg_load_newest = load_newest_q;
    assign reg_load_history = load_en_q[2];
    assign reg_tap = load_tap_q[2];
    assign reg_tap_valid = load_tap_q[2] <= depth_q;

    // Regressor dither
    // Each step adds +-2^s to both parts of one regressor element, taking the elements in
    // turn, so that with quiet references every direction of P still sees some excitation
    // and the forgetting keeps the stored matrix in range. Index and LFSR move on only at
    // step completion, so an abandoned step leaves the same element and signs to the next.
    wire dither_feedback = dither_lfsr_q[0] ^ dither_lfsr_q[2] ^ dither_lfsr_q[3] ^ dither_lfsr_q[5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dither_index_q <= 5'd0;
            dither_lfsr_q <= DITHER_SEED;
        end else if (start_init) begin
            dither_index_q <= 5'd0;
            dither_lfsr_q <= DITHER_SEED;
        end else if (step_done_q) begin
            dither_index_q <= dither_index_q + 5'd1;
            dither_lfsr_q <= {dither_feedback, dither_lfsr_q[15:1]};
        end
    end

    // The regressor derives the amplitude from its level and forget_q, and clears and
    // advances the level with the index. forget_q and training_q are set from cycle 1 of
    // a step, before its first load.
    assign reg_dither = training_q;
    assign reg_dither_index = dither_index_q;
    assign reg_dither_negative = dither_lfsr_q[1:0];
    assign reg_dither_restart = start_init;
    assign reg_dither_advance = step_done_q;

    // Token issue
    wire        pass_running = (state_q == STEP || state_q == UPDATE) && count_q <= WEIGHT_LAST;
    wire        sweep_running = state_q == STEP && count_q >= SWEEP_FIRST && count_q <= SWEEP_LAST;
    wire        gain_running = state_q == STEP && count_q >= GAIN_FIRST && count_q <= GAIN_LAST;
    wire        predict_running = state_q == PREDICT && count_q <= PREDICT_LAST;
    reg         issue_valid;
    reg  [2:0]  issue_op;
    reg  [4:0]  issue_i;
    reg  [4:0]  issue_j;
    reg  [1:0]  issue_c;

    always @(*) begin
        issue_valid = 1'b1;
        issue_op = OP_WEIGHT;
        issue_i = 5'd0;
        issue_j = 5'd0;
        issue_c = 2'd0;
        if (pass_running) begin
            issue_j = element_q[6:2];
            issue_c = element_q[1:0];
        end else if (sweep_running) begin
            issue_op = OP_SWEEP;
            issue_i = (LANES > 1) ? {1'b0, element_q[8:5]} : element_q[9:5];
            issue_j = element_q[4:0];
        end else if (state_q == STEP && count_q == DOT_TOKEN) begin
            issue_op = OP_DOT;
        end else if (state_q == STEP && (count_q == FIRST_P_TOKEN || count_q == SECOND_P_TOKEN)) begin
            issue_op = OP_NEWTON_P;
        end else if (state_q == STEP && (count_q == FIRST_Y_TOKEN || count_q == SECOND_Y_TOKEN)) begin
            issue_op = OP_NEWTON_Y;
        end else if (gain_running) begin
            issue_op = OP_GAIN;
            issue_i = element_q[4:0];
        end else if (predict_running) begin
            issue_op = OP_PREDICT;
            issue_j = element_q[5:1];
            issue_c = {1'b0, element_q[0]};
        end else begin
            issue_valid = 1'b0;
        end
    end

    integer stage;
    integer field_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage < STAGES; stage = stage + 1)
                tok_valid[stage] <= 1'b0;
        end else begin
            tok_valid[1] <= issue_valid && !kill;
            for (stage = 2; stage < STAGES; stage = stage + 1)
                tok_valid[stage] <= tok_valid[stage-1] && !kill;
        end
    end

    always @(posedge clk) begin
        tok_op[1] <= issue_op;
        tok_i[1] <= issue_i;
        tok_j[1] <= issue_j;
        tok_c[1] <= issue_c;
        tok_update[1] <= state_q == UPDATE || step_update_q;
        tok_error[1] <= state_q == STEP;
        for (field_stage = 2; field_stage < STAGES; field_stage = field_stage + 1) begin
            tok_op[field_stage] <= tok_op[field_stage-1];
            tok_i[field_stage] <= tok_i[field_stage-1];
            tok_j[field_stage] <= tok_j[field_stage-1];
            tok_c[field_stage] <= tok_c[field_stage-1];
            tok_update[field_stage] <= tok_update[field_stage-1];
            tok_error[field_stage] <= tok_error[field_stage-1];
        end
    end

    // Stage decodes
    wire weight0 = issue_valid && issue_op == OP_WEIGHT;
    wire sweep0 = issue_valid && issue_op == OP_SWEEP;
    wire gain0 = issue_valid && issue_op == OP_GAIN;
    wire predict0 = issue_valid && issue_op == OP_PREDICT;
    wire weight2 = tok_valid[2] && tok_op[2] == OP_WEIGHT;
    wire sweep2 = tok_valid[2] && tok_op[2] == OP_SWEEP;
    wire predict4 = tok_valid[4] && tok_op[4] == OP_PREDICT;
    wire weight5 = tok_valid[5] && tok_op[5] == OP_WEIGHT;
    wire sweep5 = tok_valid[5] && tok_op[5] == OP_SWEEP;
    wire predict5 = tok_valid[5] && tok_op[5] == OP_PREDICT;
    wire newton_p5 = tok_valid[5] && tok_op[5] == OP_NEWTON_P;
    wire weight6 = tok_valid[6] && tok_op[6] == OP_WEIGHT;
    wire sweep6 = tok_valid[6] && tok_op[6] == OP_SWEEP;
    wire predict6 = tok_valid[6] && tok_op[6] == OP_PREDICT;
    wire sweep7 = tok_valid[7] && tok_op[7] == OP_SWEEP;
    wire predict7 = tok_valid[7] && tok_op[7] == OP_PREDICT;
    wire weight8 = tok_valid[8] && tok_op[8] == OP_WEIGHT;
    wire sweep8 = tok_valid[8] && tok_op[8] == OP_SWEEP;
    wire gain8 = tok_valid[8] && tok_op[8] == OP_GAIN;
    wire predict8 = tok_valid[8] && tok_op[8] == OP_PREDICT;
    wire weight9 = tok_valid[9] && tok_op[9] == OP_WEIGHT;
    wire sweep9 = tok_valid[9] && tok_op[9] == OP_SWEEP;
    wire sweep11 = tok_valid[11] && tok_op[11] == OP_SWEEP;
    wire sweep12 = tok_valid[12] && tok_op[12] == OP_SWEEP;

    // Memory requests
    wire       sweep_row_start0 = sweep0 && issue_j == 5'd0;
    wire       upper2 = tok_j[2] >= tok_i[2];
    wire [4:0] stored_row2 = upper2 ? tok_i[2] : tok_j[2];
    wire [4:0] stored_column2 = upper2 ? tok_j[2] : tok_i[2];

    assign vec_select = select_q;
    assign vec_clear = state_q == INIT && count_q <= 11'd64;
    assign vec_clear_addr = element_q[5:0];
    assign vec_read_self = sweep0;
    assign vec_read_self_addr = {1'b0, issue_j};
    // With two lanes, k_old of the next row of lane 1 is read at the end of each row,
    // and for the first row in the free slot before the sweep.
    wire       upper_k_read0 = (LANES > 1) && ((sweep0 && issue_j == 5'd31 && issue_i != 5'd15)
                             || (state_q == STEP && count_q == WEIGHT_LAST));
    wire [4:0] upper_k_index0 = (state_q == STEP && count_q == WEIGHT_LAST) ? 5'd16 : {1'b1, issue_i[3:0] + 4'd1};

    assign vec_read_other = (weight0 && issue_c == 2'd0) || sweep_row_start0 || gain0 || upper_k_read0;
    assign vec_read_other_addr = gain0 ? {1'b0, issue_i} : {1'b1, upper_k_read0 ? upper_k_index0 : sweep0 ? issue_i : issue_j};
    assign vec_write_self = gain8;
    assign vec_write_self_addr = {1'b1, tok_i[8]};
    assign vec_write_other = (sweep11 && tok_j[11] == 5'd31) || upper_pi_write;
    assign vec_write_other_addr = upper_pi_write ? {2'b01, tok_i[12][3:0]} : {1'b0, tok_i[11]};
    assign upper_pi_write = (LANES > 1) && sweep12 && tok_j[12] == 5'd31;

    assign wgt_clear = vec_clear;
    assign wgt_clear_addr = element_q[5:0];
    assign wgt_read_pass = weight2;
    assign wgt_read_pass_coil = tok_c[2];
    assign wgt_read_pass_index = tok_j[2];
    assign wgt_read_both = predict0;
    assign wgt_read_both_half = issue_c[0];
    assign wgt_read_both_index = issue_j;
    assign wgt_write = weight8;
    assign wgt_write_coil = tok_c[8];
    assign wgt_write_index = tok_j[8];

    assign mat_copy = copy_q;
    assign mat_init = state_q == INIT;
    assign mat_init_addr = element_q[7:0];
    assign mat_init_scale = scale_q;
    // The second lane reads the block of rows 16 to 31, columns 0 to 15 directly, so it
    // never needs the bus of group W.
    wire [4:0] upper_row2 = {1'b1, tok_i[2][3:0]};
    wire       upper_direct2 = !tok_j[2][4] || tok_j[2] >= upper_row2;
    wire [4:0] upper_stored_row2 = upper_direct2 ? upper_row2 : tok_j[2];
    wire [4:0] upper_stored_column2 = upper_direct2 ? tok_j[2] : upper_row2;
    wire       upper_read2 = (LANES > 1) && sweep2;

    assign mat_read_w = sweep2 && !stored_row2[4];
    assign mat_read_w_bank_low = stored_row2[3];
    assign mat_read_w_addr = {stored_row2[2:0], stored_column2};
    assign mat_read_s = (sweep2 && stored_row2[4]) || upper_read2;
    assign mat_read_s_bank_low = upper_read2 ? upper_stored_row2[3] : stored_row2[3];
    assign mat_read_s_addr = upper_read2 ? {upper_stored_row2[2:0], upper_stored_column2} : {stored_row2[2:0], stored_column2};
    assign mat_write_w = sweep8 && !tok_i[8][4];
    assign mat_write_w_bank_low = tok_i[8][3];
    assign mat_write_w_addr = {tok_i[8][2:0], tok_j[8]};
    assign mat_write_s = sweep8 && (tok_i[8][4] || LANES > 1);
    assign mat_write_s_bank_low = tok_i[8][3];
    assign mat_write_s_addr = {tok_i[8][2:0], tok_j[8]};

    // Lane and coil-sum controls
    // Each control leaves a flop, decoded from the token one stage earlier, because
    // most of them fan out over a whole datapath word at the start of a deep stage
    // (Booth rows, carry-save trees, adders). Word selects are one-hot.
    wire gain2 = tok_valid[2] && tok_op[2] == OP_GAIN;
    wire predict2 = tok_valid[2] && tok_op[2] == OP_PREDICT;
    wire newton2 = tok_valid[2] && (tok_op[2] == OP_DOT || tok_op[2] == OP_NEWTON_P || tok_op[2] == OP_NEWTON_Y);
    wire newton_p2 = tok_valid[2] && tok_op[2] == OP_NEWTON_P;
    wire dot2 = tok_valid[2] && tok_op[2] == OP_DOT;
    wire gain6 = tok_valid[6] && tok_op[6] == OP_GAIN;
    wire upper5 = tok_j[5] >= tok_i[5];
    wire [4:0] upper_row5 = {1'b1, tok_i[5][3:0]};
    wire predict_last5 = predict5 && tok_j[5] == 5'd31 && tok_c[5] == 2'd0;
    wire predict_last6_late = predict6 && tok_j[6] == 5'd31;
    wire predict_last7_late = predict7 && tok_j[7] == 5'd31 && tok_c[7] == 2'd1;
    wire weight_finish9 = weight9 && tok_error[9] && tok_j[9] == 5'd31;
    wire [1:0] take_a_next = {2{!kill && predict4}} & (2'd1 << tok_c[4][0]);
    wire       take_b = !kill && (predict4 || (weight8 && tok_error[8]));
    wire [1:0] take_b_coil = predict4 ? {1'b1, tok_c[4][0]} : tok_c[8];
    wire [3:0] take_b_next = {4{take_b}} & (4'd1 << take_b_coil);
    wire       first_next = predict4 ? tok_j[4] == 5'd0 : tok_j[8] == 5'd0;
    wire       finish_event = weight_finish9 || predict_last5 || predict_last6_late || predict_last7_late;
    wire [1:0] finish_coil = weight_finish9 ? tok_c[9]
                           : predict_last5 ? 2'd0
                           : predict_last7_late ? 2'd3
                           : tok_c[6][0] ? 2'd1 : 2'd2;

    reg        x_load_q;
    reg [2:0]  x_select_q;
    reg        y_load_q;
    reg [3:0]  y_select_q;
    reg [3:0]  xi_select_q;
    reg [31:0] reg_select_q;
    reg        a_negate_q;
    reg [1:0]  a_round_q;
    reg        a_dot_q;
    reg        conj_q;
    reg        diag_q;
    reg        scale_enable_q;
    reg        wb_load_q;
    reg [1:0]  wb_select_q;
    reg        b_conj_q;
    reg        pi_add_q;
    reg        pi_finish_q;
    reg        upper_k_load_q;
    reg        upper_x_load_q;
    reg        upper_y_load_q;
    reg        upper_wb_load_q;
    reg        upper_conj_q;
    reg        upper_diag_q;
    reg [1:0]  err_take_a_q;
    reg [3:0]  err_take_b_q;
    reg [3:0]  err_first_q;
    reg        err_round_q;
    reg        err_finish_clean_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_load_q <= 1'b0;
            x_select_q <= X_VECTOR;
            y_load_q <= 1'b0;
            y_select_q <= Y_XI;
            xi_select_q <= 4'd1;
            reg_select_q <= 32'd1;
            a_negate_q <= 1'b0;
            a_round_q <= ROUND_NONE;
            a_dot_q <= 1'b0;
            conj_q <= 1'b0;
            diag_q <= 1'b0;
            scale_enable_q <= 1'b0;
            wb_load_q <= 1'b0;
            wb_select_q <= WB_FULL;
            b_conj_q <= 1'b0;
            pi_add_q <= 1'b0;
            pi_finish_q <= 1'b0;
            upper_k_load_q <= 1'b0;
            upper_x_load_q <= 1'b0;
            upper_y_load_q <= 1'b0;
            upper_wb_load_q <= 1'b0;
            upper_conj_q <= 1'b0;
            upper_diag_q <= 1'b0;
            err_take_a_q <= 2'd0;
            err_take_b_q <= 4'd0;
            err_first_q <= 4'd0;
            err_round_q <= 1'b0;
            err_finish_clean_q <= 1'b0;
        end else begin
            // Operands, stage 3
            x_load_q <= !kill && ((weight2 && tok_c[2] == 2'd0) || (sweep2 && tok_j[2] == 5'd0) || gain2 || predict2 || newton2);
            x_select_q <= predict2 ? X_REGRESSOR : newton2 ? X_GAIN : X_VECTOR;
            y_load_q <= !kill && (weight2 || sweep2 || (gain2 && tok_i[2] == 5'd0) || predict2 || newton2);
            y_select_q <= sweep2 ? Y_VECTOR : (gain2 || newton2) ? Y_GAIN : predict2 ? Y_WEIGHT : Y_XI;
            xi_select_q <= 4'd1 << tok_c[2];
            reg_select_q <= 32'd1 << (predict2 ? tok_j[2] : tok_j[6]);

            // Multiplier A sign and constant with the y load, stage 3, and its sum, stage 5
            a_negate_q <= sweep2 || predict2;
            a_round_q <= weight2 ? ROUND_WEIGHT : sweep2 ? ROUND_SWEEP : newton_p2 ? ROUND_NEWTON : ROUND_NONE;
            a_dot_q <= dot2;

            // Memory word and scaling, stage 6
            conj_q <= sweep5 && !upper5;
            diag_q <= sweep5 && tok_i[5] == tok_j[5];
            scale_enable_q <= sweep5 && !hold_q && !reg_quiet[tok_i[5][1:0]] && !reg_quiet[tok_j[5][1:0]];
            upper_conj_q <= sweep5 && tok_j[5][4] && tok_j[5] < upper_row5;
            upper_diag_q <= sweep5 && tok_j[5] == upper_row5;

            // Write-back, stage 7, a prediction loads it at stage 3
            wb_load_q <= !kill && (weight6 || sweep6 || gain6 || predict2);
            wb_select_q <= predict2 ? WB_WEIGHT : sweep6 ? WB_MATRIX : WB_FULL;
            upper_wb_load_q <= !kill && (LANES > 1) && sweep6;

            // Multiplier B, its sign loads with the write-back register
            b_conj_q <= weight6 || predict2;

            // Row sum, stages 9 and 10
            pi_add_q <= !kill && sweep8;
            pi_finish_q <= !kill && sweep9 && tok_j[9] == 5'd31;

            // Second lane operands
            upper_k_load_q <= !kill && (LANES > 1) && ((sweep2 && tok_j[2] == 5'd31) || (state_q == STEP && count_q == SWEEP_FIRST + 11'd1));
            upper_x_load_q <= !kill && (LANES > 1) && sweep2 && tok_j[2] == 5'd0;
            upper_y_load_q <= !kill && (LANES > 1) && sweep2;

            // Coil sums, stage 5 for a prediction and stage 9 for the weight pass
            // A prediction finishes coils 0, 2, 1, 3 in the four cycles after its last
            // products, one coil per cycle through the shared saturation.
            err_take_a_q <= take_a_next;
            err_take_b_q <= take_b_next;
            err_first_q <= ({2'd0, take_a_next} | take_b_next) & {4{first_next}};
            err_round_q <= predict4;
            err_finish_clean_q <= !weight_finish9;
        end
    end

    // Replicated selects
    // The widest selects leave one copy per datapath word, so that each copy drives
    // about 50 loads. Two-bit copies are for the real and the imaginary part, and the
    // coil sums get the finishing coil once for each 27-bit slice of their four words.
    // Every copy is a register of its own in a kept block, because synthesis would
    // otherwise merge registers with the same input.
    wire [3:0] align_next = weight5 ? (tok_update[5] ? ALIGN_WEIGHT : ALIGN_NONE)
                          : sweep5 ? ALIGN_SWEEP
                          : newton_p5 ? ALIGN_NEWTON
                          : ALIGN_GAIN;
    wire       group_next = upper5 ? tok_i[5][4] : tok_j[5][4];
    wire [3:0] finish_next = {4{!kill && finish_event}} & (4'd1 << finish_coil);
    reg  [3:0]  align_re_q;
    reg  [3:0]  align_im_q;
    reg         matrix_re_q;
    reg         matrix_im_q;
    reg         weight_re_q;
    reg         weight_im_q;
    reg         group_re_q;
    reg         group_im_q;
    reg         pi_first_re_q;
    reg         pi_first_im_q;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_re_q <= ALIGN_GAIN;
            align_im_q <= ALIGN_GAIN;
            matrix_re_q <= 1'b0;
            matrix_im_q <= 1'b0;
            weight_re_q <= 1'b0;
            weight_im_q <= 1'b0;
            group_re_q <= 1'b0;
            group_im_q <= 1'b0;
            pi_first_re_q <= 1'b0;
            pi_first_im_q <= 1'b0;
        end else begin
            align_re_q <= align_next;
            align_im_q <= align_next;
            matrix_re_q <= sweep5;
            matrix_im_q <= sweep5;
            weight_re_q <= weight5;
            weight_im_q <= weight5;
            group_re_q <= group_next;
            group_im_q <= group_next;
            pi_first_re_q <= tok_j[8] == 5'd0;
            pi_first_im_q <= tok_j[8] == 5'd0;
        end
    end

    genvar copy;

    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : finish_copy
            reg [3:0] finish_q;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    finish_q <= 4'd0;
                else
                    finish_q <= finish_next;
            end

            assign err_finish[4*copy +: 4] = finish_q;
        end
    endgenerate

    wire lane_busy = tok_valid[3] || tok_valid[4] || tok_valid[5] || tok_valid[6]
                  || tok_valid[7] || tok_valid[8] || tok_valid[9] || tok_valid[10];

    assign lane_enable = lane_busy;
    assign reg_select = reg_select_q;
    assign x_load = x_load_q;
    assign x_select = x_select_q;
    assign y_load = y_load_q;
    assign y_select = y_select_q;
    assign a_negate = a_negate_q;
    assign a_round = a_round_q;
    assign a_dot = a_dot_q;
    assign align = {align_im_q, align_re_q};
    assign source_matrix = {matrix_im_q, matrix_re_q};
    assign source_weight = {weight_im_q, weight_re_q};
    assign matrix_group = {group_im_q, group_re_q};
    assign conj = conj_q;
    assign diag = diag_q;
    assign scale_enable = scale_enable_q;
    assign forget = forget_q;
    assign matrix_scale = matrix_scale_q;
    assign halve = halve_q;
    assign wb_load = wb_load_q;
    assign wb_select = wb_select_q;
    assign b_conj = b_conj_q;
    assign pi_add = pi_add_q;
    assign pi_first = {pi_first_im_q, pi_first_re_q};
    assign pi_finish = pi_finish_q;
    assign upper_k_load = upper_k_load_q;
    assign upper_x_load = upper_x_load_q;
    assign upper_y_load = upper_y_load_q;
    assign upper_wb_load = upper_wb_load_q;
    assign upper_conj = upper_conj_q;
    assign upper_diag = upper_diag_q;
    assign err_take_a = err_take_a_q;
    assign err_take_b = err_take_b_q;
    assign err_first = err_first_q;
    assign err_round = err_round_q;
    assign err_finish_clean = err_finish_clean_q;
    assign err_xi_select = xi_select_q;

    // Gain
    // The gain unit keeps u[i] of row i as the sweep passes element (i, i).
    wire row_done = sweep11 && tok_j[11] == 5'd31;
    wire predict_last8 = predict8 && tok_j[8] == 5'd31 && tok_c[8] == 2'd1;

    assign gain_kill = kill;
    assign gain_capture_u = sweep7 && tok_i[7] == tok_j[7];
    assign gain_capture_upper = (LANES > 1) && sweep7 && tok_j[7] == {1'b1, tok_i[7][3:0]};
    assign gain_capture_slot = tok_i[7][0];
    assign gain_row_odd = tok_i[11][0];
    assign gain_row_done = row_done;
    assign gain_row_first = tok_i[11] == 5'd0;
    assign gain_row_last = tok_i[11] == LAST_ROW;
    assign gain_hold = hold_staged_q;

    // Status and measurements
    wire first_k_write = gain8 && tok_i[8] == 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            abandon_q <= 1'b0;
            clean_ready_q <= 1'b0;
            cln_valid_q <= 1'b0;
            turn_start_q <= 11'd0;
            turn_value_q <= 11'd0;
            step_cycles_q <= 16'd0;
            turnaround_q <= 16'd0;
            predict_cycles_q <= 16'd0;
        end else begin
            done_q <= step_done_q;
            abandon_q <= abandon;
            clean_ready_q <= predict_last8;
            cln_valid_q <= clean_ready_q;
            if (row_done && gain_row_last)
                turn_start_q <= count_q;
            if (first_k_write)
                turn_value_q <= count_q - turn_start_q;
            if (step_done_q) begin
                step_cycles_q <= {5'd0, count_q};
                turnaround_q <= {5'd0, turn_value_q};
            end
            // The prediction is over by then, and the idle count holds its last value.
            if (clean_ready_q)
                predict_cycles_q <= {5'd0, count_q};
        end
    end

    assign st_training = training_q;
    assign st_pending = pending_q;
    assign st_hold = hold_q;
    assign ev_step_done = done_q;
    assign ev_step_abandon = abandon_q;
    assign step_cycles = step_cycles_q;
    assign turnaround_cycles = turnaround_q;
    assign predict_cycles = predict_cycles_q;
    assign cln_valid = cln_valid_q;

endmodule
