// Scan flush of emip_top: a pseudo-random pattern through every chain in shift mode

module emip_scan_flush_tb;

    `include "scan_lengths.vh"

    localparam int CHAINS = 8;
    localparam int EXTRA = 128;

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    wire [127:0] cln_data;
    wire         cln_valid;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    emip_top dut (
        .clk_core  (clk_core),
        .rst_core_n(1'b1),
        .smp_data  (256'd0),
        .smp_clip  (8'd0),
        .smp_valid (1'b0),
        .seq_noise (1'b0),
        .seq_echo  (1'b0),
        .cln_data  (cln_data),
        .cln_valid (cln_valid),
        .clk_reg   (clk_reg),
        .rst_reg_n (1'b1),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (12'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int longest;
    int cycles;
    bit sent [CHAINS][];
    bit seen [CHAINS][];
    int failures = 0;

    // LFSR per chain, seeded apart
    function automatic bit [31:0] step(bit [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    initial begin
        bit [31:0] state [CHAINS];
        longest = 0;
        foreach (LENGTH[chain]) if (LENGTH[chain] > longest) longest = LENGTH[chain];
        cycles = longest + EXTRA;
        foreach (state[chain]) begin
            state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            sent[chain] = new[cycles];
            seen[chain] = new[cycles];
        end

        // Shift: scan_in changes and scan_out is sampled half a period before each edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = step(state[chain]);
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #10;
            for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
            #10 clk_core = 1'b1;
            #20 clk_core = 1'b0;
        end

        // Each chain must return its pattern after exactly its own length
        // Variables in these blocks are assigned, not initialized, since an initializer in
        // a static block runs only once.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int delay;
            bit match;
            delay = -1;
            for (int candidate = 0; candidate < cycles - EXTRA / 2 && delay < 0; candidate++) begin
                match = 1'b1;
                for (int cycle = candidate; cycle < cycles; cycle++) begin
                    if (seen[chain][cycle] !== sent[chain][cycle - candidate]) match = 1'b0;
                end
                if (match) delay = candidate;
            end
            if (delay == LENGTH[chain]) begin
                $display("chain %0d: pattern back after %0d flops", chain, delay);
            end else begin
                $display("chain %0d: expected after %0d flops, found %0d", chain, LENGTH[chain], delay);
                failures++;
            end
        end
        if (failures) $display("SCAN FLUSH FAIL: %0d chains", failures);
        else $display("SCAN FLUSH PASS");
        $finish;
    end

endmodule
