// Feed port invariants

module vtx_tile_feed_check (
  input  logic       clk,
  input  logic       reset,
  input  logic       feed_last,
  input  logic       pair_beat,
  input  logic       config_beat,
  input  logic       final_beat,
  input  logic [2:0] beat_count,
  input  logic       landing_full
);

  logic armed;
  logic last_q;

  vtx_tile_reset_check u_reset_check (
    .clk   (clk),
    .reset (reset),
    .armed (armed)
  );

  // register feed_last beside the tile's own pin registers
  always_ff @(posedge clk) begin
    last_q <= feed_last;
  end

  pair_ends_on_last: assert property (@(posedge clk) disable iff (reset || !armed)
    pair_beat |-> (last_q == final_beat));

  config_between_pairs: assert property (@(posedge clk) disable iff (reset || !armed)
    config_beat |-> (beat_count == 3'd0) & last_q);

  no_beat_into_full_slot: assert property (@(posedge clk) disable iff (reset || !armed)
    pair_beat |-> ~landing_full);

endmodule
