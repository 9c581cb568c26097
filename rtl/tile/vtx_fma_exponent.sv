// FMA exponent difference

module vtx_fma_exponent (
  input logic [7:0] exponent_a,
  input logic [7:0] exponent_b,
  input logic [7:0] exponent_c,
  input logic product_zero,
  output logic [9:0] product_exponent,
  output logic [10:0] distance,
  output logic [6:0] shift
);

  logic distance_large;

  // Place the exponents in the adder window. The window is 74 bits wide, with the product in bits 47:0 and
  // the unshifted addend in bits 73:50. The product exponent is the biased exponent of window bit 73.
  assign product_exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd100;
  assign distance = {3'b000, exponent_a} + {3'b000, exponent_b} - {3'b000, exponent_c} - 11'd100;

  // Saturate the right shift
  assign distance_large = |distance[9:7];
  assign shift = {7{~distance[10] & ~product_zero}} & (distance[6:0] | {7{distance_large}});

endmodule
