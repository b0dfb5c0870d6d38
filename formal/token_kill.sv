// Sequencer against mutant 92, whose stage 5 keeps its token when a step is abandoned
module token_kill_check (
`include "sequencer_inputs.svh"
);

    `include "sequencer_pair.svh"

    // Reset in the first cycle, free afterwards
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    localparam INIT = 3'd1;
    localparam STEP = 3'd2;
    localparam PREDICT = 3'd3;
    localparam OP_WEIGHT = 3'd0;
    localparam OP_PREDICT = 3'd3;

    wire        in_step = u_gold.state_q == STEP;
    wire [10:0] last_row_count = u_gold.SWEEP_LAST + 11'd11;
    wire [10:0] first_k_write_count = u_gold.GAIN_FIRST + 11'd8;
    wire [10:0] sweep_element = u_gold.count_q - u_gold.SWEEP_FIRST;

    // The kept token is the only difference in the token line. It belongs to the sweep,
    // the gain or the Newton steps of the abandoned step, and it has left the line
    // before an initialization or a prediction could give way to another step.
    always @(*) begin
        for (int stage = 1; stage < 5; stage++)
            assert (u_gold.tok_valid[stage] == u_gate.tok_valid[stage]);
        for (int stage = 5; stage < 13; stage++)
            if (u_gold.tok_valid[stage] != u_gate.tok_valid[stage])
                assert (!u_gold.tok_valid[stage] && u_gate.tok_op[stage] != OP_WEIGHT
                        && u_gate.tok_op[stage] != OP_PREDICT
                        && (u_gold.state_q == INIT || u_gold.state_q == PREDICT));
    end

    // Within a step, the measurements and the hold flags agree again
    always @(*) begin
        if (in_step) begin
            if (u_gold.count_q >= u_gold.SWEEP_FIRST && u_gold.count_q <= u_gold.SWEEP_LAST)
                assert (u_gold.element_q == sweep_element[9:0]);
            assert (u_gold.hold_staged_q == u_gate.hold_staged_q);
            assert (u_gold.scale_up_staged_q == u_gate.scale_up_staged_q);
            assert (u_gold.pi_wide_seen_q == u_gate.pi_wide_seen_q);
            if (u_gold.count_q > last_row_count)
                assert (u_gold.turn_start_q == u_gate.turn_start_q);
            if (u_gold.count_q == first_k_write_count)
                assert (u_gold.first_k_write);
            if (u_gold.count_q > first_k_write_count)
                assert (u_gold.turn_value_q == u_gate.turn_value_q);
        end
    end

    // Every other output and register agrees
    always @(*) begin
        assert (u_gold.finish_copy[0].finish_q == u_gate.finish_copy[0].finish_q);
        `include "token_kill_pairs.svh"
    end

endmodule
