// FMA normalization

module vtx_fma_normalize (
  input logic [73:0] magnitude,
  input logic [6:0] count,
  input logic addend_sticky,
  input logic [9:0] base_exponent,
  output logic [23:0] significand,
  output logic round_up,
  output logic [9:0] exponent
);

  logic [73:0] shifted;
  logic guard;
  logic [48:0] low_mask;
  logic sticky;

  // Shift the leading one to bit 73
  assign shifted = magnitude << count;
  assign significand = shifted[73:50];
  assign guard = shifted[49];

  // Collect bits below the guard. They are taken from the unshifted magnitude by a mask on the count, so
  // the shifter only has to deliver the top 25 bits.
  genvar i;
  generate
    for (i = 0; i < 49; i++) begin : gen_mask
      assign low_mask[i] = count <= 7'(48 - i);
    end
  endgenerate

  assign sticky = addend_sticky | |(magnitude[48:0] & low_mask);

  // Round to nearest even
  assign round_up = guard & (sticky | significand[0]);

  // Adjust the exponent
  assign exponent = base_exponent - {3'b000, count};

endmodule
