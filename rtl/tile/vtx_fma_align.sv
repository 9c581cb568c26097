// FMA addend alignment

module vtx_fma_align (
  input logic [23:0] mantissa,
  input logic [6:0] shift,
  input logic subtract,
  output logic [74:0] addend
);

  logic [73:0] shifted;

  // Shift the addend into the window
  assign shifted = {mantissa, 50'b0} >> shift;

  // Invert for an effective subtraction
  assign addend = {1'b0, shifted} ^ {75{subtract}};

endmodule
