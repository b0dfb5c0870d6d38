`define GOLD u_gold
`define GATE u_gate

// Reachable states and token times of the original sequencer, and the kept token of
// mutant 92
module token_steps_check (
`include "sequencer_inputs.svh"
);

    `include "sequencer_pair.svh"

    // Environment
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        assume (rst_n == started);
        assume (!smp_accept || (u_gold.ready && !u_gold.locked));
    end

    localparam IDLE = 3'd0;
    localparam INIT = 3'd1;
    localparam STEP = 3'd2;
    localparam PREDICT = 3'd3;
    localparam UPDATE = 3'd4;
    localparam OP_WEIGHT = 3'd0;
    localparam OP_SWEEP = 3'd1;
    localparam OP_GAIN = 3'd2;
    localparam OP_PREDICT = 3'd3;
    localparam OP_DOT = 3'd4;
    localparam OP_NEWTON_P = 3'd5;
    localparam OP_NEWTON_Y = 3'd6;

    wire [2:0]  state = u_gold.state_q;
    wire [10:0] count = u_gold.count_q;
    wire        in_step = state == STEP;

    // Token line, from formal/token_kill.sby
    always @(*) begin
        for (int stage = 1; stage < 5; stage++)
            assume (u_gold.tok_valid[stage] == u_gate.tok_valid[stage]);
        for (int stage = 5; stage < 13; stage++)
            if (u_gold.tok_valid[stage] != u_gate.tok_valid[stage])
                assume (!u_gold.tok_valid[stage] && u_gate.tok_op[stage] != OP_WEIGHT
                        && u_gate.tok_op[stage] != OP_PREDICT && (state == INIT || state == PREDICT));
        `include "token_kill_pairs.svh"
    end

    `include "token_steps.svh"

endmodule
