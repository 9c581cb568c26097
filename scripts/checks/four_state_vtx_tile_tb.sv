// Fit tile four-state reset check

`timescale 1ns/1ps

module four_state_vtx_tile_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_cfg = 1'b0;
  logic feed_last = 1'b0;
  logic [127:0] feed_data = '0;
  logic [31:0] feed_tag = '0;
  logic feed_credit;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_pass;
  logic res_ready = 1'b0;
  logic res_busy;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  vtx_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .feed_valid  (feed_valid),
    .feed_cfg    (feed_cfg),
    .feed_last   (feed_last),
    .feed_data   (feed_data),
    .feed_tag    (feed_tag),
    .feed_credit (feed_credit),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_pass    (res_pass),
    .res_ready   (res_ready),
    .res_busy    (res_busy),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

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

  initial begin : run
    int bad_cycles;
    int known_from;
    string names;
    bad_cycles = 0;
    known_from = -1;

    // hold reset for its minimum length
    $display("four-state: vtx_tile from all X, rst_n low for %0d clk cycles", RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (unknown_outputs() == "") begin
        if (known_from < 0) known_from = cycle + 1;
      end else begin
        known_from = -1;
      end
    end

    // release reset and watch the outputs
    rst_n = 1'b1;
    $display("four-state: reset released, outputs known from reset cycle %0d", known_from);
    for (int cycle = 0; cycle <= CHECK_CYCLES; cycle++) begin
      names = unknown_outputs();
      if (names != "") begin
        if (bad_cycles < 10) $display("four-state: cycle %0d after reset, unknown:%s", cycle, names);
        bad_cycles++;
      end
      @(negedge clk);
    end

    // report
    if (bad_cycles == 0 && known_from > 0) begin
      $display("four-state: PASS vtx_tile control outputs known from reset cycle %0d of %0d and for %0d cycles after",
               known_from, RESET_CYCLES, CHECK_CYCLES);
    end else begin
      $display("four-state: FAIL vtx_tile %0d cycles with an unknown control output after a reset of %0d cycles",
               bad_cycles, RESET_CYCLES);
    end
    $finish;
  end

endmodule
