// FMA special results

module vtx_fma_special (
  input logic [31:0] a,
  input logic a_zero,
  input logic a_infinite,
  input logic a_nan,
  input logic b_zero,
  input logic b_infinite,
  input logic b_nan,
  input logic c_zero,
  input logic c_infinite,
  input logic c_nan,
  input logic product_sign,
  input logic addend_sign,
  input logic rcp,
  output logic special,
  output logic [16:0] special_word
);

  logic product_zero;
  logic product_infinite;
  logic infinite;
  logic nan;
  logic fma_special;
  logic fma_sign;
  logic [7:0] fma_exponent;
  logic [7:0] fma_mantissa;
  logic [7:0] seed;
  logic [7:0] rcp_exponent;
  logic rcp_tiny;
  logic rcp_finite;
  logic rcp_sign;
  logic [7:0] rcp_exponent_field;
  logic [7:0] rcp_mantissa;

  // Detect invalid operations
  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign infinite = product_infinite | c_infinite;
  assign nan = a_nan | b_nan | c_nan | (a_infinite & b_zero) | (b_infinite & a_zero) | (product_infinite & c_infinite & (product_sign ^ addend_sign));

  // Pick the infinity or zero sign
  assign fma_special = nan | infinite | (product_zero & c_zero);
  assign fma_sign = ~nan & ((product_infinite & product_sign) | (~product_infinite & c_infinite & addend_sign) | (~infinite & product_sign & addend_sign));
  assign fma_exponent = {8{nan | infinite}};
  assign fma_mantissa = {nan, 7'b0000000};

  // Look up the reciprocal seed
  vtx_rcp_table u_table (
    .index(a[22:16]),
    .seed(seed)
  );

  // Negate the exponent around 253
  assign rcp_exponent = 8'd253 - a[30:23];
  assign rcp_tiny = a[30:23] >= 8'd253;
  assign rcp_finite = ~a_zero & ~rcp_tiny;
  assign rcp_sign = a[31] & ~a_nan;
  assign rcp_exponent_field = {8{a_nan | a_zero}} | ({8{rcp_finite}} & rcp_exponent);
  assign rcp_mantissa = {a_nan, 7'b0000000} | ({8{rcp_finite}} & seed);

  // Select the operation
  assign special = rcp | fma_special;
  assign special_word = rcp ? {rcp_sign, rcp_exponent_field, rcp_mantissa} : {fma_sign, fma_exponent, fma_mantissa};

endmodule
