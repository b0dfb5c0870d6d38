// Sequencer, matrix and vector banks against mutant 92: the writes of the kept token
// land only in words that both copies rewrite before they read them
module token_writes_check (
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
    input  [3:0]  reg_quiet,
    input         vec_pi_wide,
    input         diag_high,
    input         upper_diag_high,
    input  [63:0] wb,
    input  [63:0] pi
);

    `define SEQUENCER(module_name, matrix_name, name) \
        wire        name``_copy, name``_init, name``_read_w, name``_read_w_low, name``_read_s, name``_read_s_low; \
        wire        name``_write_w, name``_write_w_low, name``_write_s, name``_write_s_low; \
        wire [7:0]  name``_init_addr, name``_read_w_addr, name``_read_s_addr, name``_write_w_addr, name``_write_s_addr; \
        wire [23:0] name``_init_scale; \
        wire        name``_select, name``_clear, name``_read_self, name``_read_other, name``_write_self, name``_write_other; \
        wire [5:0]  name``_clear_addr, name``_read_self_addr, name``_read_other_addr, name``_write_self_addr, name``_write_other_addr; \
        module_name u_``name ( \
            .clk(clk), .rst_n(rst_n), .smp_accept(smp_accept), .smp_echo(smp_echo), \
            .smp_noise(smp_noise), .smp_clean(smp_clean), .smp_hist_addr(smp_hist_addr), \
            .smp_depth(smp_depth), .cfg_forget(cfg_forget), .cfg_train(cfg_train), \
            .cfg_init_scale(cfg_init_scale), .cmd_restart(cmd_restart), .reg_quiet(reg_quiet), .diag_high(diag_high), \
            .upper_diag_high(upper_diag_high), .vec_pi_wide(vec_pi_wide), \
            .mat_copy(name``_copy), .mat_init(name``_init), .mat_init_addr(name``_init_addr), \
            .mat_init_scale(name``_init_scale), \
            .mat_read_w(name``_read_w), .mat_read_w_bank_low(name``_read_w_low), .mat_read_w_addr(name``_read_w_addr), \
            .mat_read_s(name``_read_s), .mat_read_s_bank_low(name``_read_s_low), .mat_read_s_addr(name``_read_s_addr), \
            .mat_write_w(name``_write_w), .mat_write_w_bank_low(name``_write_w_low), .mat_write_w_addr(name``_write_w_addr), \
            .mat_write_s(name``_write_s), .mat_write_s_bank_low(name``_write_s_low), .mat_write_s_addr(name``_write_s_addr), \
            .vec_select(name``_select), .vec_clear(name``_clear), .vec_clear_addr(name``_clear_addr), \
            .vec_read_self(name``_read_self), .vec_read_self_addr(name``_read_self_addr), \
            .vec_read_other(name``_read_other), .vec_read_other_addr(name``_read_other_addr), \
            .vec_write_self(name``_write_self), .vec_write_self_addr(name``_write_self_addr), \
            .vec_write_other(name``_write_other), .vec_write_other_addr(name``_write_other_addr)); \
        matrix_name u_``name``_matrix ( \
            .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .copy(name``_copy), .init(name``_init), \
            .init_addr(name``_init_addr), .init_scale(name``_init_scale), \
            .read_w(name``_read_w), .read_w_bank_low(name``_read_w_low), .read_w_addr(name``_read_w_addr), \
            .read_s(name``_read_s), .read_s_bank_low(name``_read_s_low), .read_s_addr(name``_read_s_addr), \
            .write_w(name``_write_w), .write_w_bank_low(name``_write_w_low), .write_w_addr(name``_write_w_addr), \
            .write_w_data({wb[55:32], wb[23:0]}), \
            .write_s(name``_write_s), .write_s_bank_low(name``_write_s_low), .write_s_addr(name``_write_s_addr), \
            .write_s_data({wb[55:32], wb[23:0]}), .group_w_word(), .group_s_word()); \
        emip_vectors u_``name``_vectors ( \
            .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .select(name``_select), .clear(name``_clear), \
            .clear_addr(name``_clear_addr), .read_self(name``_read_self), .read_self_addr(name``_read_self_addr), \
            .read_other(name``_read_other), .read_other_addr(name``_read_other_addr), \
            .write_self(name``_write_self), .write_self_addr(name``_write_self_addr), .write_self_data(wb), \
            .write_other(name``_write_other), .write_other_addr(name``_write_other_addr), .write_other_data(pi), \
            .self_word(), .other_word());

    `SEQUENCER(emip_sequencer, emip_matrix, gold)
    `SEQUENCER(emip_sequencer_mutant, emip_matrix_mutant, gate)

    // Reset in the first cycle only. A reset just after a request can leave a launch
    // flop set in a stopped bank, which these invariants do not cover.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        assume (rst_n == started);

    // The sample port accepts only while the engine is ready and not locked
    always @(*)
        assume (!smp_accept || (u_gold.ready && !u_gold.locked));

    // One clock edge in every solver step
    clock_toggle u_clock_toggle (.clk(clk));

    // The token line and every control but the skipped ones agree, as formal/token_kill.sby
    // proves for any inputs, so we take them as given here.
    localparam IDLE = 3'd0;
    localparam INIT = 3'd1;
    localparam STEP = 3'd2;
    localparam PREDICT = 3'd3;
    localparam OP_WEIGHT = 3'd0;
    localparam OP_PREDICT = 3'd3;

    always @(*) begin
        for (int stage = 1; stage < 5; stage++)
            assume (u_gold.tok_valid[stage] == u_gate.tok_valid[stage]);
        for (int stage = 5; stage < 13; stage++)
            if (u_gold.tok_valid[stage] != u_gate.tok_valid[stage])
                assume (!u_gold.tok_valid[stage] && u_gate.tok_op[stage] != OP_WEIGHT
                        && u_gate.tok_op[stage] != OP_PREDICT
                        && (u_gold.state_q == INIT || u_gold.state_q == PREDICT));
        `include "token_kill_pairs.svh"
    end

    // Reachable sequencer states: counts within their activity, the initialization on
    // copy A and bank V0, and each sweep or gain token at the stage its count gives
    localparam OP_SWEEP = 3'd1;
    localparam OP_GAIN = 3'd2;
    localparam UPDATE = 3'd4;

    wire [10:0] gold_count = u_gold.count_q;

    always @(*) begin
        case (u_gold.state_q)
            IDLE: ;
            INIT: init_state: assert (gold_count >= 11'd1 && gold_count <= u_gold.INIT_END && !u_gold.copy_q && !u_gold.select_q
                          && u_gold.element_q == gold_count[9:0] - 10'd1);
            STEP: step_state: assert (gold_count >= 11'd1 && gold_count <= u_gold.STEP_DONE);
            PREDICT: predict_state: assert (gold_count >= 11'd1 && gold_count <= u_gold.PREDICT_END);
            UPDATE: update_state: assert (gold_count >= 11'd1 && gold_count <= u_gold.PASS_LOCK_LAST);
            default: assert (1'b0);
        endcase
        if (u_gold.done_q)
            assert (u_gold.state_q == IDLE || (u_gold.state_q == PREDICT && gold_count == 11'd1));
        step_done_state: assert (u_gold.step_done_q == (u_gold.state_q == STEP && gold_count == u_gold.STEP_DONE));
        abandonable_state: assert (u_gold.abandonable_q == (u_gold.state_q == STEP && gold_count > u_gold.PASS_LOCK_LAST
                                                             && gold_count != u_gold.STEP_DONE));
        activity_done_state: assert (u_gold.activity_done_q == ((u_gold.state_q == STEP && gold_count == u_gold.STEP_DONE)
                                                             || (u_gold.state_q == PREDICT && gold_count == u_gold.PREDICT_END)
                                                             || (u_gold.state_q == UPDATE && gold_count == u_gold.PASS_LOCK_LAST)
                                                             || (u_gold.state_q == INIT && gold_count == u_gold.INIT_END)));
        if (u_gold.state_q == STEP && gold_count >= u_gold.SWEEP_FIRST && gold_count <= u_gold.SWEEP_LAST)
            sweep_element: assert (u_gold.element_q == gold_count[9:0] - u_gold.SWEEP_FIRST[9:0]);
        if (u_gold.state_q == STEP && gold_count >= u_gold.GAIN_FIRST && gold_count <= u_gold.GAIN_LAST)
            gain_element: assert (u_gold.element_q == gold_count[9:0] - u_gold.GAIN_FIRST[9:0]);
        for (int stage = 1; stage < 13; stage++) begin
            assert ((u_gold.tok_valid[stage] && u_gold.tok_op[stage] == OP_SWEEP)
                    == (u_gold.state_q == STEP && gold_count >= u_gold.SWEEP_FIRST + 11'(stage)
                        && gold_count <= u_gold.SWEEP_LAST + 11'(stage)));
            if (u_gold.tok_valid[stage] && u_gold.tok_op[stage] == OP_SWEEP)
                assert (gold_count == u_gold.SWEEP_FIRST + {1'b0, u_gold.tok_i[stage], u_gold.tok_j[stage]} + 11'(stage));
            if (stage < 9) begin
                assert ((u_gold.tok_valid[stage] && u_gold.tok_op[stage] == OP_GAIN)
                        == (u_gold.state_q == STEP && gold_count >= u_gold.GAIN_FIRST + 11'(stage)
                            && gold_count <= u_gold.GAIN_LAST + 11'(stage)));
                if (u_gold.tok_valid[stage] && u_gold.tok_op[stage] == OP_GAIN)
                    assert (gold_count == u_gold.GAIN_FIRST + {6'd0, u_gold.tok_i[stage]} + 11'(stage));
            end
        end
    end

    // The kept token is the only token of the mutant alone, and it entered stage 5 in the
    // first cycle of the initialization or prediction
    always @(*)
        for (int stage = 5; stage < 13; stage++)
            if (u_gate.tok_valid[stage] && !u_gold.tok_valid[stage])
                assert ((u_gold.state_q == INIT || u_gold.state_q == PREDICT) && gold_count == 11'(stage - 4));

    // One watched word for every macro of both copies, with the same start
    wire [63:0] free_watch;
    wire [7:0]  watch = free_watch[7:0];

    free_constant u_free_watch (.value(free_watch));

    wire [10:0] count = u_gold.count_q;
    wire        in_step = u_gold.state_q == STEP;
    wire        initializing = u_gold.state_q == INIT || (u_gold.state_q == IDLE && u_gold.restart_q);

    // The write buses of the matrix: every write of the original is also in the mutant,
    // and the mutant's own is the kept token's
    always @(*)
        for (int group = 0; group < 2; group++)
            if (u_gold_matrix.bus_write_q[group])
                assert (u_gate_matrix.bus_write_q[group] && u_gold_matrix.bus_bank_q[group] == u_gate_matrix.bus_bank_q[group]
                        && u_gold_matrix.bus_addr_q[group] == u_gate_matrix.bus_addr_q[group]
                        && u_gold_matrix.bus_data_q[group] == u_gate_matrix.bus_data_q[group]);
            else if (u_gate_matrix.bus_write_q[group])
                assert (u_gold.state_q == INIT || u_gold.state_q == PREDICT);

    // A matrix word may differ only in the copy that the sweep writes, until the sweep
    // of the next step has written it, or in copy A until the initialization has.
    wire [7:0] matrix_allowed;

    `define MATRIX_BANK(index, name) \
        always @(*) begin \
            assume (u_gold_matrix.name.u_macro.u_model.watch_addr == watch); \
            assume (u_gate_matrix.name.u_macro.u_model.watch_addr == watch); \
            assume (u_gold_matrix.name.u_macro.u_model.watch_init == u_gate_matrix.name.u_macro.u_model.watch_init); \
            if (u_gold_matrix.name.ren_q && u_gold_matrix.name.addr_q == watch) \
                name``_read: assert (u_gold_matrix.name.u_macro.u_model.word == u_gate_matrix.name.u_macro.u_model.word); \
            if (!u_gold_matrix.busy_q[0]) \
                name``_gold_stopped: assert (!u_gold_matrix.name.ren_q && !u_gold_matrix.name.wen_q); \
            if (!u_gate_matrix.busy_q[0]) \
                name``_gate_stopped: assert (!u_gate_matrix.name.ren_q && !u_gate_matrix.name.wen_q); \
            name``_same_read: assert (u_gold_matrix.name.ren_q == u_gate_matrix.name.ren_q); \
            name``_one_access: assert (!(u_gold_matrix.name.ren_q && u_gold_matrix.name.wen_q) && !(u_gate_matrix.name.ren_q && u_gate_matrix.name.wen_q)); \
            if (u_gold_matrix.name.ren_q) \
                name``_read_address: assert (u_gold_matrix.name.addr_q == u_gate_matrix.name.addr_q); \
            if (u_gold_matrix.name.wen_q) \
                name``_write_kept: assert (u_gate_matrix.name.wen_q && u_gold_matrix.name.addr_q == u_gate_matrix.name.addr_q \
                        && u_gold_matrix.name.wdata_q == u_gate_matrix.name.wdata_q); \
            else if (u_gate_matrix.name.wen_q) \
                name``_write_own: assert ((u_gold.state_q == INIT || u_gold.state_q == PREDICT) && u_gold.copy_q != (index >= 4)); \
            if (u_gold_matrix.name.u_macro.u_model.word != u_gate_matrix.name.u_macro.u_model.word) \
                name``_differs: assert (matrix_allowed[index]); \
        end \
        assign matrix_allowed[index] = (u_gold_matrix.name.wen_q && u_gold_matrix.name.addr_q == watch) \
                        || (initializing && index < 4 && (u_gold.state_q != INIT || count <= {3'd0, watch} + 11'd3)) \
                        || (u_gold.copy_q != (index >= 4) \
                            && (!in_step || count <= u_gold.SWEEP_FIRST + {2'(index % 4), watch} + 11'd11));

    `MATRIX_BANK(0, u_mat_a0)
    `MATRIX_BANK(1, u_mat_a1)
    `MATRIX_BANK(2, u_mat_a2)
    `MATRIX_BANK(3, u_mat_a3)
    `MATRIX_BANK(4, u_mat_b0)
    `MATRIX_BANK(5, u_mat_b1)
    `MATRIX_BANK(6, u_mat_b2)
    `MATRIX_BANK(7, u_mat_b3)

    // A vector word may differ in pi of the other bank until its row of the next sweep
    // ends, in k of the step's own bank until the next gain pass writes it, and
    // anywhere until the initialization clears it.
    //
    // A write of the mutant alone is the kept token's, during a prediction, of pi to the
    // other bank or of k to the step's own bank. Its address is taken from the mutant's
    // launch flops, because the original's hold a stale address while its clock is off.
    wire [5:0]  vector_watch = watch[5:0];
    wire [10:0] pi_write = u_gold.SWEEP_FIRST + {1'b0, vector_watch[4:0], 5'd31} + 11'd14;
    wire [10:0] k_write = u_gold.GAIN_FIRST + {6'd0, vector_watch[4:0]} + 11'd11;

    `define VECTOR_BANK(index, name) \
        always @(*) begin \
            assume (u_gold_vectors.name.u_macro.u_model.watch_addr == vector_watch); \
            assume (u_gate_vectors.name.u_macro.u_model.watch_addr == vector_watch); \
            assume (u_gold_vectors.name.u_macro.u_model.watch_init == u_gate_vectors.name.u_macro.u_model.watch_init); \
            if (u_gold_vectors.name.ren_q && u_gold_vectors.name.addr_q == vector_watch) \
                name``_read: assert (u_gold_vectors.name.u_macro.u_model.word == u_gate_vectors.name.u_macro.u_model.word); \
            if (!u_gold_vectors.busy_q[0]) \
                name``_gold_stopped: assert (!u_gold_vectors.name.ren_q && !u_gold_vectors.name.wen_q); \
            if (!u_gate_vectors.busy_q[0]) \
                name``_gate_stopped: assert (!u_gate_vectors.name.ren_q && !u_gate_vectors.name.wen_q); \
            name``_same_read: assert (u_gold_vectors.name.ren_q == u_gate_vectors.name.ren_q); \
            name``_one_access: assert (!(u_gold_vectors.name.ren_q && u_gold_vectors.name.wen_q) && !(u_gate_vectors.name.ren_q && u_gate_vectors.name.wen_q)); \
            if (u_gold_vectors.name.ren_q) \
                name``_read_address: assert (u_gold_vectors.name.addr_q == u_gate_vectors.name.addr_q); \
            if (u_gold_vectors.name.wen_q) \
                name``_write_kept: assert (u_gate_vectors.name.wen_q && u_gold_vectors.name.addr_q == u_gate_vectors.name.addr_q \
                        && u_gold_vectors.name.wdata_q == u_gate_vectors.name.wdata_q); \
            else if (u_gate_vectors.name.wen_q) \
                name``_write_own: assert (u_gold.state_q == PREDICT && u_gate_vectors.name.addr_q[5] == (u_gold.select_q == index)); \
            if (u_gold_vectors.name.u_macro.u_model.word != u_gate_vectors.name.u_macro.u_model.word) \
                name``_differs: assert ((u_gold_vectors.name.wen_q && u_gold_vectors.name.addr_q == vector_watch) \
                        || (initializing && (u_gold.state_q != INIT || count <= {5'd0, vector_watch} + 11'd3)) \
                        || (!vector_watch[5] && u_gold.select_q != index && (!in_step || count <= pi_write)) \
                        || (vector_watch[5] && u_gold.select_q == index && (!in_step || count <= k_write)) \
                        || (vector_watch[5] && u_gold.select_q != index && u_gold.done_q)); \
        end

    `VECTOR_BANK(0, u_vec0)
    `VECTOR_BANK(1, u_vec1)

endmodule
