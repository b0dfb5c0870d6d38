// Sequencer against mutant 30, whose turn_value_q has no reset
module turn_value_check (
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

    // Every completed step loads turn_value_q at its first k write, eight cycles after
    // the first gain token, so past that cycle of a step the two registers agree.
    localparam STEP = 3'd2;
    wire [10:0] first_k_write_count = u_gold.GAIN_FIRST + 11'd8;

    wire in_step = u_gold.state_q == STEP;

    always @(*) begin
        if (in_step && u_gold.count_q == first_k_write_count)
            assert (u_gold.first_k_write);
        if (in_step && u_gold.count_q > first_k_write_count)
            assert (u_gold.turn_value_q == u_gate.turn_value_q);
    end

    // Outputs and every other register agree
    always @(*) begin
        assert (u_gold.finish_copy[0].finish_q == u_gate.finish_copy[0].finish_q);
        `include "turn_value_pairs.svh"
    end

endmodule
