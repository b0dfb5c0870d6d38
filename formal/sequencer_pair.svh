// Original and mutated sequencer on the same inputs
    emip_sequencer u_gold (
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
        .upper_diag_high(upper_diag_high)
    );

    emip_sequencer_mutant u_gate (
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
        .upper_diag_high(upper_diag_high)
    );
