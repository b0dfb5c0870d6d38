// Register port and its crossing into clk_core. The front end captures the host's
// request into holding registers and raises its own request, which the core side
// synchronizes, serves with one access and answers with an acknowledge. Both sides run
// a four-phase handshake, so every access is bracketed by a rising and a falling edge
// of each handshake signal.
module emip_reg_port (
    // Register clock side
    input         clk_reg,
    input         rst_reg_n,
    input         rst_core_reg_n,
    input         reg_req,
    input         reg_we,
    input  [11:0] reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,

    // Core side
    input         clk_core,
    input         rst_core_n,
    output        acc_start,
    output        acc_write,
    output [11:0] acc_addr,
    output [31:0] acc_wdata,
    input         acc_done,
    input  [31:0] acc_rdata
);

    reg         front_req_q;
    reg         hold_we_q;
    reg  [11:0] hold_addr_q;
    reg  [31:0] hold_wdata_q;
    reg         reg_ack_q;
    reg  [31:0] reg_rdata_q;
    reg         core_ack_q;
    reg         access_busy_q;
    reg         request_dropped_q;
    reg  [31:0] core_rdata_q;
    wire        ack_sync;
    wire        request_sync;
    wire        front_idle;
    wire        ack_rst_n;

    // Front end holding registers
    // The holding registers load only while the synchronized register reset is released.
    // That reset clears front_req_q and ack_sync at once, but the core can still start
    // the old request with these registers for up to two clk_core periods after it.
    assign front_idle = !front_req_q && !ack_sync;

    always @(posedge clk_reg) begin
        if (front_idle && rst_reg_n) begin
            hold_we_q <= reg_we;
            hold_addr_q <= reg_addr;
            hold_wdata_q <= reg_wdata;
        end
    end

    // Front end handshake
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n)
            front_req_q <= 1'b0;
        else if (front_idle)
            front_req_q <= reg_req;
        else if (!reg_req)
            front_req_q <= 1'b0;
    end

    // An acknowledge still in the synchronizer when the core is reset must not reach
    // the host, so the acknowledge side is also cleared by the core reset, taken
    // through its own synchronizer on clk_reg. The request side keeps its state, and
    // the core serves the request again after its reset.
    assign ack_rst_n = rst_reg_n & rst_core_reg_n;

    always @(posedge clk_reg or negedge ack_rst_n) begin
        if (!ack_rst_n)
            reg_ack_q <= 1'b0;
        else
            reg_ack_q <= ack_sync;
    end

    // Read data is loaded as the acknowledge rises, long after the core's copy settled.
    always @(posedge clk_reg) begin
        if (ack_sync && !reg_ack_q)
            reg_rdata_q <= core_rdata_q;
    end

    assign reg_ack = reg_ack_q;
    assign reg_rdata = reg_rdata_q;

    // Handshake synchronizers
    emip_sync u_request_sync (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (front_req_q),
        .q    (request_sync)
    );

    emip_sync u_ack_sync (
        .clk  (clk_reg),
        .rst_n(ack_rst_n),
        .d    (core_ack_q),
        .q    (ack_sync)
    );

    // Core side access
    // The holding registers are stable while front_req_q is high, so the core reads
    // them directly. They are used only in the start cycle, because after a front end
    // reset they can reload while a long access is still running.
    assign acc_start = request_sync && !core_ack_q && !access_busy_q;
    assign acc_write = hold_we_q;
    assign acc_addr = hold_addr_q;
    assign acc_wdata = hold_wdata_q;

    // Core side handshake
    // A request that falls during a long access was cut short by a front end reset.
    // We finish that access without an acknowledge, so that a new request raised
    // meanwhile is served on its own and not answered with the old access.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_ack_q <= 1'b0;
            access_busy_q <= 1'b0;
            request_dropped_q <= 1'b0;
        end else begin
            if (acc_done && request_sync && !request_dropped_q)
                core_ack_q <= 1'b1;
            else if (!request_sync)
                core_ack_q <= 1'b0;

            if (acc_done)
                access_busy_q <= 1'b0;
            else if (acc_start)
                access_busy_q <= 1'b1;

            if (acc_done)
                request_dropped_q <= 1'b0;
            else if (access_busy_q && !request_sync)
                request_dropped_q <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (acc_done)
            core_rdata_q <= acc_rdata;
    end

endmodule
