// Four-state reset run of a level

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 256;

  // The including bench declares LEVEL, clk and rst_n, and unknown_outputs(), which names
  // the control outputs that are unknown at the moment of the call.
  task automatic check_reset();
    int bad_cycles = 0;
    int known_from = -1;
    string names;

    // hold reset for its minimum length
    $display("four-state: %s from all X, rst_n low for %0d clk cycles", LEVEL, RESET_CYCLES);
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
    $display("four-state: rst_n released, outputs known from reset cycle %0d", known_from);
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
      $display("four-state: PASS %s control outputs known from reset cycle %0d of %0d and for %0d cycles after",
               LEVEL, known_from, RESET_CYCLES, CHECK_CYCLES);
    end else begin
      $display("four-state: FAIL %s %0d cycles with an unknown control output after a reset of %0d cycles",
               LEVEL, bad_cycles, RESET_CYCLES);
    end
    $finish;
  endtask
