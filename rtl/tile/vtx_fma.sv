// FMA pipe

module vtx_fma (
  input logic clk,
  input logic [31:0] a,
  input logic [31:0] b,
  input logic [31:0] c,
  input logic neg_prod,
  input logic neg_addend,
  input logic rcp,
  output logic [31:0] result
);

  // Stage 1 signals
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [23:0] mantissa_c;
  logic a_zero;
  logic a_infinite;
  logic a_nan;
  logic b_zero;
  logic b_infinite;
  logic b_nan;
  logic c_zero;
  logic c_infinite;
  logic c_nan;
  logic product_zero;
  logic product_sign;
  logic addend_sign;
  logic special;
  logic [16:0] special_word;
  logic [9:0] product_exponent;
  logic [10:0] distance;
  logic [6:0] shift;
  logic [13:0][48:0] rows;
  logic [4:0][48:0] vectors;

  // Classify the operands
  vtx_fma_unpack u_unpack_a (
    .operand(a),
    .zero(a_zero),
    .infinite(a_infinite),
    .nan(a_nan)
  );

  vtx_fma_unpack u_unpack_b (
    .operand(b),
    .zero(b_zero),
    .infinite(b_infinite),
    .nan(b_nan)
  );

  vtx_fma_unpack u_unpack_c (
    .operand(c),
    .zero(c_zero),
    .infinite(c_infinite),
    .nan(c_nan)
  );

  // Flush subnormals to zero. A zero factor clears the multiplicand alone, so the multiplier reaches the
  // recoder without waiting for its exponent test.
  assign product_zero = a_zero | b_zero;
  assign multiplicand = {1'b1, a[22:0]} & {24{~product_zero}};
  assign multiplier = {1'b1, b[22:0]};
  assign mantissa_c = {1'b1, c[22:0]} & {24{~c_zero}};

  // Apply the sign flips
  assign product_sign = a[31] ^ b[31] ^ neg_prod;
  assign addend_sign = c[31] ^ neg_addend;

  // Decide special results
  vtx_fma_special u_special (
    .a(a),
    .a_zero(a_zero),
    .a_infinite(a_infinite),
    .a_nan(a_nan),
    .b_zero(b_zero),
    .b_infinite(b_infinite),
    .b_nan(b_nan),
    .c_zero(c_zero),
    .c_infinite(c_infinite),
    .c_nan(c_nan),
    .product_sign(product_sign),
    .addend_sign(addend_sign),
    .rcp(rcp),
    .special(special),
    .special_word(special_word)
  );

  // Compare the exponents
  vtx_fma_exponent u_exponent (
    .exponent_a(a[30:23]),
    .exponent_b(b[30:23]),
    .exponent_c(c[30:23]),
    .product_zero(product_zero),
    .product_exponent(product_exponent),
    .distance(distance),
    .shift(shift)
  );

  // Multiply in carry-save form
  vtx_fma_booth u_booth (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .rows(rows)
  );

  vtx_fma_tree u_tree (
    .rows(rows),
    .vectors(vectors)
  );

  // Stage 1 registers
  logic [4:0][48:0] stage1_product;
  logic [23:0] stage1_mantissa;
  logic [6:0] stage1_shift;
  logic [10:0] stage1_distance;
  logic [9:0] stage1_product_exponent;
  logic [7:0] stage1_addend_exponent;
  logic stage1_product_zero;
  logic stage1_addend_zero;
  logic stage1_subtract;
  logic stage1_sign;
  logic stage1_special;
  logic [16:0] stage1_special_word;

  always_ff @(posedge clk) begin
    stage1_product <= vectors;
    stage1_mantissa <= mantissa_c;
    stage1_shift <= shift;
    stage1_distance <= distance;
    stage1_product_exponent <= product_exponent;
    stage1_addend_exponent <= c[30:23];
    stage1_product_zero <= product_zero;
    stage1_addend_zero <= c_zero;
    stage1_subtract <= product_sign ^ addend_sign;
    stage1_sign <= product_sign;
    stage1_special <= special;
    stage1_special_word <= special_word;
  end

  // Stage 2 signals
  logic [9:0] base_exponent;
  logic addend_sticky;
  logic [74:0] addend;
  logic [74:0] window_sum;
  logic [74:0] window_carry;

  // Choose the window frame
  vtx_fma_frame u_frame (
    .product_exponent(stage1_product_exponent),
    .distance(stage1_distance),
    .exponent_c(stage1_addend_exponent),
    .product_zero(stage1_product_zero),
    .addend_zero(stage1_addend_zero),
    .addend_mantissa(stage1_mantissa),
    .base_exponent(base_exponent),
    .addend_sticky(addend_sticky)
  );

  // Align the addend
  vtx_fma_align u_align (
    .mantissa(stage1_mantissa),
    .shift(stage1_shift),
    .subtract(stage1_subtract),
    .addend(addend)
  );

  // Complete the two's complement only when no addend bit was shifted out. With lost bits the window holds
  // the floor of the exact difference and the sticky bit marks the remainder.
  vtx_fma_merge u_merge (
    .product(stage1_product),
    .addend(addend),
    .carry_in(stage1_subtract & ~addend_sticky),
    .sum(window_sum),
    .carry(window_carry)
  );

  // Stage 2 registers
  logic [74:0] stage2_sum;
  logic [74:0] stage2_carry;
  logic stage2_sticky;
  logic stage2_sign;
  logic [9:0] stage2_exponent;
  logic stage2_special;
  logic [16:0] stage2_special_word;

  always_ff @(posedge clk) begin
    stage2_sum <= window_sum;
    stage2_carry <= window_carry;
    stage2_sticky <= addend_sticky;
    stage2_sign <= stage1_sign;
    stage2_exponent <= base_exponent;
    stage2_special <= stage1_special;
    stage2_special_word <= stage1_special_word;
  end

  // Stage 3 signals
  logic [73:0] magnitude;
  logic negative;

  // Add to a magnitude
  vtx_fma_add u_add (
    .sum(stage2_sum),
    .carry(stage2_carry),
    .magnitude(magnitude),
    .negative(negative)
  );

  // Stage 3 registers
  logic [73:0] stage3_magnitude;
  logic stage3_sticky;
  logic stage3_sign;
  logic [9:0] stage3_exponent;
  logic stage3_special;
  logic [16:0] stage3_special_word;

  always_ff @(posedge clk) begin
    stage3_magnitude <= magnitude;
    stage3_sticky <= stage2_sticky;
    stage3_sign <= stage2_sign ^ negative;
    stage3_exponent <= stage2_exponent;
    stage3_special <= stage2_special;
    stage3_special_word <= stage2_special_word;
  end

  // Stage 4 signals
  logic [6:0] count;
  logic zero;
  logic [23:0] significand;
  logic round_up;
  logic [9:0] exponent;

  // Count leading zeros
  vtx_fma_lzc u_lzc (
    .value(stage3_magnitude),
    .count(count),
    .zero(zero)
  );

  // Normalize and decide rounding
  vtx_fma_normalize u_normalize (
    .magnitude(stage3_magnitude),
    .count(count),
    .addend_sticky(stage3_sticky),
    .base_exponent(stage3_exponent),
    .significand(significand),
    .round_up(round_up),
    .exponent(exponent)
  );

  // Stage 4 registers
  logic [23:0] stage4_significand;
  logic stage4_round_up;
  logic [9:0] stage4_exponent;
  logic stage4_sign;
  logic stage4_zero;
  logic stage4_special;
  logic [16:0] stage4_special_word;

  always_ff @(posedge clk) begin
    stage4_significand <= significand;
    stage4_round_up <= round_up;
    stage4_exponent <= exponent;
    stage4_sign <= stage3_sign;
    stage4_zero <= zero;
    stage4_special <= stage3_special;
    stage4_special_word <= stage3_special_word;
  end

  // Stage 5 signals
  logic [31:0] packed_result;

  // Round and pack
  vtx_fma_round u_round (
    .significand(stage4_significand),
    .round_up(stage4_round_up),
    .exponent(stage4_exponent),
    .sign(stage4_sign),
    .zero(stage4_zero),
    .special(stage4_special),
    .special_word(stage4_special_word),
    .result(packed_result)
  );

  // Output register
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
