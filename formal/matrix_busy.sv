// Matrix banks against mutant 11, whose busy_q[1] is stuck at 1 and keeps the gate open
module matrix_busy_check (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        copy,
    input        init,
    input  [7:0] init_addr,
    input [23:0] init_scale,
    input        read_w,
    input        read_w_bank_low,
    input  [7:0] read_w_addr,
    input        read_s,
    input        read_s_bank_low,
    input  [7:0] read_s_addr,
    input        write_w,
    input        write_w_bank_low,
    input  [7:0] write_w_addr,
    input [47:0] write_w_data,
    input        write_s,
    input        write_s_bank_low,
    input  [7:0] write_s_addr,
    input [47:0] write_s_data
);

    wire [47:0] gold_group_w_word, gate_group_w_word;
    wire [47:0] gold_group_s_word, gate_group_s_word;

    emip_matrix u_gold (
        .group_w_word(gold_group_w_word),
        .group_s_word(gold_group_s_word),
        .*
    );

    emip_matrix_mutant u_gate (
        .group_w_word(gate_group_w_word),
        .group_s_word(gate_group_s_word),
        .*
    );

    // Environment: reset in the first cycle only, scan off, and no request during reset,
    // as the sequencer's own proof shows. A reset later on, right after a request, can
    // leave a launch flop set in the stopped bank, which these invariants do not cover.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        assume (rst_n == started);
        if (!rst_n)
            assume (!(init || read_w || read_s || write_w || write_s));
        assume (!scan_en);
    end

    // One watched address for every bank of both copies, with the same contents
    wire [63:0] free_watch;
    wire [7:0]  watch = free_watch[7:0];

    free_constant u_free_watch (.value(free_watch));

    // Watched reads by bank and by group, by cycles since the request
    reg  [2:0] bank_age [0:7];
    reg  [3:0] read_w_age;
    reg  [3:0] read_s_age;
    reg  [1:0] other_age;
    reg  [3:0] copy_age;
    reg  [2:0] low_w_age;
    reg  [2:0] low_s_age;
    wire [7:0] bank_read;
    wire [7:0] bank_written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 8; bank++)
                bank_age[bank] <= 3'd0;
            read_w_age <= 4'd0;
            read_s_age <= 4'd0;
            other_age <= 2'd0;
        end else begin
            for (int bank = 0; bank < 8; bank++)
                bank_age[bank] <= {bank_age[bank][1:0], bank_read[bank]};
            read_w_age <= {read_w_age[2:0], read_w && read_w_addr == watch};
            read_s_age <= {read_s_age[2:0], read_s && read_s_addr == watch};
            other_age <= {other_age[0], u_gold.bank_ren[0] && u_gold.bank_addr[0] != watch};
        end
    end

    always @(posedge clk) begin
        copy_age <= {copy_age[2:0], copy};
        low_w_age <= {low_w_age[1:0], read_w_bank_low};
        low_s_age <= {low_s_age[1:0], read_s_bank_low};
    end

    // A word read from the copy that is still selected when the group register loads
    wire copy_kept = copy_age[3] == copy_age[0];

    always @(*) begin
        if (read_w_age[3] && copy_kept)
            assert (gold_group_w_word == gate_group_w_word);
        if (read_s_age[3] && copy_kept)
            assert (gold_group_s_word == gate_group_s_word);
    end

    // Both copies agree in their buses and launch flops, the launch flops of an idle
    // bank aside, and a watched read moves through its bank and read bus. The read
    // registers' gate has the banks' enable, so in the original its latch follows theirs.
    always @(*) begin
        if (started)
            assert (u_gold.u_bus_clock_gate.u_cell.open == u_gold.u_clock_gate.u_cell.open);
        assert (u_gold.bus_write_q == u_gate.bus_write_q);
        for (int group = 0; group < 2; group++) begin
            assert (u_gold.bus_bank_q[group] == u_gate.bus_bank_q[group]);
            assert (u_gold.bus_addr_q[group] == u_gate.bus_addr_q[group]);
            assert (u_gold.bus_data_q[group] == u_gate.bus_data_q[group]);
        end
        if (u_gold.busy_q[0])
            assert (u_gate.busy_q[0]);
        for (int stage = 0; stage < 3; stage++) begin
            if (read_w_age[stage] || read_s_age[stage])
                assert (u_gold.busy_q[stage] && u_gate.busy_q[stage]);
            if (read_w_age[stage])
                assert (u_gold.read_low_q[stage][0] == low_w_age[stage]
                        && u_gate.read_low_q[stage][0] == low_w_age[stage]
                        && bank_age[{copy_age[stage], 1'b0, low_w_age[stage]}][stage]);
            if (read_s_age[stage])
                assert (u_gold.read_low_q[stage][1] == low_s_age[stage]
                        && u_gate.read_low_q[stage][1] == low_s_age[stage]
                        && bank_age[{copy_age[stage], 1'b1, low_s_age[stage]}][stage]);
        end
    end

`define BANK(index, name) \
    assign bank_read[index] = u_gold.bank_ren[index] && u_gold.bank_addr[index] == watch; \
    assign bank_written[index] = u_gold.name.u_macro.u_model.written; \
    always @(*) begin \
        assume (u_gold.name.u_macro.u_model.watch_addr == watch); \
        assume (u_gate.name.u_macro.u_model.watch_addr == watch); \
        assume (u_gold.name.u_macro.u_model.watch_init == u_gate.name.u_macro.u_model.watch_init); \
        assert (u_gold.name.u_macro.u_model.word == u_gate.name.u_macro.u_model.word); \
        assert (u_gold.name.ren_q == u_gate.name.ren_q); \
        assert (u_gold.name.wen_q == u_gate.name.wen_q); \
        if (u_gold.name.ren_q || u_gold.name.wen_q) \
            assert (u_gold.name.addr_q == u_gate.name.addr_q); \
        if (u_gold.name.wen_q) \
            assert (u_gold.name.wdata_q == u_gate.name.wdata_q); \
        if (!u_gold.busy_q[0]) \
            assert (!u_gold.name.ren_q && !u_gold.name.wen_q); \
        if (bank_age[index][0]) \
            assert (u_gold.name.ren_q && u_gold.name.addr_q == watch); \
        if (bank_age[index][1]) \
            assert (u_gold.name.dout == u_gate.name.dout); \
        if (bank_age[index][2]) \
            assert (u_gold.name.rdata == u_gate.name.rdata); \
        for (int stage = 0; stage < 3; stage++) \
            if (bank_age[index][stage]) \
                assert (u_gold.busy_q[stage]); \
    end

    `BANK(0, u_mat_a0)
    `BANK(1, u_mat_a1)
    `BANK(2, u_mat_a2)
    `BANK(3, u_mat_a3)
    `BANK(4, u_mat_b0)
    `BANK(5, u_mat_b1)
    `BANK(6, u_mat_b2)
    `BANK(7, u_mat_b3)

    // Reached at a watched address and with words other than zero, so that the
    // comparisons are not vacuous and the free values are seen to be free
    always @(*) begin
        cover (read_w_age[3] && copy_kept && watch != 8'd0 && gold_group_w_word != 48'd0);
        cover (read_s_age[3] && copy_kept && watch != 8'd0 && gold_group_s_word != 48'd0);
        cover (read_w_age[3] && copy_kept && bank_written == 8'd0 && gold_group_w_word != 48'd0);
        cover (other_age[1] && u_gold.u_mat_a0.dout != 48'd0);
    end

endmodule
