--- a/tb/coulee_vtx_tb.sv
+++ b/tb/coulee_vtx_tb.sv
@@ -2851,11 +2851,326 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Resets at the edges of a handshake
+
+  // Breaches are reported once for each kind and judged at the end of the run, so that every
+  // phase of the run reports.
+  int breaches = 0;
+  string first_breach = "";
+  bit breach_reported [string];
+
+  function automatic void breach(string kind, string detail);
+    if (!breach_reported.exists(kind)) begin
+      breach_reported[kind] = 1'b1;
+      $error("[%0.3f ns] %s: %s (%s)", $realtime, test_name, kind, detail);
+    end
+    if (breaches == 0) begin
+      first_breach = kind;
+    end
+    breaches++;
+  endfunction
+
+  function automatic void judge_breaches();
+    if (breaches > 0) begin
+      fail($sformatf("%0d breaches, the first: %s", breaches, first_breach));
+    end
+  endfunction
+
+  // core reset alone from power-up
+  bit power_up_watch = 1'b0;
+  int power_up_edges = 0;
+  int power_up_answers = 0;
+  bit config_accepted = 1'b0;
+  bit config_answered = 1'b0;
+  realtime config_accepted_at = 0.0;
+
+  // The design starts from a random state and the bench makes no write. Responses at the first
+  // csr_clk edge are the power-up values of their flops, on which no edge has acted yet, so they
+  // are taken unchecked. A transfer in flight at power-up looks at the ports like one accepted
+  // before the readies fell, so one later response while rst_n is low is taken as its answer.
+  // Any other response without a handshake fails, as does an unknown valid after the first edge.
+  always @(posedge csr_clk) begin : power_up_side
+    int unanswered;
+    if (power_up_watch) begin
+      power_up_edges++;
+      unanswered = 0;
+
+      // readies closed by the core reset
+      if (!rst_n && power_up_edges > READY_REACH_EDGES && {csr_awready, csr_wready, csr_arready} !== 3'b000) begin
+        breach("AXI4-Lite ready high during the core reset",
+               $sformatf("awready %b, wready %b, arready %b at csr_clk edge %0d", csr_awready, csr_wready,
+                         csr_arready, power_up_edges));
+      end
+
+      // responses
+      if (power_up_edges > 1 && $isunknown({csr_bvalid, csr_rvalid})) begin
+        breach("response valid unknown", $sformatf("bvalid %b, rvalid %b at csr_clk edge %0d", csr_bvalid,
+                                                   csr_rvalid, power_up_edges));
+      end
+      if (csr_bvalid === 1'b1) begin
+        unanswered++;
+      end
+      if (csr_rvalid === 1'b1 && config_accepted && !config_answered) begin
+        config_answered = 1'b1;
+        if (csr_rresp !== OKAY || csr_rdata !== CONFIG_VALUE) begin
+          breach("wrong answer to the read of config", $sformatf("%h response %b", csr_rdata, csr_rresp));
+        end else begin
+          note($sformatf("read of config answered at csr_clk edge %0d", power_up_edges));
+        end
+      end else if (csr_rvalid === 1'b1) begin
+        unanswered++;
+      end
+      if (power_up_edges == 1) begin
+        if ($isunknown({csr_bvalid, csr_rvalid}) || unanswered > 0) begin
+          note($sformatf("bvalid %b and rvalid %b at power-up, taken", csr_bvalid, csr_rvalid));
+        end
+      end else if (unanswered == 1 && power_up_answers == 0 && !rst_n) begin
+        power_up_answers++;
+        note($sformatf("%s response at csr_clk edge %0d taken as the answer to a transfer in flight at power-up",
+                       csr_bvalid ? "write" : "read", power_up_edges));
+      end else if (unanswered > 0) begin
+        breach("response without a handshake", $sformatf("bvalid %b, rvalid %b at csr_clk edge %0d, rst_n %b",
+                                                         csr_bvalid, csr_rvalid, power_up_edges, rst_n));
+      end
+
+      // read of config
+      if (csr_arvalid && csr_arready === 1'b1 && !config_accepted) begin
+        config_accepted = 1'b1;
+        config_accepted_at = $realtime;
+        if (!rst_n) begin
+          breach("read taken during the core reset", $sformatf("csr_clk edge %0d", power_up_edges));
+        end
+      end
+    end
+  end
+
+  task automatic test_core_reset_alone();
+    int edges;
+    realtime limit;
+    note("power-up with rst_n low and csr_rst_n high, bready and rready high");
+
+    // The design's own checks hold only once the core reset has acted, so they are off until
+    // rst_n rises, by which time every stage of the reset has been asserted.
+    $assertoff;
+    csr_rst_n = 1'b1;
+    csr_bready = 1'b1;
+    csr_rready = 1'b1;
+    power_up_watch = 1'b1;
+
+    // present the read for the fifth edge, release rst_n after its minimum length
+    fork
+      release_core_reset();
+      begin
+        repeat (READY_REACH_EDGES) @(posedge csr_clk);
+        #(DRIVE_NS);
+        csr_araddr = A_CONFIG;
+        csr_arvalid = 1'b1;
+        note($sformatf("read of config presented from csr_clk edge %0d", READY_REACH_EDGES + 1));
+      end
+    join
+    $asserton;
+    note($sformatf("rst_n released after %0d clk cycles, design checks on", RESET_CYCLES));
+
+    // wait for the handshake
+    edges = 0;
+    while (!config_accepted && edges <= TRANSFER_TIMEOUT) begin
+      @(posedge csr_clk);
+      edges++;
+      #(DRIVE_NS);
+    end
+    csr_arvalid = 1'b0;
+    limit = reset_released_at + REOPEN_CYCLES * clk_period_ns + 2.0 * CSR_PERIOD_NS;
+    if (!config_accepted) begin
+      breach("read of config never taken", $sformatf("%0d csr_clk edges after rst_n rose", edges));
+    end else if (config_accepted_at < reset_released_at) begin
+      note("read of config taken during the core reset");
+    end else if (config_accepted_at > limit) begin
+      breach("AXI4-Lite side reopened late", $sformatf("%0.3f ns after rst_n rose, limit %0d clk cycles",
+                                                       config_accepted_at - reset_released_at, REOPEN_CYCLES));
+    end else begin
+      note($sformatf("read of config taken %0.3f ns after rst_n rose", config_accepted_at - reset_released_at));
+    end
+
+    // wait for the answer, then for any late response
+    edges = 0;
+    while (config_accepted && !config_answered && edges <= TRANSFER_TIMEOUT) begin
+      @(posedge csr_clk);
+      edges++;
+    end
+    if (config_accepted && !config_answered) begin
+      breach("read of config not answered", $sformatf("%0d csr_clk edges after the handshake", edges));
+    end
+    repeat (4 * CSR_RESET_CYCLES) @(posedge csr_clk);
+    #(DRIVE_NS);
+    power_up_watch = 1'b0;
+    note($sformatf("%0d response(s) taken as a transfer in flight at power-up, %0d csr_clk edges watched",
+                   power_up_answers, power_up_edges));
+    judge_breaches();
+
+    // registers at their reset values
+    wait_reset_record();
+    check_registers();
+    check_status_drained();
+    note("registers at their reset values");
+  endtask
+
+  // AXI4-Lite reset at the edge where the ready rises
+  bit shot_watch = 1'b0;
+
+  always @(posedge csr_clk) begin : shot_side
+    if (shot_watch && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)) begin
+      breach("response to a transfer without a handshake", $sformatf("bvalid %b, rvalid %b", csr_bvalid,
+                                                                     csr_rvalid));
+    end
+  end
+
+  // Present a transfer, assert csr_rst_n just after the edge at which the slave raises its
+  // ready and drop the valids with it, as a master in reset does. No handshake takes place.
+  task automatic reset_at_ready(bit write, logic [7:0] address, logic [31:0] data);
+    int edges;
+    int breaches_before;
+    bit raised;
+    breaches_before = breaches;
+    @(posedge csr_clk);
+    #(DRIVE_NS);
+    if (write) begin
+      csr_awaddr = address;
+      csr_wdata = data;
+      csr_wstrb = 4'hF;
+      csr_awvalid = 1'b1;
+      csr_wvalid = 1'b1;
+    end else begin
+      csr_araddr = address;
+      csr_arvalid = 1'b1;
+    end
+    csr_bready = 1'b1;
+    csr_rready = 1'b1;
+
+    // wait for the ready
+    edges = 0;
+    raised = 1'b0;
+    while (!raised) begin
+      @(posedge csr_clk);
+      if ((csr_awvalid && csr_awready) || (csr_wvalid && csr_wready) || (csr_arvalid && csr_arready)) begin
+        breach("handshake before the ready was seen", $sformatf("csr_clk edge %0d of the transfer", edges + 1));
+      end
+      edges++;
+      #(DRIVE_NS);
+      raised = write ? (csr_awready || csr_wready) : csr_arready;
+      if (edges > TRANSFER_TIMEOUT) begin
+        fail($sformatf("%s %s not taken", write ? "write to" : "read of", register_name(address)));
+        return;
+      end
+    end
+    if (write && !(csr_awready && csr_wready)) begin
+      breach("AWREADY and WREADY raised apart", $sformatf("awready %b, wready %b", csr_awready, csr_wready));
+    end
+
+    // reset with the valids dropped
+    shot_watch = 1'b1;
+    csr_rst_n = 1'b0;
+    csr_awvalid = 1'b0;
+    csr_wvalid = 1'b0;
+    csr_arvalid = 1'b0;
+    note($sformatf("%s %s: ready rose at csr_clk edge %0d, csr_rst_n asserted and valids dropped %0.1f ns after it",
+                   write ? "write to" : "read of", register_name(address), edges, DRIVE_NS));
+    repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
+    #(DRIVE_NS);
+    csr_rst_n = 1'b1;
+    note($sformatf("csr_rst_n released after %0d csr_clk cycles", CSR_RESET_CYCLES));
+
+    // watch for a response past a round trip through the core
+    repeat (16 * CSR_RESET_CYCLES) @(posedge csr_clk);
+    #(DRIVE_NS);
+    shot_watch = 1'b0;
+    csr_bready = 1'b0;
+    csr_rready = 1'b0;
+    if (breaches == breaches_before) begin
+      note($sformatf("no handshake and no response in %0d csr_clk cycles", 17 * CSR_RESET_CYCLES));
+    end
+  endtask
+
+  // read a register, breach on another value
+  task automatic read_breach(logic [7:0] address, logic [31:0] want, string kind);
+    logic [31:0] seen;
+    read_register(address, seen);
+    if (seen !== want) begin
+      breach(kind, $sformatf("%s reads %h, expected %h", register_name(address), seen, want));
+    end else begin
+      note($sformatf("%s reads %h", register_name(address), seen));
+    end
+  endtask
+
+  task automatic test_csr_reset_write();
+    bit shot_done;
+    int ready_cycles;
+    read_expect(A_STATUS, 32'h5);
+
+    // cut write
+    reset_at_ready(1'b1, A_VTX_CUT, 32'h8B38_AD07);
+    read_breach(A_VTX_CUT, VTX_CUT_RESET, "cut write without a handshake took effect");
+
+    // enabling write; trk_tready is judged here
+    ready_check_off = 1'b1;
+    shot_done = 1'b0;
+    ready_cycles = 0;
+    fork
+      begin
+        reset_at_ready(1'b1, A_CONTROL, 32'h1);
+        read_breach(A_CONTROL, control_value(), "control write without a handshake took effect");
+        read_breach(A_STATUS, 32'h5, "status changed by a control write without a handshake");
+        shot_done = 1'b1;
+      end
+      begin
+        while (!shot_done) begin
+          @(posedge clk);
+          if (trk_tready !== 1'b0) begin
+            ready_cycles++;
+          end
+        end
+      end
+    join
+    ready_check_off = 1'b0;
+    if (ready_cycles > 0) begin
+      breach("track input opened by a control write without a handshake",
+             $sformatf("trk_tready high for %0d clk cycles", ready_cycles));
+    end else begin
+      note("trk_tready stayed low");
+    end
+    judge_breaches();
+
+    // the same write with its handshake
+    write_expect(A_VTX_CUT, 32'h8B38_AD07, OKAY);
+    read_expect(A_VTX_CUT, 32'h8B38_AD07);
+    note("a cut write with its handshake takes effect");
+  endtask
+
+  // A read has no effect that the ports can show: its only side effect, the latch of a
+  // counter's high word, loads 0 in any run this short. The run checks that no response comes
+  // and that the next reads get their own answers.
+  task automatic test_csr_reset_read();
+    read_expect(A_VTX_CUT, VTX_CUT_RESET);
+    reset_at_ready(1'b0, A_CONFIG, 32'h0);
+
+    // next reads get their own answers
+    read_breach(A_VTX_CUT, VTX_CUT_RESET, "answer of the abandoned read");
+    read_breach(A_CONFIG, CONFIG_VALUE, "wrong answer after the AXI4-Lite reset");
+    read_breach(A_STATUS, 32'h5, "status changed by a read");
+    judge_breaches();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   task automatic run_test();
+    if (test_name == "core_reset_alone") begin
+      test_core_reset_alone();
+      return;
+    end
     first_reset();
     case (test_name)
+      "csr_reset_write": test_csr_reset_write();
+      "csr_reset_read": test_csr_reset_read();
       "workload": test_workload();
       "throughput": test_throughput();
       "sizes": test_sizes();
