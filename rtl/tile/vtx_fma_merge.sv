// FMA product and addend merge

module vtx_fma_merge (
  input logic [4:0][48:0] product,
  input logic [74:0] addend,
  input logic carry_in,
  output logic [74:0] sum,
  output logic [74:0] carry
);

  logic [48:0] first_sum;
  logic [48:0] first_carry;
  logic [48:0] second_sum;
  logic [48:0] second_carry;
  logic [48:0] third_sum;
  logic [48:0] third_carry;
  logic [74:0] window_sum;
  logic [74:0] window_carry;

  // Reduce the product to two vectors
  vtx_fma_csa #(.WIDTH(49)) u_first (
    .first(product[0]),
    .second(product[1]),
    .third(product[2]),
    .sum(first_sum),
    .carry(first_carry)
  );

  vtx_fma_csa #(.WIDTH(49)) u_second (
    .first(first_sum),
    .second(first_carry),
    .third(product[3]),
    .sum(second_sum),
    .carry(second_carry)
  );

  vtx_fma_csa #(.WIDTH(49)) u_third (
    .first(second_sum),
    .second(second_carry),
    .third(product[4]),
    .sum(third_sum),
    .carry(third_carry)
  );

  // Add the aligned addend
  vtx_fma_csa #(.WIDTH(75)) u_addend (
    .first({26'b0, third_sum}),
    .second({26'b0, third_carry}),
    .third(addend),
    .sum(window_sum),
    .carry(window_carry)
  );

  // Remove the 2^48 product offset. Adding all ones from bit 48 up subtracts 2^48 modulo 2^75, which
  // reduces to an XNOR and an OR per bit.
  assign sum = {~(window_sum[74:48] ^ window_carry[74:48]), window_sum[47:0]};
  assign carry = {window_sum[73:48] | window_carry[73:48], 1'b0, window_carry[47:1], carry_in};

endmodule
