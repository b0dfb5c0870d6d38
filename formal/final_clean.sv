`define SAME(name) (u_gold.name == u_gate.name)

// Error unit against mutant 97, whose final_clean_q has no reset
module final_clean_check (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [127:0] coil_word,
    input  [53:0]  a_re_sum,
    input  [53:0]  a_re_carry,
    input  [53:0]  a_im_sum,
    input  [53:0]  a_im_carry,
    input  [53:0]  b_re_sum,
    input  [53:0]  b_re_carry,
    input  [53:0]  b_im_sum,
    input  [53:0]  b_im_carry,
    input  [1:0]   take_a,
    input  [3:0]   take_b,
    input  [3:0]   first,
    input          round,
    input  [31:0]  finish,
    input          finish_clean,
    input  [3:0]   xi_select
);

    wire [63:0]  gold_xi_word, gate_xi_word;
    wire [127:0] gold_clean_data, gate_clean_data;

    emip_error u_gold (
        .xi_word   (gold_xi_word),
        .clean_data(gold_clean_data),
        .*
    );

    emip_error_mutant u_gate (
        .xi_word   (gate_xi_word),
        .clean_data(gate_clean_data),
        .*
    );

    // Reset in the first cycle, free afterwards
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // One clock edge in every solver step
    clock_toggle u_clock_toggle (.clk(clk));

    // Arithmetic with equal operands
    // The carry-save trees and resolving adders return free words (formal/models/arith_free.v),
    // which keeps the induction off the 54-bit datapath.
    `define SHARED(path) \
        always @(*) \
            if (`SAME(path.operands)) \
                assume (`SAME(path.free_word));

    `SHARED(u_saturate_xi_re.u_adder)
    `SHARED(u_saturate_xi_im.u_adder)
    `SHARED(u_saturate_clean_re.u_adder)
    `SHARED(u_saturate_clean_im.u_adder)

    for (genvar c = 0; c < 4; c++) begin : tree
        `SHARED(coil[c].u_re_tree)
        `SHARED(coil[c].u_im_tree)
    end

    // Both copies read final_clean_q only together with a bit of final_coil_q, which
    // is reset. The mutant's value from a reset cycle is therefore not seen.
    always @(*)
        if (u_gold.final_coil_q != 4'd0)
            assert (`SAME(final_clean_q));

    // Outputs, registers and gate latches agree
    always @(*) begin
        `include "final_clean_pairs.svh"
        assert (`SAME(u_final_gate.u_cell.open));
        assert (`SAME(u_xi_result_gate.u_cell.open));
    end

    for (genvar c = 0; c < 4; c++) begin : coil
        always @(*) begin
            assert (`SAME(coil[c].sum_re_q));
            assert (`SAME(coil[c].carry_re_q));
            assert (`SAME(coil[c].sum_im_q));
            assert (`SAME(coil[c].carry_im_q));
            assert (`SAME(coil[c].u_sum_gate.u_cell.open));
            assert (`SAME(result[c].xi_q));
            assert (`SAME(result[c].clean_q));
            assert (`SAME(result[c].u_xi_gate.u_cell.open));
            assert (`SAME(result[c].u_clean_gate.u_cell.open));
        end
    end

endmodule
