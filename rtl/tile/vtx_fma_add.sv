// FMA window adder

module vtx_fma_add (
  input logic [74:0] sum,
  input logic [74:0] carry,
  output logic [73:0] magnitude,
  output logic negative
);

  logic [74:0] total;
  logic [74:0] less_sum;
  logic [74:0] less_carry;
  logic [74:0] total_less_one;

  // Add the two vectors
  assign total = sum + carry;
  assign negative = total[74];

  // Form the negated total alongside. The total less one comes from a carry-save step with all ones,
  // and its complement equals minus the total.
  assign less_sum = ~(sum ^ carry);
  assign less_carry = {sum[73:0] | carry[73:0], 1'b0};
  assign total_less_one = less_sum + less_carry;

  // Select the magnitude
  assign magnitude = negative ? ~total_less_one[73:0] : total[73:0];

endmodule
