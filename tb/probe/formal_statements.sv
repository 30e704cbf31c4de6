// ============================================================================
// formal_statements.sv : assumption and assertion cells for bound checkers
// ============================================================================
// The design is read without its own assertions, so the checkers reach
// their statements through these two modules, which are read apart.

module formal_hold (input wire value);
    always @(*) assume (value);
endmodule

module formal_claim (input wire clk, input wire value);
    always @(posedge clk) assert (value);
endmodule
