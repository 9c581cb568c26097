// Tile checker enable

module vtx_tile_reset_check (
  input  logic clk,
  input  logic reset,
  output logic armed
);

  // In the engine, the 37 flops from rst_n to the tile's reset (synchronizer, delay,
  // core and spine stages, tile register) and the feeder start random, so a shorter
  // pulse at power-up says nothing about the state. A 64-cycle rst_n reaches the tile
  // as at least 63 cycles, so 48 separates the two.
  localparam int RESET_MIN_CYCLES = 48;

  logic [5:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  // count the reset cycles in a row
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 6'(RESET_MIN_CYCLES)) begin
        reset_cycles <= reset_cycles + 6'd1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  // arm at the release of a long enough reset
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles == 6'(RESET_MIN_CYCLES)) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen;

endmodule
