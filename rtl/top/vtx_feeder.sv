// Feeder and fork stage of the feed bus

module vtx_feeder
  import vtx_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,

  input  logic               enable,
  input  logic [31:0]        vtx_chi2_cut,
  input  logic [31:0]        min_r2_cut,

  input  logic               pair_valid,
  input  logic [31:0]        pair_tag,
  input  logic [383:0]       track_i,
  input  logic [383:0]       track_j,
  output logic               pair_take,

  input  logic [TILES-1:0]   credit_return,
  output logic [TILES-1:0]   feed_select,
  output logic               feed_cfg,
  output logic               feed_last,
  output logic [127:0]       feed_data,
  output logic [31:0]        feed_tag,
  output logic [TILES-1:0]   tile_wake,

  output logic               count_pair,
  output logic               feeder_idle
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 128 / GROUPS;

  logic [5:0] beat_select [GROUPS];
  logic [GROUPS-1:0] config_select;
  logic sending;
  logic first_beat;
  logic last_beat;
  logic [2:0] target;
  logic config_load;
  logic config_pending;
  logic enable_previous;
  logic [TILES-1:0] credit;
  logic [2:0] last_tile;
  logic start_allowed;
  logic start_config;
  logic [2:0] choice;
  logic [TILES-1:0] choice_select;

  // Pick the next tile holding a credit, round robin
  always_comb begin
    choice = last_tile;
    for (int offset = TILES; offset >= 1; offset--) begin
      if (credit[3'(32'(last_tile) + offset)]) begin
        choice = 3'(32'(last_tile) + offset);
      end
    end
  end

  assign choice_select = TILES'(1) << choice;
  assign start_allowed = ~sending & ~config_load;
  assign start_config = start_allowed & config_pending;
  assign pair_take = start_allowed & ~config_pending & pair_valid & (|credit);
  assign count_pair = pair_take;

  // Broadcast the cuts once the engine is enabled
  always_ff @(posedge clk) begin
    if (core_rst) begin
      enable_previous <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      enable_previous <= enable;
      if (enable && !enable_previous) begin
        config_pending <= 1'b1;
      end else if (start_config) begin
        config_pending <= 1'b0;
      end
    end
  end

  // Sequence six beats a pair, one cycle after the take, with a one-hot beat select.
  // Each group of 32 data bits has its own copy of the selects, to keep their fanout low.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int g = 0; g < GROUPS; g++) begin
        beat_select[g] <= 6'd0;
      end
      config_select <= '0;
      last_tile <= 3'(TILES - 1);
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        beat_select[g] <= pair_take ? 6'b000001 : {beat_select[g][4:0], 1'b0};
      end
      config_select <= {GROUPS{start_config}};
      if (pair_take) begin
        last_tile <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      target <= choice;
    end
  end

  assign sending = |beat_select[0];
  assign first_beat = beat_select[0][0];
  assign last_beat = beat_select[0][5];
  assign config_load = config_select[0];

  // Return credits
  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit <= '1;
    end else begin
      credit <= (credit & ~(pair_take ? choice_select : '0)) | credit_return;
    end
  end

  // Check that a tile never returns a credit that the feeder still holds
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert ((credit & credit_return) == '0);
    end
  end

  // Drive the fork stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      feed_select <= '0;
      feed_cfg <= 1'b0;
      feed_last <= 1'b0;
      tile_wake <= '0;
    end else begin
      feed_select <= config_load ? '1 : (sending ? (TILES'(1) << target) : '0);
      feed_cfg <= config_load;
      feed_last <= config_load | last_beat;
      tile_wake <= start_config ? '1 : (pair_take ? choice_select : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      feed_tag <= pair_tag;
    end
  end

  // Select each beat's data by group, the cuts in the two low groups of the config beat
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BITS-1:0] beat_word;
    logic [GROUP_BITS-1:0] config_word;

    always_comb begin
      beat_word = '0;
      for (int b = 0; b < 3; b++) begin
        beat_word = beat_word | ({GROUP_BITS{beat_select[g][b]}} & track_i[128*b + GROUP_BITS*g +: GROUP_BITS]);
        beat_word = beat_word | ({GROUP_BITS{beat_select[g][b + 3]}} & track_j[128*b + GROUP_BITS*g +: GROUP_BITS]);
      end
    end

    if (g == 0) begin : g_chi2
      assign config_word = vtx_chi2_cut;
    end else if (g == 1) begin : g_r2
      assign config_word = min_r2_cut;
    end else begin : g_zero
      assign config_word = '0;
    end

    always_ff @(posedge clk) begin
      if (config_select[g]) begin
        feed_data[GROUP_BITS*g +: GROUP_BITS] <= config_word;
      end else if (|beat_select[g]) begin
        feed_data[GROUP_BITS*g +: GROUP_BITS] <= beat_word;
      end
    end
  end

  assign feeder_idle = ~sending & ~config_load & ~config_pending;

endmodule
