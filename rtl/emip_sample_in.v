// Sample input and acceptance. The port is registered at the notch, and one cycle
// later (cycle 0) we accept the sample if the engine is ready and not locked, write it
// into the history and hand it to the engine. A sample that meets a locked engine is
// dropped, which flags an overrun and restarts the clean run and the tap depth.
module emip_sample_in (
    input          clk,
    input          rst_n,
    input          scan_en,

    // Sample port
    input  [255:0] smp_data,
    input  [7:0]   smp_clip,
    input          smp_valid,
    input          seq_noise,
    input          seq_echo,

    // Engine hand-over
    input          ready,
    input          locked,
    output         smp_accept,
    output         smp_echo,
    output         smp_noise,
    output         smp_clean,
    output [255:0] smp_word,
    output [7:0]   smp_hist_addr,
    output [2:0]   smp_depth,

    // History write
    output         hist_wr_en,
    output [7:0]   hist_wr_addr,
    output [255:0] hist_wr_data,

    // Status
    output         sample_dropped,
    output         clean_run_full,
    output [7:0]   hist_pointer
);

    reg [255:0] port_data_q;
    reg [7:0]   port_clip_q;
    reg         port_valid_q;
    reg         port_noise_q;
    reg         port_echo_q;
    reg [3:0]   clean_run_q;
    reg [2:0]   depth_q;
    reg [7:0]   write_pointer_q;
    reg [255:0] held_word_q;
    wire        word_clk;
    wire        reference_clip;

    // Port register
    always @(posedge clk) begin
        port_data_q <= smp_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_clip_q <= 8'd0;
            port_valid_q <= 1'b0;
            port_noise_q <= 1'b0;
            port_echo_q <= 1'b0;
        end else begin
            port_clip_q <= smp_clip;
            port_valid_q <= smp_valid;
            port_noise_q <= seq_noise;
            port_echo_q <= seq_echo;
        end
    end

    // Acceptance and class
    assign smp_accept = port_valid_q && ready && !locked;
    assign sample_dropped = port_valid_q && ready && locked;
    assign smp_echo = port_echo_q;
    assign smp_noise = port_noise_q && !port_echo_q;

    // Clean run and tap depth
    assign reference_clip = |port_clip_q[7:4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_run_q <= 4'd0;
            depth_q <= 3'd0;
        end else if (!ready || sample_dropped) begin
            clean_run_q <= 4'd0;
            depth_q <= 3'd0;
        end else if (smp_accept) begin
            if (reference_clip)
                clean_run_q <= 4'd0;
            else if (clean_run_q != 4'd8)
                clean_run_q <= clean_run_q + 4'd1;
            if (depth_q != 3'd7)
                depth_q <= depth_q + 3'd1;
        end
    end

    assign clean_run_full = clean_run_q >= 4'd7;
    assign smp_clean = (port_clip_q == 8'd0) && clean_run_full;
    assign smp_depth = depth_q;

    // History write pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pointer_q <= 8'd0;
        else if (smp_accept)
            write_pointer_q <= write_pointer_q + 8'd1;
    end

    assign hist_wr_en = smp_accept;
    assign hist_wr_addr = write_pointer_q;
    assign hist_wr_data = port_data_q;
    assign hist_pointer = write_pointer_q;

    // After cycle 0 the pointer has moved on by one.
    assign smp_hist_addr = smp_accept ? write_pointer_q : write_pointer_q - 8'd1;

    // Held sample word
    // The port register takes every cycle's data, and the engine may still read the
    // accepted word while a later sample is being dropped. We give the engine the port
    // register in cycle 0 and a copy taken at the end of cycle 0 from then on.
    emip_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (smp_accept),
        .test_enable(scan_en),
        .gclk       (word_clk)
    );

    always @(posedge word_clk) begin
        held_word_q <= port_data_q;
    end

    assign smp_word = smp_accept ? port_data_q : held_word_q;

endmodule
