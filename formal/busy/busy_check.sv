// Tile res_busy properties

module busy_check #(
  parameter int RESET_CYCLES = 1,
  parameter bit UNTIL_TAKEN = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         feed_valid,
  input  logic         feed_cfg,
  input  logic         feed_last,
  input  logic [127:0] feed_data,
  input  logic [31:0]  feed_tag,
  input  logic         res_ready
);

  localparam logic [2:0] LAST_BEAT = 3'd5;

  logic        feed_credit;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_pass;
  logic        res_busy;

  vtx_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .feed_valid  (feed_valid),
    .feed_cfg    (feed_cfg),
    .feed_last   (feed_last),
    .feed_data   (feed_data),
    .feed_tag    (feed_tag),
    .feed_credit (feed_credit),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_pass    (res_pass),
    .res_ready   (res_ready),
    .res_busy    (res_busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // Hold rst_n low for the first cycles, then high
  logic [3:0] age = 4'd0;
  logic       open_before = 1'b0;
  logic       feed_open;

  always_ff @(posedge clk) begin
    if (age != 4'(RESET_CYCLES)) begin
      age <= age + 4'd1;
    end
    open_before <= rst_n;
  end

  always_comb begin
    assume (rst_n == (age == 4'(RESET_CYCLES)));
  end

  // Open the feed port from the second cycle after rst_n rises
  assign feed_open = rst_n & open_before;

  // Follow the sender
  // The beat count is the position inside a pair, 0 between pairs. The sender holds one
  // credit after the reset, spends it on a pair and gets it back with a feed_credit pulse.
  logic [2:0] beat = 3'd0;
  logic       credit = 1'b1;
  logic       pair_start;
  logic       pair_beat;

  assign pair_beat = feed_valid & ~feed_cfg;
  assign pair_start = pair_beat & (beat == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      credit <= 1'b1;
    end else begin
      if (pair_beat) begin
        beat <= (beat == LAST_BEAT) ? 3'd0 : beat + 3'd1;
      end
      if (pair_start) begin
        credit <= feed_credit;
      end else if (feed_credit) begin
        credit <= 1'b1;
      end
    end
  end

  // Send beats as the feed protocol allows
  // A pair is six beats in consecutive cycles with feed_last on beat 5 only, and a
  // configuration beat is a single beat with feed_cfg and feed_last, sent between pairs.
  always_comb begin
    if (!feed_open) begin
      assume (!feed_valid);
    end
    if (beat != 3'd0) begin
      assume (feed_valid && !feed_cfg);
    end
    if (feed_valid && feed_cfg) begin
      assume (feed_last);
    end
    if (pair_beat) begin
      assume (feed_last == (beat == LAST_BEAT));
    end
    if (pair_start) begin
      assume (credit);
    end
  end

  // Mark the pair in flight
  // A pair is in flight from the cycle after its beat 0 up to the cycle of the credit
  // pulse that shows the tile has taken it from its landing slot.
  logic in_flight = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (pair_start) begin
      in_flight <= 1'b1;
    end else if (feed_credit) begin
      in_flight <= 1'b0;
    end
  end

  // Check res_busy against the pair in flight
  always_comb begin
    if (feed_open) begin
      busy_in_flight: assert (!in_flight || res_busy);
      credit_for_pair: assert (!feed_credit || in_flight);
      idle_quiet: assert (res_busy || (!res_valid && !feed_credit));
    end
  end

  // Count the pairs whose result is not yet taken
  // A pair counts from the cycle after its beat 0 up to the cycle after the beat with
  // res_last is taken. The tile holds at most eight: one in the feed port or the landing
  // slot, three in the contexts, three in the result queue and one last beat on the port.
  logic [3:0] pairs_held = 4'd0;
  logic       result_taken;

  assign result_taken = res_valid & res_ready & res_last;

  always_ff @(posedge clk) begin
    if (!feed_open) begin
      pairs_held <= 4'd0;
    end else begin
      pairs_held <= pairs_held + 4'(pair_start) - 4'(result_taken);
    end
  end

  // Check res_busy until the last result beat is taken
  always_comb begin
    if (UNTIL_TAKEN && feed_open) begin
      busy_until_taken: assert (pairs_held == 4'd0 || res_busy);
      result_for_pair: assert (!result_taken || pairs_held != 4'd0);
      pairs_bounded: assert (pairs_held <= 4'd8);
    end
  end

`ifdef INDUCTION_INVARIANTS
  // Tie the pair count to the places where the tile holds a pair
  // These hold in every reachable state and make the rule inductive. They read the tile's
  // own registers, so the bounded runs of broken copies leave them out.
  logic [2:0] tile_beat;
  logic       tile_pair_beat;
  logic [2:0] beat_in_tile;
  logic       feed_holds;
  logic [3:0] pairs_in_tile;

  assign tile_beat = u_tile.u_feed_port.beat_count;
  assign tile_pair_beat = u_tile.u_feed_port.valid_q & ~u_tile.u_feed_port.cfg_q;
  assign beat_in_tile = !tile_pair_beat ? tile_beat
                      : (tile_beat == 3'd5) ? 3'd0
                      : tile_beat + 3'd1;
  assign feed_holds = (tile_beat != 3'd0) | tile_pair_beat | u_tile.u_feed_port.landing_full;
  assign pairs_in_tile = 4'(feed_holds)
                       + 4'($countones(u_tile.u_sequencer.loaded))
                       + 4'(u_tile.u_result_port.count)
                       + 4'(u_tile.res_valid & u_tile.res_last);

  always_comb begin
    age_bound: assert (age <= 4'(RESET_CYCLES));
    if (age != 4'd0) begin
      reset_copy: assert (u_tile.rst_n_q == open_before);
      if (!feed_open) begin
        sender_reset: assert (beat == 3'd0 && credit && !in_flight);
      end
    end
    if (feed_open) begin
      tile_beat_bound: assert (tile_beat <= 3'd5);
      beat_copy: assert (beat == beat_in_tile);
      landing_alone: assert (!u_tile.u_feed_port.landing_full
                             || (tile_beat == 3'd0 && !tile_pair_beat));
      credit_alone: assert (!u_tile.feed_credit || !feed_holds);
      credit_copy: assert (credit == !in_flight);
      flight_copy: assert (in_flight == (feed_holds | u_tile.feed_credit));
      fetch_bound: assert (u_tile.u_sequencer.fetch_context <= 2'd2);
      fetched_bound: assert (u_tile.u_sequencer.fetched_context <= 2'd2);
      issue_bound: assert (u_tile.u_sequencer.issue_context <= 2'd2);
      fetched_loaded: assert (!u_tile.u_sequencer.fetched_valid
                              || u_tile.u_sequencer.loaded[u_tile.u_sequencer.fetched_context]);
      issue_loaded: assert (!u_tile.u_sequencer.issue_valid
                            || u_tile.u_sequencer.loaded[u_tile.u_sequencer.issue_context]);
      end_issued: assert (!u_tile.u_sequencer.issue_end || u_tile.u_sequencer.issue_valid);
      last_valid: assert (!u_tile.res_last || u_tile.res_valid);
      pairs_exact: assert (pairs_held == pairs_in_tile);
    end
  end
`endif

  // Count the credits and the cycles a pair waits after its last beat
  logic [2:0] credits_seen = 3'd0;
  logic [5:0] landed_cycles = 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_seen <= 3'd0;
    end else if (feed_credit && credits_seen != 3'd7) begin
      credits_seen <= credits_seen + 3'd1;
    end
    if (!in_flight || beat != 3'd0 || pair_start) begin
      landed_cycles <= 6'd0;
    end else if (landed_cycles != 6'd63) begin
      landed_cycles <= landed_cycles + 6'd1;
    end
  end

  // Reach the cases
  always_comb begin
    if (!UNTIL_TAKEN && feed_open) begin
      first_pair_taken: cover (feed_credit && credits_seen == 3'd0);
      third_pair_taken: cover (feed_credit && credits_seen == 3'd2);
      pair_waits_in_slot: cover (in_flight && res_busy && landed_cycles == 6'd8);
    end
    if (UNTIL_TAKEN && feed_open) begin
      vertex_taken: cover (result_taken && res_pass);
      reject_taken: cover (result_taken && !res_pass);
    end
  end

endmodule
