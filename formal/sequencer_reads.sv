// Request timing that the matrix and weight proofs take from the sequencer
module sequencer_reads_check (
`include "sequencer_inputs.svh"
);

    wire       y_load;
    wire [3:0] y_select;
    wire [1:0] source_weight;
    wire [1:0] source_matrix;
    wire [1:0] matrix_group;
    wire       wgt_read_both;
    wire       wgt_read_pass;
    wire       mat_copy;
    wire       mat_read_w;
    wire       mat_read_s;
    wire       mat_init;
    wire       mat_write_w;
    wire       mat_write_s;

    emip_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_accept     (smp_accept),
        .smp_echo       (smp_echo),
        .smp_noise      (smp_noise),
        .smp_clean      (smp_clean),
        .smp_hist_addr  (smp_hist_addr),
        .smp_depth      (smp_depth),
        .cfg_forget     (cfg_forget),
        .cfg_train      (cfg_train),
        .cfg_init_scale (cfg_init_scale),
        .cmd_restart    (cmd_restart),
        .reg_quiet      (reg_quiet),
        .vec_pi_wide    (vec_pi_wide),
        .diag_high      (diag_high),
        .upper_diag_high(upper_diag_high),
        .y_load         (y_load),
        .y_select       (y_select),
        .source_weight  (source_weight),
        .source_matrix  (source_matrix),
        .matrix_group   (matrix_group),
        .wgt_read_both  (wgt_read_both),
        .wgt_read_pass  (wgt_read_pass),
        .mat_copy       (mat_copy),
        .mat_read_w     (mat_read_w),
        .mat_read_s     (mat_read_s),
        .mat_init       (mat_init),
        .mat_write_w    (mat_write_w),
        .mat_write_s    (mat_write_s)
    );

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // Requests of the last four cycles, cleared by reset like the token line
    reg [3:0] both_age;
    reg [3:0] pass_age;
    reg [3:0] read_w_age;
    reg [3:0] read_s_age;
    reg [3:0] copy_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            both_age <= 4'd0;
            pass_age <= 4'd0;
            read_w_age <= 4'd0;
            read_s_age <= 4'd0;
        end else begin
            both_age <= {both_age[2:0], wgt_read_both};
            pass_age <= {pass_age[2:0], wgt_read_pass};
            read_w_age <= {read_w_age[2:0], mat_read_w};
            read_s_age <= {read_s_age[2:0], mat_read_s};
        end
    end

    always @(posedge clk)
        copy_age <= {copy_age[2:0], mat_copy};

    // The lane takes W0's word with y three cycles after the read, the weight-pass word
    // four cycles after it, and a matrix word four cycles after the read of its group
    // with the same matrix copy from the read to the load of the group register.
    always @(*) begin
        if (!rst_n)
            assert (!(mat_init || mat_read_w || mat_read_s || mat_write_w || mat_write_s));
        if (y_load && y_select[3])
            assert (both_age[2]);
        if (|source_weight)
            assert (pass_age[3]);
        for (int part = 0; part < 2; part++)
            if (source_matrix[part]) begin
                assert (matrix_group[part] ? read_s_age[3] : read_w_age[3]);
                assert (copy_age == {4{copy_age[0]}});
            end
    end

endmodule
