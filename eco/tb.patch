--- a/tb/coulee_vtx_tb.sv
+++ b/tb/coulee_vtx_tb.sv
@@ -52,6 +52,14 @@
   localparam int C_ISSUED = 5;
   localparam int C_RETIRED = 6;
   localparam int C_VERTICES = 7;
+  localparam int C_STALLS = 8;
+  localparam int COUNTERS = 9;
+
+  // A stall cycle is in counter 8 from the fourth clk cycle after it, and the core reset ends
+  // before the AXI4-Lite side reopens, so stall cycles up to the 58th clk cycle after rst_n
+  // rises may or may not be counted.
+  localparam int STALL_DELAY_CYCLES = 4;
+  localparam int STALL_RELEASE_CYCLES = REOPEN_CYCLES + STALL_DELAY_CYCLES;
 
   // ports
   logic clk = 1'b0;
@@ -448,15 +456,25 @@
   logic [31:0] tile_r2_cut = '0;
 
   // counters as the bench expects them
-  longint expected_counter [8];
+  longint expected_counter [COUNTERS];
 
   // high words latched by low-word reads
-  logic [31:0] expected_latch [8] = '{default: '0};
+  logic [31:0] expected_latch [COUNTERS] = '{default: '0};
+
+  // Stall cycles that counter 8 may or may not hold, beside those in expected_counter[C_STALLS]
+  // that it must hold: cycles near a clear or near the end of a core reset.
+  longint stall_slack = 0;
+  longint stall_total = 0;
+  logic [STALL_DELAY_CYCLES-1:0] recent_stalls = '0;
+  longint stall_total_at_write = 0;
 
+  // Call right after the write that cleared the counters. Stall cycles from four clk cycles
+  // before that write started until now may be lost or counted after the clear.
   function automatic void clear_expected_counters();
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < COUNTERS; k++) begin
       expected_counter[k] = 0;
     end
+    stall_slack = stall_total - stall_total_at_write;
   endfunction
 
   // latch the high word on a low-word read
@@ -625,6 +643,7 @@
   // Core-domain monitors, track source and record sink
 
   int reset_low_cycles = 0;
+  int released_cycles = STALL_RELEASE_CYCLES;
   int core_resets = 0;
   realtime reset_released_at = 0.0;
   bit streams_armed = 1'b0;
@@ -647,6 +666,7 @@
   int source_gap_percent = 0;
   int source_stall_cycles = 0;
   int source_longest_stall = 0;
+  bit source_withdraw = 1'b0;
 
   // stream of zero beats for resync to discard, sent when no event waits
   int blank_beats = 0;
@@ -789,6 +809,7 @@
     tile_vtx_cut = VTX_CUT_RESET;
     tile_r2_cut = '0;
     clear_expected_counters();
+    stall_slack = 0;
     expected_latch = '{default: '0};
     shadow_enable = 1'b0;
     shadow_ip_cut = '0;
@@ -819,9 +840,24 @@
       end
     end else if (reset_low_cycles > 0) begin
       reset_low_cycles = 0;
+      released_cycles = 0;
       end_core_reset();
     end
 
+    // track stream: stall cycle, taken at the edge as the engine takes its pins
+    if (trk_tvalid && !trk_tready) begin
+      stall_total++;
+      if (rst_n && released_cycles < STALL_RELEASE_CYCLES) begin
+        stall_slack++;
+      end else begin
+        expected_counter[C_STALLS]++;
+      end
+    end
+    recent_stalls = {recent_stalls[STALL_DELAY_CYCLES-2:0], trk_tvalid && !trk_tready};
+    if (rst_n && released_cycles < STALL_RELEASE_CYCLES) begin
+      released_cycles++;
+    end
+
     // vertex stream: hold rule, then the beat
     if (streams_armed && rst_n && reset_low_cycles == 0) begin
       if (output_waiting && !(vtx_tvalid && {vtx_tlast, vtx_tdata} === output_held)) begin
@@ -904,6 +940,17 @@
       end
     end
 
+    // track stream: withdraw the waiting beats, over any beat chosen above
+    if (source_withdraw) begin
+      source_withdraw = 1'b0;
+      source_queue.delete();
+      source_active = 1'b0;
+      source_blank = 1'b0;
+      blank_beats = 0;
+      trk_tvalid <= 1'b0;
+      trk_tlast <= 1'b0;
+    end
+
     // vertex stream: ready
     if (sink_hold) begin
       vtx_tready <= 1'b0;
@@ -1193,7 +1240,7 @@
       A_R2_CUT: return "min_r2_cut";
       A_CONFIG: return "config";
       default: begin
-        if (address >= A_COUNTERS && address < A_COUNTERS + 8'h40) begin
+        if (address >= A_COUNTERS && address < A_COUNTERS + 8'(8 * COUNTERS)) begin
           return $sformatf("counter %0d %s", (address - A_COUNTERS) / 8, address[2] ? "high" : "low");
         end
         return $sformatf("address %h", address);
@@ -1213,6 +1260,7 @@
   task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] resp,
                               input logic [3:0] strobe = 4'hF);
     transfer_t result;
+    stall_total_at_write = stall_total - longint'($countones(recent_stalls));
     csr_write(address, data, strobe, result);
     if (!result.done) begin
       fail($sformatf("write to %s was cut by a reset", register_name(address)));
@@ -1260,12 +1308,42 @@
     read_expect(A_CONFIG, CONFIG_VALUE);
   endtask
 
+  // Read counter 8 and hold it to the bench's count. The count is exact unless a stall cycle
+  // falls within four clk cycles before the read or during it, or is left open by a clear or a
+  // core reset, and then the value must lie within the range that those cycles allow.
+  task automatic check_stall_counter();
+    logic [31:0] low;
+    logic [31:0] high;
+    longint seen;
+    longint lowest;
+    longint highest;
+    lowest = expected_counter[C_STALLS] - longint'($countones(recent_stalls));
+    read_register(A_COUNTERS + 8'(8 * C_STALLS), low);
+    highest = expected_counter[C_STALLS] + stall_slack;
+
+    // No run reaches 2^32 stall cycles, so the high word latched is 0 at both ends of the range.
+    latch_high_word(C_STALLS);
+    read_register(A_COUNTERS + 8'(8 * C_STALLS + 4), high);
+    seen = longint'({high, low});
+    if ($isunknown({high, low}) || high !== expected_latch[C_STALLS]) begin
+      fail($sformatf("counter 8: read %h_%h, expected high word %h", high, low, expected_latch[C_STALLS]));
+    end else if (lowest == highest && seen != lowest) begin
+      fail($sformatf("counter 8: expected %0d stall cycles, seen %0d", lowest, seen));
+    end else if (seen < lowest || seen > highest) begin
+      fail($sformatf("counter 8: expected %0d to %0d stall cycles, seen %0d", lowest, highest, seen));
+    end else if (lowest == highest) begin
+      note($sformatf("counter 8: %0d stall cycles, exact", seen));
+    end else begin
+      note($sformatf("counter 8: %0d stall cycles, within %0d to %0d", seen, lowest, highest));
+    end
+  endtask
+
   // read each counter's low word, then the high word that the read latched
   task automatic check_counters();
     logic [31:0] low;
     logic [31:0] high;
     logic [63:0] want;
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < C_STALLS; k++) begin
       want = 64'(expected_counter[k]);
       read_register(A_COUNTERS + 8'(8 * k), low);
       latch_high_word(k);
@@ -1277,11 +1355,12 @@
     note($sformatf("counters: events %0d, tracks %0d, dropped %0d, malformed %0d, resync beats %0d, pairs %0d/%0d, vertices %0d",
                    expected_counter[0], expected_counter[1], expected_counter[2], expected_counter[3],
                    expected_counter[4], expected_counter[5], expected_counter[6], expected_counter[7]));
+    check_stall_counter();
   endtask
 
   // read the high words alone
   task automatic check_latched_high_words();
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < COUNTERS; k++) begin
       read_expect(A_COUNTERS + 8'(8 * k + 4), expected_latch[k]);
     end
     note("high words read back from their latches");
@@ -2456,12 +2535,12 @@
     transfer_t result;
     transfer_t read_result;
     short_case = load_case("short");
-    unmapped = '{8'h18, 8'h1C, 8'h60, 8'h64, 8'h80, 8'hFC};
+    unmapped = '{8'h18, 8'h1C, 8'h68, 8'h6C, 8'h80, 8'hFC};
 
     // reset values
     check_registers();
     read_expect(A_STATUS, 32'h5);
-    for (int k = 0; k < 16; k++) begin
+    for (int k = 0; k < 2 * COUNTERS; k++) begin
       read_expect(A_COUNTERS + 8'(4 * k), 32'h0);
     end
 
@@ -2476,7 +2555,7 @@
     end
     write_expect(A_STATUS, 32'hFFFF_FFFF, SLVERR);
     write_expect(A_CONFIG, 32'h0, SLVERR);
-    for (int k = 0; k < 16; k++) begin
+    for (int k = 0; k < 2 * COUNTERS; k++) begin
       write_expect(A_COUNTERS + 8'(4 * k), 32'hFFFF_FFFF, SLVERR);
     end
     check_registers();
@@ -2640,6 +2719,138 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Track stream stall counter
+
+  localparam logic [7:0] A_STALLS_HIGH = A_COUNTERS + 8'(8 * C_STALLS + 4);
+
+  // wait until the source has been refused for a number of cycles in a row
+  task automatic wait_stall(int cycles, int limit = 20000);
+    int waited;
+    waited = 0;
+    while (source_stall_cycles < cycles) begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("no run of %0d stall cycles within %0d cycles", cycles, limit));
+      end
+    end
+  endtask
+
+  // drop the beats waiting at the source, as a source does that is reset with the core
+  task automatic withdraw_source();
+    source_withdraw = 1'b1;
+    while (source_withdraw) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Counter 8 is held to the bench's count of stall cycles at the pins. No run reaches 2^32
+  // stall cycles, so the high word and its latch stay 0. Reading 0x64 while the low word is
+  // not 0 still shows that 0x64 does not return the low word.
+  task automatic test_stall_counter();
+    int fill_case;
+    transfer_t result;
+    fill_case = load_case("pairs1");
+    check_counters();
+
+    // A beat offered while the engine is disabled, with a clear in mid-count. Control is written
+    // as 0x6, which clears the counters and leaves resync set, so resync then takes the beats.
+    note("stall cycles while the engine is disabled, cleared in mid-count");
+    blank_last = 1'b1;
+    blank_beats = 4;
+    wait_stall(300);
+    check_stall_counter();
+    write_expect(A_CONTROL, 32'h6, OKAY);
+    clear_expected_counters();
+    note($sformatf("%0d stall cycles near the clear", stall_slack));
+    wait_clk(200);
+    check_stall_counter();
+    wait_clk(50);
+    read_expect(A_STALLS_HIGH, expected_latch[C_STALLS]);
+    enable_engine(1'b1);
+    wait_source_done();
+    wait_clk(20);
+    check_counters();
+
+    // a clear with no beat offered makes the count exact again
+    disable_engine(32'h4);
+    clear_expected_counters();
+    check_counters();
+
+    // Hold vtx_tready low under a stream of events without pairs. The event table fills with
+    // their end-of-event records, then both banks and the input buffer, and trk_tready falls.
+    note("stall cycles under back-pressure");
+    write_cuts(32'h7FC0_0000, FP_MINUS_INF, 32'h0);
+    enable_engine();
+    sink_hold = 1'b1;
+    send_events(fill_case, 0, EVENT_SLOTS + 16);
+    wait_stall(300);
+    note($sformatf("input stopped with %0d events held", events_opened - events_closed));
+    check_stall_counter();
+    read_expect(A_STALLS_HIGH, expected_latch[C_STALLS]);
+
+    // drain with a random vtx_tready and gaps in the source
+    sink_hold = 1'b0;
+    sink_ready_percent = 30;
+    source_gap_percent = 30;
+    wait_drained();
+    sink_ready_percent = 100;
+    source_gap_percent = 0;
+    check_counters();
+
+    // Assert the core reset in mid-count and withdraw the beat while rst_n is low. The stall
+    // cycles before and during the reset are gone, and the latch reads 0 first.
+    note("core reset in mid-count, beat withdrawn during the reset");
+    disable_engine();
+    send_events(fill_case, 0, 1);
+    wait_stall(100);
+    check_stall_counter();
+    fork
+      core_reset();
+      begin
+        wait_clk(RESET_CYCLES / 2);
+        withdraw_source();
+      end
+    join
+    read_first(A_STALLS_HIGH, 32'h0, "the core reset", result);
+    check_reopen(result);
+    wait_reset_record();
+    check_counters();
+
+    // counting starts again, and resync takes the beats
+    blank_last = 1'b1;
+    blank_beats = 3;
+    wait_stall(150);
+    enable_engine(1'b1);
+    wait_source_done();
+    wait_clk(20);
+    check_counters();
+
+    // Assert the core reset in mid-count and keep the beat offered across the release. Counter 8
+    // then lies within the stall cycles that the end of the reset leaves open.
+    note("core reset in mid-count, beat offered across the release");
+    disable_engine();
+    blank_last = 1'b1;
+    blank_beats = 3;
+    wait_stall(100);
+    core_reset();
+    read_first(A_STALLS_HIGH, 32'h0, "the core reset", result);
+    check_reopen(result);
+    wait_reset_record();
+    wait_clk(100);
+    check_stall_counter();
+    enable_engine(1'b1);
+    wait_source_done();
+    wait_clk(20);
+    check_counters();
+
+    disable_engine(32'h4);
+    clear_expected_counters();
+    check_counters();
+    check_registers();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   task automatic run_test();
@@ -2655,6 +2866,7 @@
       "csr_reset": test_csr_reset();
       "reset_sweep": test_reset_sweep();
       "registers": test_registers();
+      "stall_counter": test_stall_counter();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
