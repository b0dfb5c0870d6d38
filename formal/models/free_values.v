// Free values for proofs, read with read_verilog -formal, because read_slang leaves a
// register with the anyconst or anyseq attribute undriven and later passes tie it to zero
module free_constant (
    output [63:0] value
);

    (* anyconst *) reg [63:0] value_q;

    assign value = value_q;

endmodule

module free_sequence (
    output [63:0] value
);

    (* anyseq *) reg [63:0] value_q;

    assign value = value_q;

endmodule
