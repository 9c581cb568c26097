// Engine top scan shift check

`timescale 1ns/1ps

module scan_shift_coulee_vtx_tb;

  localparam int CHAINS = 10;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic csr_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  `include "coulee_vtx_idle_pins.svh"

  // Both clock ports take the same 100 MHz shift clock, so chains of either domain shift together.
  coulee_vtx dut (.csr_clk (clk), .*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_shift_checker #(.CHAINS(CHAINS), .LEVEL("coulee_vtx")) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
