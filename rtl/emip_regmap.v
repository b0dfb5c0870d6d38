// Register map in the clk_core domain. Writes and register reads finish in the start
// cycle of their access, while weight and history reads hold a request to the engine or
// the history until it is answered. Reading a weight's I word also keeps its Q word,
// which every Q-word read returns.
module emip_regmap (
    input         clk,
    input         rst_n,

    // Access from the register port
    input         acc_start,
    input         acc_write,
    input  [11:0] acc_addr,
    input  [31:0] acc_wdata,
    output        acc_done,
    output [31:0] acc_rdata,

    // Engine configuration
    output [3:0]  cfg_forget,
    output        cfg_train,
    output [23:0] cfg_init_scale,
    output        cmd_restart,

    // Engine status
    input         ready,
    input         st_training,
    input         st_pending,
    input         st_hold,
    input         ev_step_done,
    input         ev_step_abandon,
    input  [15:0] step_cycles,
    input  [15:0] turnaround_cycles,
    input  [15:0] predict_cycles,

    // Engine weight read
    output        wt_rd_req,
    output [6:0]  wt_rd_addr,
    input         wt_rd_ack,
    input  [63:0] wt_rd_data,

    // Sample path status
    input         sample_accepted,
    input         sample_dropped,
    input         clean_run_full,
    input  [7:0]  hist_pointer,
    input         echo_sent,

    // History read
    output        hist_rd_req,
    output [2:0]  hist_rd_channel,
    output [7:0]  hist_rd_addr,
    input         hist_rd_ack,
    input  [31:0] hist_rd_data
);

    localparam [31:0] ID_VALUE = 32'h454D_4950;

    reg  [3:0]  forget_q;
    reg         train_q;
    reg  [23:0] init_scale_q;
    reg         restart_q;
    reg         overrun_q;
    reg  [31:0] step_count_q;
    reg  [31:0] abandon_count_q;
    reg  [31:0] echo_count_q;
    reg  [31:0] sample_count_q;
    reg         weight_pending_q;
    reg  [6:0]  weight_addr_q;
    reg  [31:0] weight_q_hold_q;
    reg         history_pending_q;
    reg  [2:0]  history_channel_q;
    reg  [7:0]  history_addr_q;
    reg  [31:0] register_data;
    wire [31:0] status;
    wire        register_region;
    wire        weight_region;
    wire        history_region;
    wire        weight_i_read;
    wire        history_read;
    wire        register_write;
    wire        overrun_clear;

    // Address decode
    assign register_region = acc_addr[11:4] == 8'h00;
    assign weight_region = acc_addr[11:8] == 4'h1;
    assign history_region = acc_addr[11];
    assign weight_i_read = weight_region && !acc_addr[0] && !acc_write;
    assign history_read = history_region && !acc_write;
    assign register_write = acc_start && acc_write && register_region;

    // Revision B hooks on STATUS bit 5
    (* keep *) wire rb_status_select = acc_start && register_region && (acc_addr[3:0] == 4'h4);
    (* keep *) wire rb_status_clear = rb_status_select && acc_write && acc_wdata[5];

    // Configuration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forget_q <= 4'd10;
            train_q <= 1'b1;
            init_scale_q <= 24'h04_0000;
            restart_q <= 1'b0;
        end else begin
            if (register_write && (acc_addr[3:0] == 4'h1)) begin
                forget_q <= acc_wdata[3:0];
                train_q <= acc_wdata[4];
            end
            if (register_write && (acc_addr[3:0] == 4'h2))
                init_scale_q <= acc_wdata[23:0];
            restart_q <= register_write && (acc_addr[3:0] == 4'h3) && acc_wdata[0];
        end
    end

    assign cfg_forget = forget_q;
    assign cfg_train = train_q;
    assign cfg_init_scale = init_scale_q;
    assign cmd_restart = restart_q;

    // Overrun flag
    // A drop in the same cycle as the clear wins, so no overrun goes unseen.
    assign overrun_clear = rb_status_select && acc_write && acc_wdata[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overrun_q <= 1'b0;
        else if (sample_dropped)
            overrun_q <= 1'b1;
        else if (overrun_clear)
            overrun_q <= 1'b0;
    end

    assign status = {25'd0, clean_run_full, 1'b0, overrun_q, st_hold, st_pending, st_training, ready};

    // Event counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count_q <= 32'd0;
            abandon_count_q <= 32'd0;
            echo_count_q <= 32'd0;
            sample_count_q <= 32'd0;
        end else begin
            if (ev_step_done)
                step_count_q <= step_count_q + 32'd1;
            if (ev_step_abandon)
                abandon_count_q <= abandon_count_q + 32'd1;
            if (echo_sent)
                echo_count_q <= echo_count_q + 32'd1;
            if (sample_accepted)
                sample_count_q <= sample_count_q + 32'd1;
        end
    end

    // Weight window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_pending_q <= 1'b0;
            weight_addr_q <= 7'd0;
            weight_q_hold_q <= 32'd0;
        end else begin
            if (acc_start && weight_i_read) begin
                weight_pending_q <= 1'b1;
                weight_addr_q <= acc_addr[7:1];
            end else if (wt_rd_ack) begin
                weight_pending_q <= 1'b0;
            end
            if (weight_pending_q && wt_rd_ack)
                weight_q_hold_q <= wt_rd_data[63:32];
        end
    end

    assign wt_rd_req = weight_pending_q;
    assign wt_rd_addr = weight_addr_q;

    // History window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_pending_q <= 1'b0;
            history_channel_q <= 3'd0;
            history_addr_q <= 8'd0;
        end else begin
            if (acc_start && history_read) begin
                history_pending_q <= 1'b1;
                history_channel_q <= acc_addr[10:8];
                history_addr_q <= acc_addr[7:0];
            end else if (hist_rd_ack) begin
                history_pending_q <= 1'b0;
            end
        end
    end

    assign hist_rd_req = history_pending_q;
    assign hist_rd_channel = history_channel_q;
    assign hist_rd_addr = history_addr_q;

    // Read data
    always @(*) begin
        register_data = 32'd0;
        if (register_region) begin
            case (acc_addr[3:0])
                4'h0: register_data = ID_VALUE;
                4'h1: register_data = {27'd0, train_q, forget_q};
                4'h2: register_data = {8'd0, init_scale_q};
                4'h4: register_data = status;
                4'h5: register_data = step_count_q;
                4'h6: register_data = abandon_count_q;
                4'h7: register_data = {16'd0, step_cycles};
                4'h8: register_data = {16'd0, turnaround_cycles};
                4'h9: register_data = {16'd0, predict_cycles};
                4'hA: register_data = echo_count_q;
                4'hB: register_data = sample_count_q;
                4'hC: register_data = {24'd0, hist_pointer};
                default: register_data = 32'd0;
            endcase
        end else if (weight_region) begin
            register_data = weight_q_hold_q;
        end
    end

    assign acc_done = (acc_start && !weight_i_read && !history_read)
                    || (weight_pending_q && wt_rd_ack)
                    || (history_pending_q && hist_rd_ack);

    assign acc_rdata = weight_pending_q ? wt_rd_data[31:0]
                     : history_pending_q ? hist_rd_data
                     : register_data;

endmodule
