`define COPY_MODULE token_reads_gold
`define COPY_SEQUENCER emip_sequencer
`define COPY_VECTORS emip_vectors
`include "token_reads_copy.svh"
`undef COPY_MODULE
`undef COPY_SEQUENCER
`undef COPY_VECTORS

`define COPY_MODULE token_reads_gate
`define COPY_SEQUENCER emip_sequencer_mutant
`define COPY_VECTORS emip_vectors_mutant
`include "token_reads_copy.svh"

`define GOLD u_gold.u_sequencer
`define GATE u_gate.u_sequencer
`define SAME(name) (u_gold.name == u_gate.name)

// Read paths of the matrix and vector banks of the original and of mutant 92, with the
// macro contents left out
module token_reads_check (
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
    input         diag_high
);

    token_reads_gold u_gold (.*);
    token_reads_gate u_gate (.*);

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

    // Macro reads, from formal/token_writes.sby
    `define MACRO_PAIR(path) \
        always @(*) begin \
            assume (`SAME(path.ren_q)); \
            assume (`SAME(path.u_macro.u_model.read_word)); \
        end

    `MACRO_PAIR(u_vectors.u_vec0)
    `MACRO_PAIR(u_vectors.u_vec1)
    `MACRO_PAIR(u_matrix.u_mat_a0)
    `MACRO_PAIR(u_matrix.u_mat_a1)
    `MACRO_PAIR(u_matrix.u_mat_a2)
    `MACRO_PAIR(u_matrix.u_mat_a3)
    `MACRO_PAIR(u_matrix.u_mat_b0)
    `MACRO_PAIR(u_matrix.u_mat_b1)
    `MACRO_PAIR(u_matrix.u_mat_b2)
    `MACRO_PAIR(u_matrix.u_mat_b3)

    // Read paths
    // The mutant's bank clock runs in every cycle in which the original's does, and a
    // capture flop takes the macro output two cycles after the read.
    `define READ_PATH(bank, path) \
        always @(*) begin \
            assert (`SAME(path.u_macro.u_model.dout_q) && `SAME(path.rdata_q)); \
            assert ((u_gold.bank.busy_q & ~u_gate.bank.busy_q) == 0); \
            if (u_gold.bank.busy_q == 0) \
                assert (u_gold.path.rdata_q == u_gold.path.u_macro.u_model.dout_q); \
            if (u_gold.path.ren_q) \
                assert (u_gold.bank.busy_q[0] && u_gate.bank.busy_q[0]); \
            if (u_gold.path.rdata_q != u_gold.path.u_macro.u_model.dout_q) \
                assert (u_gold.bank.busy_q[1]); \
            if (u_gate.path.rdata_q != u_gate.path.u_macro.u_model.dout_q) \
                assert (u_gate.bank.busy_q[1]); \
        end

    `READ_PATH(u_vectors, u_vectors.u_vec0)
    `READ_PATH(u_vectors, u_vectors.u_vec1)
    `READ_PATH(u_matrix, u_matrix.u_mat_a0)
    `READ_PATH(u_matrix, u_matrix.u_mat_a1)
    `READ_PATH(u_matrix, u_matrix.u_mat_a2)
    `READ_PATH(u_matrix, u_matrix.u_mat_a3)
    `READ_PATH(u_matrix, u_matrix.u_mat_b0)
    `READ_PATH(u_matrix, u_matrix.u_mat_b1)
    `READ_PATH(u_matrix, u_matrix.u_mat_b2)
    `READ_PATH(u_matrix, u_matrix.u_mat_b3)

    always @(*)
        assert ((u_gold.u_matrix.bus_write_q & ~u_gate.u_matrix.bus_write_q) == 0);

    always @(*)
        for (int stage = 3; stage < 7; stage++)
            if (`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_SWEEP) begin
                if (stage < 6)
                    assert (u_gold.u_matrix.busy_q[stage - 3] && `SAME(u_matrix.read_low_q[stage - 3]));
                else
                    assert (`SAME(u_matrix.group_w_q) && `SAME(u_matrix.group_s_q));
            end

    // Claims
    always @(*) begin
        vector_words: assert (`SAME(vector_self) && `SAME(vector_other));
        if (`GOLD.tok_valid[6] && `GOLD.tok_op[6] == OP_SWEEP)
            matrix_words: assert (`SAME(matrix_w_word) && `SAME(matrix_s_word));
    end

endmodule
