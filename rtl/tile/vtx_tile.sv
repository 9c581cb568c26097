// Vertex fit tile

module vtx_tile
  import vtx_pkg::*;
#(
  localparam int CONTEXTS = FIT_CONTEXTS,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int SLOTS = CONTEXTS + 1,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic         clk,
  input  logic         rst_n,

  // feed bus
  input  logic         feed_valid,
  input  logic         feed_cfg,
  input  logic         feed_last,
  input  logic [127:0] feed_data,
  input  logic [31:0]  feed_tag,
  output logic         feed_credit,

  // result port
  output logic [31:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  output logic         res_pass,
  input  logic         res_ready,
  output logic         res_busy,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                         rst_n_q;
  logic                         reset;

  logic                         claim;
  logic                         beat_write;
  logic [2:0]                   beat_index;
  logic [127:0]                 beat_data;
  logic [31:0]                  beat_tag;
  logic                         landing_full;
  logic [SLOT_BITS-1:0]         landing_slot;
  logic [31:0]                  vtx_chi2_cut;
  logic [31:0]                  min_r2_cut;

  logic [CONTEXT_BITS-1:0]      decode_context;
  logic [SLOT_BITS-1:0]         decode_slot;
  logic [2:0][6:0]              decode_source;
  logic [2:0][CONTEXT_BITS-1:0] register_context;
  logic [2:0][4:0]              register_word;
  logic [2:0][SLOTS-1:0]        pair_slot;
  logic [2:0][4:0]              pair_word;
  logic [2:0][31:0]             register_data;
  logic [2:0][31:0]             pair_data;
  logic                         issue_load;
  logic [2:0][31:0]             operand;

  logic                         fma_neg_prod;
  logic                         fma_neg_addend;
  logic                         fma_rcp;
  logic [31:0]                  fma_result;
  logic [CONTEXTS-1:0][REGISTERS-1:0] write_enable;

  logic [SLOT_BITS-1:0]         tag_slot;
  logic [31:0]                  tag;
  logic                         result_room;
  logic                         push;
  logic [31:0]                  push_x;
  logic [31:0]                  push_y;
  logic [31:0]                  push_z;
  logic [31:0]                  push_chi2;
  logic [31:0]                  push_tag;
  logic                         push_pass;

  logic                         feed_active;
  logic                         sequencer_active;
  logic                         result_active;

  // register reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  vtx_tile_feed_port u_feed_port (
    .clk          (clk),
    .reset        (reset),
    .feed_valid   (feed_valid),
    .feed_cfg     (feed_cfg),
    .feed_last    (feed_last),
    .feed_data    (feed_data),
    .feed_tag     (feed_tag),
    .feed_credit  (feed_credit),
    .claim        (claim),
    .beat_write   (beat_write),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_tag     (beat_tag),
    .landing_full (landing_full),
    .vtx_chi2_cut (vtx_chi2_cut),
    .min_r2_cut   (min_r2_cut),
    .active       (feed_active)
  );

  vtx_pair_buffer u_pair_buffer (
    .clk          (clk),
    .write_enable (beat_write),
    .write_slot   (landing_slot),
    .write_beat   (beat_index),
    .write_data   (beat_data),
    .write_tag    (beat_tag),
    .read_slot    (pair_slot),
    .read_word    (pair_word),
    .read_data    (pair_data),
    .tag_slot     (tag_slot),
    .tag          (tag)
  );

  vtx_sequencer u_sequencer (
    .clk            (clk),
    .reset          (reset),
    .landing_full   (landing_full),
    .claim          (claim),
    .landing_slot   (landing_slot),
    .decode_context (decode_context),
    .decode_slot    (decode_slot),
    .decode_source  (decode_source),
    .issue_load     (issue_load),
    .fma_neg_prod   (fma_neg_prod),
    .fma_neg_addend (fma_neg_addend),
    .fma_rcp        (fma_rcp),
    .operand_a      (operand[0]),
    .operand_b      (operand[1]),
    .operand_c      (operand[2]),
    .write_enable   (write_enable),
    .tag_slot       (tag_slot),
    .tag            (tag),
    .result_room    (result_room),
    .push           (push),
    .push_x         (push_x),
    .push_y         (push_y),
    .push_z         (push_z),
    .push_chi2      (push_chi2),
    .push_tag       (push_tag),
    .push_pass      (push_pass),
    .active         (sequencer_active)
  );

  vtx_operand_select u_operand_select (
    .clk              (clk),
    .decode_context   (decode_context),
    .decode_slot      (decode_slot),
    .decode_source    (decode_source),
    .vtx_chi2_cut     (vtx_chi2_cut),
    .min_r2_cut       (min_r2_cut),
    .register_context (register_context),
    .register_word    (register_word),
    .pair_slot        (pair_slot),
    .pair_word        (pair_word),
    .register_data    (register_data),
    .pair_data        (pair_data),
    .load             (issue_load),
    .operand          (operand)
  );

  vtx_register_file u_register_file (
    .clk          (clk),
    .write_enable (write_enable),
    .write_data   (fma_result),
    .read_context (register_context),
    .read_word    (register_word),
    .read_data    (register_data)
  );

  vtx_fma u_fma (
    .clk        (clk),
    .a          (operand[0]),
    .b          (operand[1]),
    .c          (operand[2]),
    .neg_prod   (fma_neg_prod),
    .neg_addend (fma_neg_addend),
    .rcp        (fma_rcp),
    .result     (fma_result)
  );

  vtx_result_port u_result_port (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_x    (push_x),
    .push_y    (push_y),
    .push_z    (push_z),
    .push_chi2 (push_chi2),
    .push_tag  (push_tag),
    .push_pass (push_pass),
    .room      (result_room),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_pass  (res_pass),
    .res_ready (res_ready),
    .active    (result_active)
  );

  // The pin term raises res_busy in the cycle after a beat arrives, so the clock runs for its landing.
  always_ff @(posedge clk) begin
    if (reset) begin
      res_busy <= 1'b0;
    end else begin
      res_busy <= feed_valid | feed_active | sequencer_active | result_active;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
