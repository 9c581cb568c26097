// FMA window frame and addend sticky

module vtx_fma_frame (
  input logic [9:0] product_exponent,
  input logic [10:0] distance,
  input logic [7:0] exponent_c,
  input logic product_zero,
  input logic addend_zero,
  input logic [23:0] addend_mantissa,
  output logic [9:0] base_exponent,
  output logic addend_sticky
);

  logic distance_positive;
  logic addend_frame;
  logic [23:0] lost_mask;

  // Keep the addend whole when it leads. A product that lies two or more bits below the addend's last bit
  // then only decides the sticky bit and the borrow, so its exact place in bits 47:0 does not matter.
  assign distance_positive = ~distance[10] & |distance[9:0];
  assign addend_frame = ~addend_zero & (product_zero | ~distance_positive);
  assign base_exponent = addend_frame ? {2'b00, exponent_c} : product_exponent;

  // Collect addend bits shifted out
  genvar k;
  generate
    for (k = 0; k < 24; k++) begin : gen_lost
      assign lost_mask[k] = ~addend_frame & (distance[9:0] >= 10'(51 + k));
    end
  endgenerate

  assign addend_sticky = |(addend_mantissa & lost_mask);

endmodule
