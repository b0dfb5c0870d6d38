// Matrix banks. Copy A is A0..A3 and copy B is B0..B3. Rows 0 to 15 are in group W
// (banks 0 and 1) and rows 16 to 31 in group S (banks 2 and 3), eight rows a bank at
// word 32 (i mod 8) + j. The sweep reads copy c and writes copy 1-c, and each group
// has one read bus and one write bus with a register stage near its banks.
module emip_matrix (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         copy,

    // Initialization of copy A to c I
    input         init,
    input  [7:0]  init_addr,
    input  [23:0] init_scale,

    // Sweep, one read and one write per group
    input         read_w,
    input         read_w_bank_low,
    input  [7:0]  read_w_addr,
    input         read_s,
    input         read_s_bank_low,
    input  [7:0]  read_s_addr,
    input         write_w,
    input         write_w_bank_low,
    input  [7:0]  write_w_addr,
    input  [47:0] write_w_data,
    input         write_s,
    input         write_s_bank_low,
    input  [7:0]  write_s_addr,
    input  [47:0] write_s_data,
    output [47:0] group_w_word,
    output [47:0] group_s_word
);

    wire        gclk;
    wire        bus_gclk;
    reg  [2:0]  busy_q;
    reg  [1:0]  read_low_q [0:2];
    reg  [47:0] group_w_q;
    reg  [47:0] group_s_q;
    reg  [1:0]  bus_write_q;
    reg         bus_bank_q [0:1];
    reg  [7:0]  bus_addr_q [0:1];
    reg  [47:0] bus_data_q [0:1];
    wire [47:0] rdata [0:7];
    wire        request = init || read_w || read_s || write_w || write_s || (|bus_write_q);

    // The group read registers load three cycles after a read.
    emip_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (request || (|busy_q)),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // The read registers have a gate of their own with the same enable. Their clock tree
    // then spans only the two read buses, not the eight banks' launch and capture flops,
    // and leaves them about as early as the lane that they feed.
    emip_clock_gate u_bus_clock_gate (
        .clk        (clk),
        .enable     (request || (|busy_q)),
        .test_enable(scan_en),
        .gclk       (bus_gclk)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 3'd0;
            bus_write_q <= 2'd0;
        end else begin
            busy_q <= {busy_q[1:0], request};
            bus_write_q <= {write_s, write_w};
        end
    end

    // Write buses
    always @(posedge gclk) begin
        if (write_w) begin
            bus_bank_q[0] <= write_w_bank_low;
            bus_addr_q[0] <= write_w_addr;
            bus_data_q[0] <= write_w_data;
        end
        if (write_s) begin
            bus_bank_q[1] <= write_s_bank_low;
            bus_addr_q[1] <= write_s_addr;
            bus_data_q[1] <= write_s_data;
        end
    end

    // Bank requests, index 4 * copy + bank
    wire        bank_ren [0:7];
    wire        bank_wen [0:7];
    wire [7:0]  bank_addr [0:7];
    wire [47:0] bank_wdata [0:7];

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            localparam       GROUP = (b / 2) % 2;
            localparam [2:0] INDEX = b;
            localparam [0:0] COPY = INDEX[2];
            localparam [0:0] LOW = INDEX[0];

            wire        bus_write = bus_write_q[GROUP] && (bus_bank_q[GROUP] == LOW) && (copy != COPY);
            wire        init_write = init && !COPY;
            wire [4:0]  init_row = {INDEX[1:0], init_addr[7:5]};
            wire        init_diagonal = init_addr[4:0] == init_row;
            wire [47:0] init_word = init_diagonal ? {24'd0, init_scale} : 48'd0;

            wire        group_read = (GROUP == 1) ? read_s : read_w;
            wire        group_low = (GROUP == 1) ? read_s_bank_low : read_w_bank_low;
            wire [7:0]  group_addr = (GROUP == 1) ? read_s_addr : read_w_addr;

            assign bank_ren[b] = group_read && (copy == COPY) && (group_low == LOW);
            assign bank_wen[b] = bus_write || init_write;
            assign bank_addr[b] = bank_ren[b] ? group_addr : (init_write ? init_addr : bus_addr_q[GROUP]);
            assign bank_wdata[b] = init_write ? init_word : bus_data_q[GROUP];
        end
    endgenerate

    emip_sram_256x48 u_mat_a0 (
        .clk  (gclk),
        .ren  (bank_ren[0]),
        .wen  (bank_wen[0]),
        .addr (bank_addr[0]),
        .wdata(bank_wdata[0]),
        .rdata(rdata[0])
    );

    emip_sram_256x48 u_mat_a1 (
        .clk  (gclk),
        .ren  (bank_ren[1]),
        .wen  (bank_wen[1]),
        .addr (bank_addr[1]),
        .wdata(bank_wdata[1]),
        .rdata(rdata[1])
    );

    emip_sram_256x48 u_mat_a2 (
        .clk  (gclk),
        .ren  (bank_ren[2]),
        .wen  (bank_wen[2]),
        .addr (bank_addr[2]),
        .wdata(bank_wdata[2]),
        .rdata(rdata[2])
    );

    emip_sram_256x48 u_mat_a3 (
        .clk  (gclk),
        .ren  (bank_ren[3]),
        .wen  (bank_wen[3]),
        .addr (bank_addr[3]),
        .wdata(bank_wdata[3]),
        .rdata(rdata[3])
    );

    emip_sram_256x48 u_mat_b0 (
        .clk  (gclk),
        .ren  (bank_ren[4]),
        .wen  (bank_wen[4]),
        .addr (bank_addr[4]),
        .wdata(bank_wdata[4]),
        .rdata(rdata[4])
    );

    emip_sram_256x48 u_mat_b1 (
        .clk  (gclk),
        .ren  (bank_ren[5]),
        .wen  (bank_wen[5]),
        .addr (bank_addr[5]),
        .wdata(bank_wdata[5]),
        .rdata(rdata[5])
    );

    emip_sram_256x48 u_mat_b2 (
        .clk  (gclk),
        .ren  (bank_ren[6]),
        .wen  (bank_wen[6]),
        .addr (bank_addr[6]),
        .wdata(bank_wdata[6]),
        .rdata(rdata[6])
    );

    emip_sram_256x48 u_mat_b3 (
        .clk  (gclk),
        .ren  (bank_ren[7]),
        .wen  (bank_wen[7]),
        .addr (bank_addr[7]),
        .wdata(bank_wdata[7]),
        .rdata(rdata[7])
    );

    // Read buses
    always @(posedge gclk) begin
        read_low_q[0] <= {read_s_bank_low, read_w_bank_low};
        read_low_q[1] <= read_low_q[0];
        read_low_q[2] <= read_low_q[1];
    end

    always @(posedge bus_gclk) begin
        group_w_q <= rdata[{copy, 1'b0, read_low_q[2][0]}];
        group_s_q <= rdata[{copy, 1'b1, read_low_q[2][1]}];
    end

    assign group_w_word = group_w_q;
    assign group_s_word = group_s_q;

endmodule
