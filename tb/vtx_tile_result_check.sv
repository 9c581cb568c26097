// Result port invariants

module vtx_tile_result_check (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic room
);

  logic armed;

  vtx_tile_reset_check u_reset_check (
    .clk   (clk),
    .reset (reset),
    .armed (armed)
  );

  queue_never_overflows: assert property (@(posedge clk) disable iff (reset || !armed)
    push |-> room);

endmodule
