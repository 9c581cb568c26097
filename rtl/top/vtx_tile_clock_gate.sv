// Root clock gate of one tile

module vtx_tile_clock_gate (
  input  logic clk,
  input  logic clock_force,
  input  logic wake,
  input  logic res_busy,
  input  logic test_mode,
  output logic tile_clk
);

  // Cover the six feed beats and the tile's own busy delay
  localparam logic [3:0] WAKE_CYCLES = 4'd10;

  logic [3:0] stretch;
  logic enable;

  always_ff @(posedge clk) begin
    if (clock_force) begin
      stretch <= 4'd0;
    end else if (wake) begin
      stretch <= WAKE_CYCLES;
    end else if (stretch != 4'd0) begin
      stretch <= stretch - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    enable <= clock_force | wake | (stretch != 4'd0) | res_busy;
  end

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (tile_clk)
  );

endmodule
