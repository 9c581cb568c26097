// Core reset sequencing

module vtx_reset_control #(
  parameter int COPIES = 6,
  parameter int HOLD_COPIES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [COPIES-1:0]      core_rst,
  output logic [HOLD_COPIES-1:0] stream_hold,
  output logic                   tile_reset_stage,
  output logic                   tile_clock_force,
  output logic                   core_ready
);

  localparam int DELAY_CYCLES = 32;
  localparam logic [3:0] FORCE_CYCLES = 4'd8;

  logic rst_sync_n;
  logic [DELAY_CYCLES-2:0] delay;
  logic sequence_rst;
  logic hold_next;
  logic tile_stage1;
  logic tile_stage2;
  logic [3:0] force_count;
  logic reset_active;

  // Synchronize the pin
  vtx_sync2 u_rst_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  // Delay the core reset so that an accepted register transfer can finish first
  always_ff @(posedge clk) begin
    delay <= {delay[DELAY_CYCLES-3:0], ~rst_sync_n};
  end

  // Copy the last stage once for each group of units, to split the reset fanout
  always_ff @(posedge clk) begin
    core_rst <= {COPIES{delay[DELAY_CYCLES-2]}};
  end

  // Keep one more copy for the sequencing below, away from the register block's load
  always_ff @(posedge clk) begin
    sequence_rst <= delay[DELAY_CYCLES-2];
  end

  // Pipeline the reset toward the tiles, with the second stage copied into each spine
  always_ff @(posedge clk) begin
    tile_stage1 <= sequence_rst;
    tile_stage2 <= tile_stage1;
  end

  assign tile_reset_stage = tile_stage1;

  // Hold the tile clocks on after the last stage releases
  always_ff @(posedge clk) begin
    if (sequence_rst || tile_stage1 || tile_stage2) begin
      force_count <= FORCE_CYCLES;
    end else if (force_count != 4'd0) begin
      force_count <= force_count - 4'd1;
    end
  end

  assign reset_active = sequence_rst || tile_stage1 || tile_stage2 || (force_count != 4'd0);

  always_ff @(posedge clk) begin
    tile_clock_force <= reset_active;
  end

  // Report out of reset once every stage and the window have ended
  always_ff @(posedge clk) begin
    if (sequence_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~reset_active & ~tile_clock_force;
    end
  end

  // Stop both streams from the synchronized pin until the core is out of reset.
  // Each stream gets a copy of its own, so that the output's copy sits at the east edge
  // and the long wire from here ends at its D pin.
  assign hold_next = ~rst_sync_n | sequence_rst | ~core_ready;

  always_ff @(posedge clk) begin
    stream_hold <= {HOLD_COPIES{hold_next}};
  end

endmodule
