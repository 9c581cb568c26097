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

  logic sending;
  logic [2:0] beat;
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
  logic [127:0] beat_data;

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

  // Sequence six beats a pair, one cycle after the take
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sending <= 1'b0;
      beat <= 3'd0;
      config_load <= 1'b0;
      last_tile <= 3'(TILES - 1);
    end else begin
      config_load <= start_config;
      if (pair_take) begin
        sending <= 1'b1;
        beat <= 3'd0;
        target <= choice;
        last_tile <= choice;
      end else if (sending) begin
        beat <= beat + 3'd1;
        if (beat == 3'd5) begin
          sending <= 1'b0;
        end
      end
    end
  end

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
  always_comb begin
    case (beat)
      3'd0: beat_data = track_i[127:0];
      3'd1: beat_data = track_i[255:128];
      3'd2: beat_data = track_i[383:256];
      3'd3: beat_data = track_j[127:0];
      3'd4: beat_data = track_j[255:128];
      default: beat_data = track_j[383:256];
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      feed_select <= '0;
      feed_cfg <= 1'b0;
      feed_last <= 1'b0;
      tile_wake <= '0;
    end else begin
      feed_select <= config_load ? '1 : (sending ? (TILES'(1) << target) : '0);
      feed_cfg <= config_load;
      feed_last <= config_load | (sending & (beat == 3'd5));
      tile_wake <= start_config ? '1 : (pair_take ? choice_select : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      feed_data <= {64'd0, min_r2_cut, vtx_chi2_cut};
    end else if (sending) begin
      feed_data <= beat_data;
    end
    if (sending && beat == 3'd0) begin
      feed_tag <= pair_tag;
    end
  end

  assign feeder_idle = ~sending & ~config_load & ~config_pending;

endmodule
