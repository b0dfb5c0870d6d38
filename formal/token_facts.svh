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

    wire [2:0]  state = `GOLD.state_q;
    wire [10:0] count = `GOLD.count_q;
    wire        in_step = state == STEP;

    // Token line, from formal/token_kill.sby
    always @(*) begin
        for (int stage = 1; stage < 5; stage++)
            assume (`GOLD.tok_valid[stage] == `GATE.tok_valid[stage]);
        for (int stage = 5; stage < 13; stage++)
            if (`GOLD.tok_valid[stage] != `GATE.tok_valid[stage])
                assume (!`GOLD.tok_valid[stage] && `GATE.tok_op[stage] != OP_WEIGHT
                        && `GATE.tok_op[stage] != OP_PREDICT && (state == INIT || state == PREDICT));
        if (in_step)
            assume (`GOLD.hold_staged_q == `GATE.hold_staged_q && `GOLD.scale_up_staged_q == `GATE.scale_up_staged_q
                    && `GOLD.pi_wide_seen_q == `GATE.pi_wide_seen_q);
        `include "token_lane_pairs.svh"
    end

    `include "token_steps.svh"
