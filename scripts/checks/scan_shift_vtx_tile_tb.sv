// Fit tile scan shift check

`timescale 1ns/1ps

module scan_shift_vtx_tile_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [31:0] res_data;
  logic feed_credit;
  logic res_valid;
  logic res_last;
  logic res_pass;
  logic res_busy;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  vtx_tile dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .feed_valid  (1'b0),
    .feed_cfg    (1'b0),
    .feed_last   (1'b0),
    .feed_data   (128'b0),
    .feed_tag    (32'b0),
    .feed_credit (feed_credit),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_pass    (res_pass),
    .res_ready   (1'b0),
    .res_busy    (res_busy),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_shift_checker #(.CHAINS(CHAINS), .LEVEL("vtx_tile")) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
