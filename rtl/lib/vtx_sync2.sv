// Two-flop synchronizer

module vtx_sync2 #(
  parameter logic CLEAR_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic meta;

  // Tie clear to 0 where the synchronizer needs plain flops
  always_ff @(posedge clk) begin
    if (clear) begin
      meta <= CLEAR_VALUE;
      q <= CLEAR_VALUE;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
