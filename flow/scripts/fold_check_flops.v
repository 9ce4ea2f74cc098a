// Flop models for the folding check

// The reset is applied at the output, so that the state is a plain register
// that the check can cut.
module sg13g2_dfrbpq_1 (input CLK, input D, input RESET_B, output Q);
  reg state;
  always @(posedge CLK) state <= D;
  assign Q = RESET_B & state;
endmodule

module sg13g2_dfrbp_1 (input CLK, input D, input RESET_B, output Q, output Q_N);
  reg state;
  always @(posedge CLK) state <= D;
  assign Q = RESET_B & state;
  assign Q_N = ~Q;
endmodule
