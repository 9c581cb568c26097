// Spine register stage between the tile columns

module vtx_feed_spine (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         tile_reset_stage,
  output logic         tile_rst_n,

  input  logic [1:0]   fork_select,
  input  logic         fork_cfg,
  input  logic         fork_last,
  input  logic [127:0] fork_data,
  input  logic [31:0]  fork_tag,
  output logic [1:0]   east_select,
  output logic         east_cfg,
  output logic         east_last,
  output logic [127:0] east_data,
  output logic [31:0]  east_tag,

  input  logic [1:0]   east_credit,
  output logic [1:0]   east_credit_stage,

  input  logic [1:0]   west_res_valid,
  output logic [1:0]   west_res_ready,
  input  logic [67:0]  west_res_payload,
  output logic [1:0]   stage_res_valid,
  input  logic [1:0]   stage_res_ready,
  output logic [67:0]  stage_res_payload
);

  // Second stage of the tile reset
  always_ff @(posedge clk) begin
    tile_rst_n <= ~tile_reset_stage;
  end

  // Feed bus toward the east column
  always_ff @(posedge clk) begin
    if (core_rst) begin
      east_select <= 2'b00;
      east_cfg <= 1'b0;
      east_last <= 1'b0;
    end else begin
      east_select <= fork_select;
      east_cfg <= fork_cfg & (|fork_select);
      east_last <= fork_last & (|fork_select);
    end
  end

  // Load the wide stage only for beats bound for this column
  always_ff @(posedge clk) begin
    if (|fork_select) begin
      east_data <= fork_data;
      east_tag <= fork_tag;
    end
  end

  // Credits from the east column
  always_ff @(posedge clk) begin
    if (core_rst) begin
      east_credit_stage <= 2'b00;
    end else begin
      east_credit_stage <= east_credit;
    end
  end

  // Results from the west column
  for (genvar k = 0; k < 2; k++) begin : g_result
    vtx_result_skid #(
      .WIDTH (34)
    ) u_skid (
      .clk         (clk),
      .core_rst    (core_rst),
      .in_valid    (west_res_valid[k]),
      .in_ready    (west_res_ready[k]),
      .in_payload  (west_res_payload[34*k +: 34]),
      .out_valid   (stage_res_valid[k]),
      .out_ready   (stage_res_ready[k]),
      .out_payload (stage_res_payload[34*k +: 34])
    );
  end

endmodule
