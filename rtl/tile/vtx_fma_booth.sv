// FMA Booth partial products

module vtx_fma_booth (
  input logic [23:0] multiplicand,
  input logic [23:0] multiplier,
  output logic [13:0][48:0] rows
);

  // Rows 0 to 11 hold their sign bit inverted, which adds 2^(25+2j) to each. This constant completes the
  // offsets to 2^48, so the rows add up to the product plus 2^48 and no vector of the tree goes negative.
  localparam logic [48:0] SIGN_OFFSET = 49'h0_5555_5600_0000;

  logic [24:0] padded;
  logic [11:0] select_one;
  logic [11:0] select_two;
  logic [11:0] negative;
  logic [11:0][24:0] magnitude;
  logic [48:0] negative_bits;

  assign padded = {multiplier, 1'b0};

  genvar j;
  generate
    for (j = 0; j < 12; j++) begin : gen_row

      // Recode one radix-4 digit
      assign select_one[j] = padded[2*j+1] ^ padded[2*j];
      assign select_two[j] = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
      assign negative[j] = padded[2*j+2];

      // Select the multiple
      assign magnitude[j] = ({25{select_one[j]}} & {1'b0, multiplicand}) | ({25{select_two[j]}} & {multiplicand, 1'b0});
      assign rows[j] = 49'({~negative[j], magnitude[j] ^ {25{negative[j]}}}) << (2 * j);

      // Collect the two's complement increments
      assign negative_bits[2*j] = negative[j];
      assign negative_bits[2*j+1] = 1'b0;
    end
  endgenerate

  // Add the top digit, never negative
  assign rows[12] = 49'(multiplicand & {24{multiplier[23]}}) << 24;

  // Merge increments and offset
  assign negative_bits[48:24] = '0;
  assign rows[13] = negative_bits | SIGN_OFFSET;

endmodule
