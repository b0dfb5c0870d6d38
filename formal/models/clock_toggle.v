// One edge of clk in every solver step, so that a multiclock proof counts cycles and
// not stalls
module clock_toggle (
    input clk
);

    reg last_clk = 1'b0;

    always @($global_clock) begin
        last_clk <= clk;
        assume (last_clk != clk);
    end

endmodule
