`define COPY_MODULE token_lane_gold
`define COPY_SEQUENCER emip_sequencer
`define COPY_LANE emip_lane
`define COPY_GAIN emip_gain
`include "token_lane_copy.svh"
`undef COPY_MODULE
`undef COPY_SEQUENCER
`undef COPY_LANE
`undef COPY_GAIN

`define COPY_MODULE token_lane_gate
`define COPY_SEQUENCER emip_sequencer_mutant
`define COPY_LANE emip_lane_mutant
`define COPY_GAIN emip_gain_mutant
`include "token_lane_copy.svh"

`define GOLD u_gold.u_sequencer
`define GATE u_gate.u_sequencer
`define SAME(name) (u_gold.name == u_gate.name)

// Lane and gain unit of the original and of mutant 92, each behind its own sequencer
module token_lane_check (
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
    input  [47:0] gold_matrix_w_word,
    input  [47:0] gold_matrix_s_word,
    input  [47:0] gate_matrix_w_word,
    input  [47:0] gate_matrix_s_word
);

    token_lane_gold u_gold (.matrix_w_word(gold_matrix_w_word), .matrix_s_word(gold_matrix_s_word), .*);
    token_lane_gate u_gate (.matrix_w_word(gate_matrix_w_word), .matrix_s_word(gate_matrix_s_word), .*);

    // Environment
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        assume (rst_n == started);
        assume (!smp_accept || (`GOLD.ready && !`GOLD.locked));
    end

    clock_toggle u_clock_toggle (.clk(clk));

    `include "token_facts.svh"

    wire [10:0] reciprocal_start = `GOLD.SWEEP_LAST + 11'd11;
    wire [10:0] serial_first = `GOLD.SWEEP_FIRST + 11'd43;

    // Matrix group words, from formal/token_reads.sby
    always @(*)
        if (`GOLD.tok_valid[6] && `GOLD.tok_op[6] == OP_SWEEP)
            assume (gold_matrix_w_word == gate_matrix_w_word && gold_matrix_s_word == gate_matrix_s_word);

    // Arithmetic with equal operands
    `define SHARED(path) \
        always @(*) \
            if (`SAME(path.operands)) \
                assume (`SAME(path.free_word));

    `SHARED(u_lane0.u_multiplier_a)
    `SHARED(u_lane0.u_multiplier_b)
    `SHARED(u_lane0.u_q_re_adder)
    `SHARED(u_lane0.u_q_im_adder)
    `SHARED(u_lane0.u_t_re_adder)
    `SHARED(u_lane0.u_t_im_adder)
    `SHARED(u_lane0.u_range_re)
    `SHARED(u_lane0.u_range_im)
    `SHARED(u_lane0.u_s_re_adder)
    `SHARED(u_lane0.u_s_im_adder)
    `SHARED(u_lane0.u_pi_re_tree)
    `SHARED(u_lane0.u_pi_im_tree)
    `SHARED(u_lane0.u_pi_re_adder)
    `SHARED(u_lane0.u_pi_im_adder)
    `SHARED(u_gain.u_dot_adder)
    `SHARED(u_gain.u_alpha_adder)
    `SHARED(u_gain.u_negate)

    // Gain unit
    // A kept row end starts a serial sum or the reciprocal sequence in the mutant at
    // count 8 of an initialization or prediction, and it is over by count 25.
    `define PHASES(copy) \
        always @(*) begin \
            assert (copy.u_gain.first_p_q == (copy.u_gain.reciprocal_q && copy.u_gain.phase_q == 5'd5)); \
            assert (copy.u_gain.second_p_q == (copy.u_gain.reciprocal_q && copy.u_gain.phase_q == 5'd11)); \
            assert (copy.u_gain.newton_y_q == (copy.u_gain.reciprocal_q \
                    && (copy.u_gain.phase_q == 5'd8 || copy.u_gain.phase_q == 5'd14))); \
            assert (copy.u_gain.reciprocal_out_q == (copy.u_gain.reciprocal_q && copy.u_gain.phase_q == 5'd17)); \
            if (copy.u_gain.reciprocal_q) \
                assert (copy.u_gain.phase_q >= 5'd1 && copy.u_gain.phase_q <= 5'd17); \
            if (copy.u_gain.serial_q) \
                assert (copy.u_gain.digit_q <= 5'd15); \
        end

    `PHASES(u_gold)
    `PHASES(u_gate)

    wire [10:0] serial_offset = count - serial_first;
    wire        serial_window = in_step && count >= serial_first && serial_offset < 11'd992 && !serial_offset[4];
    wire        reciprocal_window = in_step && count > reciprocal_start && count <= reciprocal_start + 11'd17;
    wire        stray = (state == INIT || state == PREDICT) && count <= 11'd24;

    always @(*) begin
        assert (u_gold.u_gain.serial_q == serial_window);
        if (u_gold.u_gain.serial_q)
            assert (u_gold.u_gain.digit_q == serial_offset[4:0] && u_gold.u_gain.slot_q == serial_offset[5]
                    && !u_gold.u_gain.last_q);
        assert (u_gold.u_gain.reciprocal_q == reciprocal_window);
        if (u_gold.u_gain.reciprocal_q)
            assert ({6'd0, u_gold.u_gain.phase_q} == count - reciprocal_start);

        if (stray) begin
            if (u_gate.u_gain.serial_q)
                assert ({6'd0, u_gate.u_gain.digit_q} == count - 11'd8);
            if (u_gate.u_gain.reciprocal_q)
                assert ({6'd0, u_gate.u_gain.phase_q} == count - 11'd7);
        end else begin
            assert (`SAME(u_gain.serial_q) && `SAME(u_gain.reciprocal_q));
        end
        if (u_gold.u_gain.serial_q && u_gate.u_gain.serial_q)
            assert (`SAME(u_gain.digit_q) && `SAME(u_gain.last_q) && `SAME(u_gain.slot_q)
                    && `SAME(u_gain.multiplicand_q) && `SAME(u_gain.multiplier_q));
        if (u_gold.u_gain.reciprocal_q && u_gate.u_gain.reciprocal_q)
            assert (`SAME(u_gain.phase_q));

        // Words of the step
        assert (`SAME(u_gain.u_slot_q[2]) && `SAME(u_gain.u_slot_q[3]));
        if (in_step && count >= `GOLD.SWEEP_FIRST + 11'd8)
            assert (`SAME(u_gain.u_slot_q[0]));
        if (in_step && count >= `GOLD.SWEEP_FIRST + 11'd41)
            assert (`SAME(u_gain.u_slot_q[1]));
        if (in_step && count >= serial_first)
            assert (`SAME(u_gain.x_q));
        if (in_step && count >= reciprocal_start + 11'd3)
            assert (`SAME(u_gain.lambda_q));
        if (in_step && count >= reciprocal_start + 11'd4)
            assert (`SAME(u_gain.alpha_q));
        if (in_step && count >= reciprocal_start + 11'd5)
            assert (`SAME(u_gain.normal_q) && `SAME(u_gain.seed_q) && `SAME(u_gain.shift_q));
        if (in_step && count >= reciprocal_start + 11'd6)
            assert (`SAME(u_gain.y_q));
    end

    // Lane
    wire gold_weight8 = `GOLD.tok_valid[8] && `GOLD.tok_op[8] == OP_WEIGHT;
    wire gold_sweep8 = `GOLD.tok_valid[8] && `GOLD.tok_op[8] == OP_SWEEP;
    wire gold_gain8 = `GOLD.tok_valid[8] && `GOLD.tok_op[8] == OP_GAIN;

    // Skipped lane controls
    wire kept_window = state == INIT || state == PREDICT;
    wire gold_predict3 = `GOLD.tok_valid[3] && `GOLD.tok_op[3] == OP_PREDICT;

    `define STAGE6_CONTROLS (`SAME(u_sequencer.conj_q) && `SAME(u_sequencer.diag_q) \
        && `SAME(u_sequencer.scale_enable_q) && `SAME(u_sequencer.align_re_q) && `SAME(u_sequencer.align_im_q) \
        && `SAME(u_sequencer.matrix_re_q) && `SAME(u_sequencer.matrix_im_q) && `SAME(u_sequencer.group_re_q) \
        && `SAME(u_sequencer.group_im_q))
    `define STAGE7_CONTROLS (`SAME(u_sequencer.wb_load_q) && `SAME(u_sequencer.wb_select_q))

    always @(*) begin
        if (!kept_window)
            assert (`STAGE6_CONTROLS && `STAGE7_CONTROLS && `SAME(u_sequencer.pi_add_q)
                    && `SAME(u_sequencer.pi_finish_q));
        if (`GOLD.tok_valid[6])
            assert (`STAGE6_CONTROLS);
        if (`GOLD.tok_valid[7] || gold_predict3)
            assert (`STAGE7_CONTROLS);
    end

    always @(*) begin
        assert (`SAME(u_lane0.u_multiplier_a.operands));
        if (`GOLD.tok_valid[5])
            assert (`SAME(u_lane0.u_multiplier_a.product_q));
        if (`GOLD.tok_valid[4] && `GOLD.tok_op[4] == OP_PREDICT)
            assert (`SAME(u_lane0.u_multiplier_b.operands));
        if (`GOLD.tok_valid[5] && `GOLD.tok_op[5] == OP_PREDICT)
            assert (`SAME(u_lane0.u_multiplier_b.product_q));
        if (`GOLD.tok_valid[6])
            assert (`SAME(u_lane0.q_re_q) && `SAME(u_lane0.q_im_q));
        if (`GOLD.tok_valid[7])
            assert (`SAME(u_lane0.t_re_q) && `SAME(u_lane0.t_im_q) && `SAME(u_lane0.scaled_re_q)
                    && `SAME(u_lane0.scaled_im_q) && `SAME(u_lane0.fits_re_q) && `SAME(u_lane0.fits_im_q));
        if (gold_weight8 || gold_sweep8 || gold_gain8)
            assert (`SAME(u_lane0.wb_q) && `SAME(u_lane0.u_multiplier_b.operands));
        if (`GOLD.tok_valid[9] && (`GOLD.tok_op[9] == OP_WEIGHT || `GOLD.tok_op[9] == OP_SWEEP))
            assert (`SAME(u_lane0.u_multiplier_b.product_q));
        if (in_step && count >= `GOLD.SWEEP_FIRST + 11'd10)
            assert (`SAME(u_lane0.pi_re_q) && `SAME(u_lane0.pi_im_q));
        if (in_step && count >= `GOLD.SWEEP_FIRST + 11'd42)
            assert (`SAME(u_lane0.pi_q));
    end

    // Claims
    always @(*) begin
        if (`GOLD.mat_write_w || `GOLD.mat_write_s)
            matrix_write: assert (u_gold.wb[55:32] == u_gate.wb[55:32] && u_gold.wb[23:0] == u_gate.wb[23:0]);
        if (`GOLD.vec_write_self || `GOLD.wgt_write)
            wb_write: assert (`SAME(wb));
        if (`GOLD.vec_write_other)
            pi_write: assert (`SAME(pi));
        if (`GOLD.diag_check)
            hold_check: assert (`SAME(diag_high));
        for (int coil = 0; coil < 4; coil++)
            if (coil < 2 && u_gold.err_take_a[coil % 2])
                assert (`SAME(a_re_sum[53:0]) && `SAME(a_re_carry[53:0])
                            && `SAME(a_im_sum[53:0]) && `SAME(a_im_carry[53:0]));
            else if (u_gold.err_take_b[coil])
                assert (`SAME(b_re_sum) && `SAME(b_re_carry) && `SAME(b_im_sum) && `SAME(b_im_carry));
    end

endmodule
