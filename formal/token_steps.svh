    // Activities
    always @(*) begin
        case (state)
            IDLE: ;
            INIT: assert (count >= 11'd1 && count <= `GOLD.INIT_END && !`GOLD.copy_q && !`GOLD.select_q
                          && `GOLD.element_q == count[9:0] - 10'd1);
            STEP: assert (count >= 11'd1 && count <= `GOLD.STEP_DONE);
            PREDICT: assert (count >= 11'd1 && count <= `GOLD.PREDICT_END);
            UPDATE: assert (count >= 11'd1 && count <= `GOLD.PASS_LOCK_LAST);
            default: assert (1'b0);
        endcase
        if (state == INIT || state == PREDICT)
            assert (`GOLD.locked_q);

        // Lane controls of the token at their stage
        if (`GOLD.x_load_q || `GOLD.y_load_q)
            assert (`GOLD.tok_valid[3]);
        if (`GOLD.tok_valid[3])
            assert (`GOLD.x_select_q == (`GOLD.tok_op[3] == OP_PREDICT ? `GOLD.X_REGRESSOR
                                             : `GOLD.tok_op[3] >= OP_DOT ? `GOLD.X_GAIN : `GOLD.X_VECTOR)
                    && `GOLD.y_select_q == (`GOLD.tok_op[3] == OP_SWEEP ? `GOLD.Y_VECTOR
                                             : `GOLD.tok_op[3] == OP_PREDICT ? `GOLD.Y_WEIGHT
                                             : `GOLD.tok_op[3] == OP_WEIGHT ? `GOLD.Y_XI : `GOLD.Y_GAIN)
                    && `GOLD.a_dot_q == (`GOLD.tok_op[3] == OP_DOT));
        if (`GOLD.tok_valid[3] && `GOLD.tok_op[3] == OP_PREDICT)
            assert (`GOLD.wb_load_q && `GOLD.wb_select_q == `GOLD.WB_WEIGHT);
        if (`GOLD.tok_valid[7] && `GOLD.tok_op[7] <= OP_GAIN)
            assert (`GOLD.wb_load_q && `GOLD.wb_select_q == (`GOLD.tok_op[7] == OP_SWEEP ? `GOLD.WB_MATRIX : `GOLD.WB_FULL));
        if (`GOLD.wb_load_q)
            assert ((`GOLD.tok_valid[7] && `GOLD.tok_op[7] <= OP_GAIN) || (`GOLD.tok_valid[3] && `GOLD.tok_op[3] == OP_PREDICT));
        if (`GOLD.tok_valid[9])
            assert (`GOLD.pi_first_re_q == (`GOLD.tok_j[9] == 5'd0) && `GOLD.pi_first_im_q == (`GOLD.tok_j[9] == 5'd0));
        assert (`GOLD.pi_add_q == (`GOLD.tok_valid[9] && `GOLD.tok_op[9] == OP_SWEEP));
        assert (`GOLD.pi_finish_q == (`GOLD.tok_valid[10] && `GOLD.tok_op[10] == OP_SWEEP && `GOLD.tok_j[10] == 5'd31));
        if (`GOLD.tok_valid[6])
            assert (`GOLD.matrix_re_q == (`GOLD.tok_op[6] == OP_SWEEP) && `GOLD.matrix_im_q == (`GOLD.tok_op[6] == OP_SWEEP));

        // Status and milestones
        if (`GOLD.done_q)
            assert (state == IDLE || (state == PREDICT && count == 11'd1));
        assert (`GOLD.step_done_q == (in_step && count == `GOLD.STEP_DONE));
        assert (`GOLD.abandonable_q == (in_step && count > `GOLD.PASS_LOCK_LAST && count != `GOLD.STEP_DONE));
        assert (`GOLD.activity_done_q == ((in_step && count == `GOLD.STEP_DONE)
                                         || (state == PREDICT && count == `GOLD.PREDICT_END)
                                         || (state == UPDATE && count == `GOLD.PASS_LOCK_LAST)
                                         || (state == INIT && count == `GOLD.INIT_END)));
        if (in_step && count >= `GOLD.SWEEP_FIRST && count <= `GOLD.SWEEP_LAST)
            assert (`GOLD.element_q == count[9:0] - `GOLD.SWEEP_FIRST[9:0]);
        if (in_step && count >= `GOLD.GAIN_FIRST && count <= `GOLD.GAIN_LAST)
            assert (`GOLD.element_q == count[9:0] - `GOLD.GAIN_FIRST[9:0]);

        // Token of each stage
        for (int stage = 1; stage < 13; stage++) begin
            if (`GOLD.tok_valid[stage])
                assert (`GOLD.tok_op[stage] <= OP_NEWTON_Y);
            assert ((`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_SWEEP)
                    == (in_step && count >= `GOLD.SWEEP_FIRST + 11'(stage) && count <= `GOLD.SWEEP_LAST + 11'(stage)));
            if (`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_SWEEP)
                assert (count == `GOLD.SWEEP_FIRST + {1'b0, `GOLD.tok_i[stage], `GOLD.tok_j[stage]} + 11'(stage));
            assert ((`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_DOT)
                    == (in_step && count == `GOLD.DOT_TOKEN + 11'(stage)));
            assert ((`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_NEWTON_P)
                    == (in_step && (count == `GOLD.FIRST_P_TOKEN + 11'(stage) || count == `GOLD.SECOND_P_TOKEN + 11'(stage))));
            assert ((`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_NEWTON_Y)
                    == (in_step && (count == `GOLD.FIRST_Y_TOKEN + 11'(stage) || count == `GOLD.SECOND_Y_TOKEN + 11'(stage))));
            if (stage < 9) begin
                assert ((`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_PREDICT)
                        == (state == PREDICT && count >= 11'd1 + 11'(stage) && count <= `GOLD.PREDICT_LAST + 11'(stage)));
                assert ((`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_GAIN)
                        == (in_step && count >= `GOLD.GAIN_FIRST + 11'(stage) && count <= `GOLD.GAIN_LAST + 11'(stage)));
                if (`GOLD.tok_valid[stage] && `GOLD.tok_op[stage] == OP_GAIN)
                    assert (count == `GOLD.GAIN_FIRST + {6'd0, `GOLD.tok_i[stage]} + 11'(stage));
            end
        end

        // Kept token
        for (int stage = 5; stage < 13; stage++)
            if (`GATE.tok_valid[stage] && !`GOLD.tok_valid[stage])
                assert ((state == INIT || state == PREDICT) && count == 11'(stage - 4));
    end

