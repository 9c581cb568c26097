// Fit tile scan shift check

`timescale 1ns/1ps

module scan_shift_vtx_tile_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  `include "vtx_tile_idle_pins.svh"

  vtx_tile dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_shift_checker #(.CHAINS(CHAINS), .LEVEL("vtx_tile")) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
