// Fit tile four-state reset check

`timescale 1ns/1ps

module four_state_vtx_tile_tb;

  localparam string LEVEL = "vtx_tile";
  localparam real PERIOD_NS = 1.111;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  `include "vtx_tile_idle_pins.svh"

  vtx_tile dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // list the unknown control outputs
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(feed_credit)) names = {names, " feed_credit"};
    if ($isunknown(res_valid)) names = {names, " res_valid"};
    if ($isunknown(res_last)) names = {names, " res_last"};
    if ($isunknown(res_busy)) names = {names, " res_busy"};
    if (res_valid === 1'b1 && $isunknown(res_data)) names = {names, " res_data"};
    if (res_valid === 1'b1 && $isunknown(res_pass)) names = {names, " res_pass"};
    return names;
  endfunction

  `include "four_state_reset.svh"

  initial check_reset();

endmodule
