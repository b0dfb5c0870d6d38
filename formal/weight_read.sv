// Weight banks against mutant 108, W0's read enable stuck at 1
module weight_read_check (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        ready,
    input        clear,
    input  [5:0] clear_addr,
    input        read_pass,
    input  [1:0] read_pass_coil,
    input  [4:0] read_pass_index,
    input        read_both,
    input        read_both_half,
    input  [4:0] read_both_index,
    input        write,
    input  [1:0] write_coil,
    input  [4:0] write_index,
    input [63:0] write_data,
    input        host_req,
    input  [6:0] host_addr
);

    wire [63:0] gold_w0_word, gate_w0_word;
    wire [63:0] gold_w1_word, gate_w1_word;
    wire [63:0] gold_pass_word, gate_pass_word;
    wire        gold_host_ack, gate_host_ack;
    wire [63:0] gold_host_data, gate_host_data;

    emip_weights u_gold (
        .w0_word  (gold_w0_word),
        .w1_word  (gold_w1_word),
        .pass_word(gold_pass_word),
        .host_ack (gold_host_ack),
        .host_data(gold_host_data),
        .*
    );

    emip_weights_mutant u_gate (
        .w0_word  (gate_w0_word),
        .w1_word  (gate_w1_word),
        .pass_word(gate_pass_word),
        .host_ack (gate_host_ack),
        .host_data(gate_host_data),
        .*
    );

    // Environment
    // Reset in the first cycle. Scan is off in function mode. The register map holds
    // its request and address until the answer.
    reg started = 1'b0;
    reg host_waiting = 1'b0;
    reg [6:0] host_addr_held;

    always @(posedge clk) begin
        started <= 1'b1;
        host_waiting <= host_req && !gold_host_ack;
        host_addr_held <= host_addr;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        assume (!scan_en);
        if (host_waiting)
            assume (host_req && host_addr == host_addr_held);
    end

    // One watched address for every bank of both copies, with the same contents
    wire [63:0] free_watch;
    wire [5:0]  watch = free_watch[5:0];

    free_constant u_free_watch (.value(free_watch));

    always @(*) begin
        assume (u_gold.u_wgt0.u_macro.u_model.watch_addr == watch);
        assume (u_gold.u_wgt1.u_macro.u_model.watch_addr == watch);
        assume (u_gate.u_wgt0.u_macro.u_model.watch_addr == watch);
        assume (u_gate.u_wgt1.u_macro.u_model.watch_addr == watch);
        assume (u_gold.u_wgt0.u_macro.u_model.watch_init == u_gate.u_wgt0.u_macro.u_model.watch_init);
        assume (u_gold.u_wgt1.u_macro.u_model.watch_init == u_gate.u_wgt1.u_macro.u_model.watch_init);
    end

    // Reads of the watched address, by cycles since the request
    wire       read0 = u_gold.u_wgt0.ren && u_gold.u_wgt0.addr == watch;
    wire       read1 = u_gold.u_wgt1.ren && u_gold.u_wgt1.addr == watch;
    wire       pass_read0 = read_pass && !read_pass_coil[1] && read0;
    wire       pass_read1 = read_pass && read_pass_coil[1] && read1;
    wire       host_read = u_gold.host_issue && (host_addr[6] ? read1 : read0);
    reg  [2:0] read0_age;
    reg  [2:0] read1_age;
    reg  [3:0] pass0_age;
    reg  [3:0] pass1_age;
    reg  [3:0] host_age;
    reg  [1:0] other0_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read0_age <= 3'd0;
            read1_age <= 3'd0;
            pass0_age <= 4'd0;
            pass1_age <= 4'd0;
            host_age <= 4'd0;
            other0_age <= 2'd0;
        end else begin
            read0_age <= {read0_age[1:0], read0};
            read1_age <= {read1_age[1:0], read1};
            pass0_age <= {pass0_age[2:0], pass_read0};
            pass1_age <= {pass1_age[2:0], pass_read1};
            host_age <= {host_age[2:0], host_read};
            other0_age <= {other0_age[0], u_gold.u_wgt0.ren && u_gold.u_wgt0.addr != watch};
        end
    end

    // Each user takes its word right after its own read
    always @(*) begin
        assert (gold_host_ack == gate_host_ack);
        if (read0_age[2])
            assert (gold_w0_word == gate_w0_word);
        if (read1_age[2])
            assert (gold_w1_word == gate_w1_word);
        if (pass0_age[3] || pass1_age[3])
            assert (gold_pass_word == gate_pass_word);
        if (host_age[3])
            assert (gold_host_ack && gold_host_data == gate_host_data);
    end

    // Control, launch flops, gate latches and the watched words agree, and a watched
    // read moves through the launch and capture flops of its bank
    always @(*) begin
        assert (u_gold.u_clock_gate.u_cell.open == u_gate.u_clock_gate.u_cell.open);
        if (read0_age[0])
            assert (u_gold.u_wgt0.ren_q && u_gold.u_wgt0.addr_q == watch);
        if (read1_age[0])
            assert (u_gold.u_wgt1.ren_q && u_gold.u_wgt1.addr_q == watch);
        if (read0_age[1])
            assert (u_gold.u_wgt0.dout == u_gate.u_wgt0.dout);
        if (read1_age[1])
            assert (u_gold.u_wgt1.dout == u_gate.u_wgt1.dout);
        for (int stage = 0; stage < 3; stage++) begin
            if (read0_age[stage] || read1_age[stage])
                assert (u_gold.busy_q[stage]);
            if (pass0_age[stage])
                assert (read0_age[stage] && !u_gold.pass_bank_q[stage]);
            if (pass1_age[stage])
                assert (read1_age[stage] && u_gold.pass_bank_q[stage]);
            if (host_age[stage])
                assert (u_gold.host_pipe_q[stage] && (host_addr[6] ? read1_age[stage] : read0_age[stage]));
        end
        assert ($countones({u_gold.host_pipe_q, u_gold.host_ack_q}) <= 1);
        if (|{u_gold.host_pipe_q, u_gold.host_ack_q})
            assert (u_gold.host_busy_q);
        if (|host_age)
            assert (host_waiting);
        `include "weight_read_pairs.svh"
        assert (u_gold.u_wgt0.u_macro.u_model.word == u_gate.u_wgt0.u_macro.u_model.word);
        assert (u_gold.u_wgt1.u_macro.u_model.word == u_gate.u_wgt1.u_macro.u_model.word);
    end

    // Reached at a watched address and with words other than zero, so that the
    // comparisons are not vacuous and the free values are seen to be free
    always @(*) begin
        cover (read0_age[2] && watch != 6'd0 && gold_w0_word != 64'd0);
        cover (pass0_age[3] && watch != 6'd0 && gold_pass_word != 64'd0);
        cover (host_age[3] && !host_addr[6] && watch != 6'd0 && gold_host_data != 64'd0);
        cover (read0_age[2] && !u_gold.u_wgt0.u_macro.u_model.written && gold_w0_word != 64'd0);
        cover (other0_age[1] && u_gold.u_wgt0.dout != 64'd0);
    end

endmodule
