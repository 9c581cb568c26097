// FMA operand unpack

module vtx_fma_unpack (
  input logic [31:0] operand,
  output logic zero,
  output logic infinite,
  output logic nan
);

  logic exponent_max;
  logic fraction_nonzero;

  // Classify the exponent field
  assign zero = ~|operand[30:23];
  assign exponent_max = &operand[30:23];
  assign fraction_nonzero = |operand[22:0];
  assign infinite = exponent_max & ~fraction_nonzero;
  assign nan = exponent_max & fraction_nonzero;

endmodule
