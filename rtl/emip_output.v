// Cleaned output register toward the east edge
module emip_output (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              in_valid,
    input      [127:0] in_data,
    output reg         cln_valid,
    output reg [127:0] cln_data
);

    wire data_clk;
    wire data_enable;

    // Data holds the last cleaned sample
    // The gate is also open during reset, so the clear reaches these flops in
    // simulation even when the reset falls before any clock edge.
    assign data_enable = in_valid | !rst_n;

    emip_clock_gate u_data_gate (
        .clk        (clk),
        .enable     (data_enable),
        .test_enable(scan_en),
        .gclk       (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            cln_data <= 128'd0;
        else
            cln_data <= in_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cln_valid <= 1'b0;
        else
            cln_valid <= in_valid;
    end

endmodule
