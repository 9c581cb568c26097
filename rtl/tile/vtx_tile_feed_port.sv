// Tile feed port

module vtx_tile_feed_port (
  input  logic         clk,
  input  logic         reset,

  // feed bus pins
  input  logic         feed_valid,
  input  logic         feed_cfg,
  input  logic         feed_last,
  input  logic [127:0] feed_data,
  input  logic [31:0]  feed_tag,
  output logic         feed_credit,

  // landing slot
  input  logic         claim,
  output logic         beat_write,
  output logic [2:0]   beat_index,
  output logic [127:0] beat_data,
  output logic [31:0]  beat_tag,
  output logic         landing_full,

  // cut registers
  output logic [31:0]  vtx_chi2_cut,
  output logic [31:0]  min_r2_cut,

  output logic         active
);

  logic         valid_q;
  logic         cfg_q;
  logic [127:0] data_q;
  logic [31:0]  tag_q;
  logic         pair_beat;
  logic         config_beat;
  logic         final_beat;
  logic [2:0]   beat_count;

  // register pins
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_q <= feed_cfg;
    data_q <= feed_data;
    tag_q <= feed_tag;
  end

  assign pair_beat = valid_q & ~cfg_q;
  assign config_beat = valid_q & cfg_q;
  assign final_beat = beat_count == 3'd5;

  // count pair beats
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 3'd0;
    end else if (pair_beat) begin
      beat_count <= final_beat ? 3'd0 : beat_count + 3'd1;
    end
  end

  // track the landing slot
  always_ff @(posedge clk) begin
    if (reset) begin
      landing_full <= 1'b0;
    end else if (pair_beat & final_beat) begin
      landing_full <= 1'b1;
    end else if (claim) begin
      landing_full <= 1'b0;
    end
  end

  assign beat_write = pair_beat;
  assign beat_index = beat_count;
  assign beat_data = data_q;
  assign beat_tag = tag_q;

  // load cuts
  always_ff @(posedge clk) begin
    if (config_beat) begin
      vtx_chi2_cut <= data_q[31:0];
      min_r2_cut <= data_q[63:32];
    end
  end

  // return credit
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_credit <= 1'b0;
    end else begin
      feed_credit <= claim;
    end
  end

  assign active = valid_q | (beat_count != 3'd0) | landing_full | feed_credit;

endmodule
