// FMA rounding and result

module vtx_fma_round (
  input logic [23:0] significand,
  input logic round_up,
  input logic [9:0] exponent,
  input logic sign,
  input logic zero,
  input logic special,
  input logic [16:0] special_word,
  output logic [31:0] result
);

  logic [24:0] rounded;
  logic [9:0] final_exponent;
  logic overflow;
  logic underflow;
  logic normal;
  logic [31:0] fma_word;

  // Increment the significand
  assign rounded = {1'b0, significand} + {24'b0, round_up};
  assign final_exponent = exponent + {9'b0, rounded[24]};

  // Check the range
  assign overflow = ~zero & ~final_exponent[9] & (final_exponent[8] | &final_exponent[7:0]);
  assign underflow = final_exponent[9] | ~|final_exponent;
  assign normal = ~zero & ~overflow & ~underflow;

  // Pack the binary32 word
  assign fma_word = {sign & ~zero, {8{overflow}} | ({8{normal}} & final_exponent[7:0]), {23{normal}} & rounded[22:0]};
  assign result = special ? {special_word, 15'b0} : fma_word;

endmodule
