--- a/tb/coulee_vtx_tb.sv
+++ b/tb/coulee_vtx_tb.sv
@@ -61,6 +61,20 @@
   localparam int STALL_DELAY_CYCLES = 4;
   localparam int STALL_RELEASE_CYCLES = REOPEN_CYCLES + STALL_DELAY_CYCLES;
 
+  // status bits
+  localparam int S_IDLE = 0;
+  localparam int S_DROPPED = 3;
+  localparam logic [31:0] STATUS_EVENTS_MASK = 32'h0000_7F00;
+
+  // Tracks of an event that the event store keeps. A dropped track is in counter 2 well within
+  // DROP_SETTLE_CYCLES of its last beat while the input runs freely.
+  localparam int STORE_TRACKS = 256;
+  localparam int DROP_SETTLE_CYCLES = 32;
+
+  // A read or a cut write accepted this long after the last waiting vertex beat was taken sees
+  // the output stage empty.
+  localparam int IDLE_SETTLE_CYCLES = 4;
+
   // ports
   logic clk = 1'b0;
   logic csr_clk = 1'b0;
@@ -468,6 +482,11 @@
   logic [STALL_DELAY_CYCLES-1:0] recent_stalls = '0;
   longint stall_total_at_write = 0;
 
+  // Complete tracks beyond 256 taken at the ports since the last clear. Counter 2 holds them
+  // once they have passed the input, and expected_counter[C_DROPPED] once their event has ended.
+  longint drops_taken = 0;
+  realtime drop_taken_at = 0.0;
+
   // Call right after the write that cleared the counters. Stall cycles from four clk cycles
   // before that write started until now may be lost or counted after the clear.
   function automatic void clear_expected_counters();
@@ -475,6 +494,18 @@
       expected_counter[k] = 0;
     end
     stall_slack = stall_total - stall_total_at_write;
+    drops_taken = 0;
+  endfunction
+
+  // status.dropped as the bench knows it: X while a dropped track may not be in counter 2 yet
+  function automatic logic expected_dropped();
+    if (expected_counter[C_DROPPED] != 0) begin
+      return 1'b1;
+    end
+    if (drops_taken == 0) begin
+      return 1'b0;
+    end
+    return 1'bx;
   endfunction
 
   // latch the high word on a low-word read
@@ -681,6 +712,8 @@
   logic [127:0] vertex_first = '0;
   bit expect_reset_record = 1'b0;
   int reset_records = 0;
+  realtime reset_record_at = 0.0;
+  realtime output_taken_at = 0.0;
   int vertices_received = 0;
   bit output_waiting = 1'b0;
   logic [128:0] output_held = '0;
@@ -695,6 +728,7 @@
 
   function automatic void take_output_beat(logic [127:0] data, logic last);
     output_beats++;
+    output_taken_at = $realtime;
     if (reset_low_cycles > RESET_REACH_CYCLES) begin
       fail("vertex stream beat during the core reset");
       return;
@@ -717,6 +751,7 @@
           end
           expect_reset_record = 1'b0;
           reset_records++;
+          reset_record_at = $realtime;
         end
         REC_END_OF_EVENT: begin
           if (expect_reset_record) begin
@@ -780,9 +815,16 @@
   endfunction
 
   function automatic void take_track_beat(int event_index, int beat, logic last);
-    if (take_beat("track beat", last) && beat == 0) begin
+    if (!take_beat("track beat", last)) begin
+      return;
+    end
+    if (beat == 0) begin
       open_event(event_index);
     end
+    if (beat % 3 == 2 && beat / 3 >= STORE_TRACKS) begin
+      drops_taken++;
+      drop_taken_at = $realtime;
+    end
   endfunction
 
   // a zero beat, which only resync may take
@@ -1366,11 +1408,28 @@
     note("high words read back from their latches");
   endtask
 
+  // Read status against the bench, with status.dropped from the bench's count of dropped tracks.
+  // That bit is left out while a dropped track may still be on its way into counter 2.
+  int dropped_unjudged = 0;
+
+  task automatic status_expect(input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
+    logic [31:0] seen;
+    logic dropped;
+    dropped = expected_dropped();
+    want[S_DROPPED] = dropped;
+    if ($isunknown(dropped)) begin
+      mask[S_DROPPED] = 1'b0;
+      dropped_unjudged++;
+    end
+    read_register(A_STATUS, seen);
+    if ((seen & mask) !== (want & mask)) begin
+      fail($sformatf("read of status: expected %h under mask %h, seen %h", want, mask, seen));
+    end
+  endtask
+
   // status when drained: idle only while disabled
   task automatic check_status_drained();
-    logic [31:0] want;
-    want = {16'h0, 8'h00, 5'b0, input_resync, shadow_enable, !shadow_enable};
-    read_expect(A_STATUS, want);
+    status_expect({16'h0, 8'h00, 5'b0, input_resync, shadow_enable, !shadow_enable});
   endtask
 
   // read a register first after a reset
@@ -1843,6 +1902,7 @@
     start_case(errors);
     run_case(errors);
     check_counters();
+    check_status_drained();
     if (expected_counter[C_DROPPED] == 0 || expected_counter[C_MALFORMED] == 0) begin
       fail("case errors drops no track");
     end
@@ -1861,6 +1921,7 @@
       end
       send_events(short_case);
       drain_disabled();
+      check_status_drained();
       note($sformatf("IP cut %h: %0d events retired", ip_cuts[c], events_closed));
     end
     check_counters();
@@ -2016,7 +2077,7 @@
     // The event table, both banks, the input register and the output register can each hold an event.
     held_events = events_opened - events_closed;
     note($sformatf("input stopped with %0d events held", held_events));
-    read_expect(A_STATUS, {16'h0, 8'(EVENT_SLOTS), 5'b0, 1'b0, 1'b1, 1'b0});
+    status_expect({16'h0, 8'(EVENT_SLOTS), 5'b0, 1'b0, 1'b1, 1'b0});
     if (held_events > EVENT_SLOTS + 4) begin
       fail($sformatf("%0d events accepted while the output was stalled, at most %0d fit", held_events, EVENT_SLOTS + 4));
     end
@@ -2145,12 +2206,42 @@
     end
   endfunction
 
+  // The reset record waits in the output stage until vtx_tready takes it, and until then
+  // status.idle is 0 and cut writes answer SLVERR. A transfer that saw the record gone must have
+  // been answered after it was taken, and one that saw it waiting must have been accepted before
+  // it was taken or within IDLE_SETTLE_CYCLES after.
+  function automatic void judge_reset_record(transfer_t result, bit saw_gone, string what);
+    bit taken;
+    realtime settle;
+    taken = reset_record_at > reset_released_at;
+    settle = IDLE_SETTLE_CYCLES * clk_period_ns;
+    if (saw_gone && !(taken && reset_record_at < result.answered_at)) begin
+      fail($sformatf("%s after the core reset saw the output stage empty before the reset record was taken", what));
+    end
+    if (!saw_gone && taken && reset_record_at + settle < result.accepted_at) begin
+      fail($sformatf("%s accepted %0.3f ns after the reset record was taken still saw it waiting", what,
+                     result.accepted_at - reset_record_at));
+    end
+  endfunction
+
+  // status after a core reset, before or after the reset record is taken
+  task automatic check_status_after_reset(output transfer_t result);
+    csr_read(A_STATUS, result);
+    if (!result.done || result.resp !== OKAY || (result.data !== 32'h4 && result.data !== 32'h5)) begin
+      fail($sformatf("status after the core reset: %h response %b, expected 00000004 or 00000005", result.data,
+                     result.resp));
+    end
+    judge_reset_record(result, result.data[S_IDLE], "a status read");
+  endtask
+
   // release rst_n and bring the engine back with resync kept
   task automatic recover_core_reset(int case_index);
     transfer_t result;
     read_first(A_CONTROL, 32'h2, "the core reset", result);
     check_reopen(result);
+    check_status_after_reset(result);
     wait_reset_record();
+    status_expect(32'h5);
     start_case(case_index, 1'b1);
   endtask
 
@@ -2235,12 +2326,12 @@
     note("disable while resync discards");
     core_reset();
     recover_core_reset(case_index);
-    read_expect(A_STATUS, 32'h6);
+    status_expect(32'h6);
 
     // disable before any beat, which closes the input at once
     disable_engine(32'h2);
     read_expect(A_CONTROL, 32'h2);
-    read_expect(A_STATUS, 32'h5);
+    status_expect(32'h5);
     wait_clk(50);
 
     // disable in mid-stream and discard through the TLAST
@@ -2248,7 +2339,7 @@
     send_blank_beats(5, 1'b0);
     disable_engine(32'h2);
     read_expect(A_CONTROL, 32'h2);
-    read_expect(A_STATUS, 32'h6);
+    status_expect(32'h6);
     send_blank_beats(3, 1'b1, 200);
     read_expect(A_CONTROL, 32'h0);
     check_status_drained();
@@ -2302,6 +2393,7 @@
         fail("the track stream stopped during the AXI4-Lite reset");
       end
       read_first(A_CONFIG, CONFIG_VALUE, "the AXI4-Lite reset", result);
+      status_expect(32'h2, ~STATUS_EVENTS_MASK);
 
       // again while results leave
       outputs_before = output_beats;
@@ -2312,6 +2404,7 @@
       outputs_before = output_beats;
       csr_reset();
       read_expect(A_CONFIG, CONFIG_VALUE);
+      status_expect(32'h2, ~STATUS_EVENTS_MASK);
       note($sformatf("AXI4-Lite reset in traffic: %0d track beats and %0d record beats meanwhile",
                      beats_accepted - beats_before, output_beats - outputs_before));
       wait_drained();
@@ -2384,22 +2477,33 @@
   // one accepted after rst_n rose must act normally
   task automatic judge_swept_write(logic [7:0] address, logic [31:0] value, logic [31:0] reset_value, transfer_t result);
     bit after;
+    bit cut;
     after = result.accepted_at > reset_released_at;
+    cut = address != A_CONTROL;
     if (!result.done) begin
       fail($sformatf("write to %s lost across the core reset", register_name(address)));
     end
-    if (after && result.resp !== OKAY) begin
+    if (after && !cut && result.resp !== OKAY) begin
+      fail($sformatf("write to %s after the core reset answered %b", register_name(address), result.resp));
+    end
+    if (after && cut && result.resp !== OKAY && result.resp !== SLVERR) begin
       fail($sformatf("write to %s after the core reset answered %b", register_name(address), result.resp));
     end
+    if (after && cut) begin
+      judge_reset_record(result, result.resp === OKAY, "a cut write");
+    end
     if (after) begin
       check_reopen(result);
     end
     wait_reset_record();
-    if (after) begin
+    if (after && result.resp === OKAY) begin
       read_expect(address, address == A_CONTROL ? (value & 32'h3) : value);
+    end else if (after) begin
+      read_expect(address, reset_value);
+      status_expect(32'h5);
     end else begin
       read_expect(address, reset_value);
-      read_expect(A_STATUS, 32'h5);
+      status_expect(32'h5);
       expect_input_closed($sformatf("engine enabled after a core reset that caught the write to %s",
                                     register_name(address)));
     end
@@ -2487,6 +2591,7 @@
         end
       endcase
       read_first(A_CONFIG, CONFIG_VALUE, "both resets", result);
+      check_status_after_reset(result);
       wait_reset_record();
       check_registers();
       check_status_drained();
@@ -2519,7 +2624,7 @@
       join
       wait_reset_record();
       read_expect(A_CONTROL, 32'h2);
-      read_expect(A_STATUS, 32'h5);
+      status_expect(32'h5);
       expect_input_closed("engine enabled by a write abandoned across both resets");
     end
     ready_check_off = 1'b0;
@@ -2531,7 +2636,6 @@
     int target;
     int tracks;
     logic [7:0] unmapped [6];
-    logic [31:0] status;
     transfer_t result;
     transfer_t read_result;
     short_case = load_case("short");
@@ -2539,7 +2643,7 @@
 
     // reset values
     check_registers();
-    read_expect(A_STATUS, 32'h5);
+    status_expect(32'h5);
     for (int k = 0; k < 2 * COUNTERS; k++) begin
       read_expect(A_COUNTERS + 8'(4 * k), 32'h0);
     end
@@ -2559,7 +2663,7 @@
       write_expect(A_COUNTERS + 8'(4 * k), 32'hFFFF_FFFF, SLVERR);
     end
     check_registers();
-    read_expect(A_STATUS, 32'h5);
+    status_expect(32'h5);
 
     // cut registers while idle
     write_cuts(32'h3F00_0001, 32'hC000_0002, 32'h0080_0003);
@@ -2630,13 +2734,13 @@
     read_expect(A_CONTROL, 32'h0);
     write_expect(A_CONTROL, 32'hFFFF_FFFA, OKAY);
     read_expect(A_CONTROL, 32'h0);
-    read_expect(A_STATUS, 32'h1);
+    status_expect(32'h1);
 
     // traffic with the case's cuts, then the counters and their clear
     start_case(short_case);
     run_case(short_case);
     check_counters();
-    read_expect(A_STATUS, 32'h2);
+    status_expect(32'h2);
 
     // Clear the counters between the low-word and the high-word reads, with counts after the
     // clear. The high words stay 0 below 2^32 counts, so a latch kept across the clear reads
@@ -2668,10 +2772,7 @@
         disable_engine();
       end
       write_expect(A_IP_CUT, 32'h3F80_0000 + 32'(t), SLVERR);
-      read_register(A_STATUS, status);
-      if (status[7:0] !== {5'b0, 1'b0, input_closing, 1'b0}) begin
-        fail($sformatf("status %h after track %0d of an event received while disabling", status, t));
-      end
+      status_expect({24'h0, 5'b0, 1'b0, input_closing, 1'b0}, 32'h0000_00FF);
     end
     source_budget = -1;
     while (open_events.size() > 0) begin
@@ -2851,6 +2952,672 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Sticky dropped bit
+
+  // Times of counter 2's latest count pulse, registered increment and clear, as
+  // tb/coulee_vtx_checker.sv sees them in the register block. Only the aim of
+  // dropped_clear_race is confirmed with them, and every check reads the ports.
+  int count_checks = 0;
+  realtime drop_pulse_at = 0.0;
+  realtime drop_increment_at = 0.0;
+  realtime drop_clear_at = 0.0;
+
+  // Build an event of complete tracks copied from a case event, each with a NaN ipchi2 so that
+  // no pair is formed, and end it with a partial track of one or two beats if asked.
+  function automatic int add_overflow_event(int source_event, int tracks, int partial_beats = 0);
+    event_t entry;
+    logic [128:0] beat;
+    int source_tracks;
+    int beats;
+    int stored;
+    source_tracks = event_tracks(source_event);
+    if (source_tracks < 1) begin
+      fail($sformatf("case event %0d has no track to copy", source_event));
+    end
+    beats = 3 * tracks + partial_beats;
+    stored = tracks < STORE_TRACKS ? tracks : STORE_TRACKS;
+    entry = case_events[source_event];
+    entry.first_beat = case_beats.size();
+    entry.beats = beats;
+    entry.first_vertex = case_vertices.size();
+    entry.vertices = 0;
+    entry.pairs = 0;
+    entry.end_record = {REC_END_OF_EVENT, 42'h0, partial_beats != 0, tracks > STORE_TRACKS, 16'(tracks - stored),
+                        16'(stored), 48'h0};
+    for (int b = 0; b < beats; b++) begin
+      beat = case_beats[case_events[source_event].first_beat + 3 * ((b / 3) % source_tracks) + b % 3];
+      beat[128] = (b == beats - 1);
+      if (b % 3 == 2) begin
+        beat[127:96] = FP_QNAN;
+      end
+      case_beats.push_back(beat);
+    end
+    case_events.push_back(entry);
+    return case_events.size() - 1;
+  endfunction
+
+  // Read counter 2 through its low and high words. No run drops 2^32 tracks, so the high word
+  // latched is 0.
+  task automatic read_dropped_counter(output longint count);
+    logic [31:0] low;
+    logic [31:0] high;
+    read_register(A_COUNTERS + 8'(8 * C_DROPPED), low);
+    expected_latch[C_DROPPED] = 32'h0;
+    read_register(A_COUNTERS + 8'(8 * C_DROPPED + 4), high);
+    if ($isunknown({high, low}) || high !== expected_latch[C_DROPPED]) begin
+      fail($sformatf("counter 2: high word %h latched with low word %h", high, low));
+    end
+    count = longint'({high, low});
+  endtask
+
+  // Read status, then counter 2, with no dropped track on its way. The bit must show whether
+  // counter 2 is 0, and counter 2 must hold the tracks dropped at the ports since the last clear.
+  int dropped_checks = 0;
+
+  task automatic check_dropped(string where);
+    logic [31:0] status;
+    longint count;
+    wait_clk(DROP_SETTLE_CYCLES);
+    read_register(A_STATUS, status);
+    read_dropped_counter(count);
+    dropped_checks++;
+    if (status[S_DROPPED] !== (count != 0)) begin
+      fail($sformatf("%s: status.dropped %b with counter 2 at %0d", where, status[S_DROPPED], count));
+    end else if (count != drops_taken) begin
+      fail($sformatf("%s: counter 2 holds %0d, %0d tracks dropped at the ports since the clear", where, count,
+                     drops_taken));
+    end else begin
+      note($sformatf("%s: status %h, counter 2 at %0d", where, status, count));
+    end
+  endtask
+
+  task automatic test_status_dropped();
+    int short_case;
+    int source_event;
+    int full_event;
+    int partial_event;
+    int overflow_event;
+    transfer_t result;
+    short_case = load_case("short");
+    source_event = cases[short_case].first_event + find_event(short_case, 3, 0);
+    full_event = add_overflow_event(source_event, STORE_TRACKS);
+    partial_event = add_overflow_event(source_event, STORE_TRACKS, 2);
+    overflow_event = add_overflow_event(source_event, STORE_TRACKS + 4);
+    check_dropped("after the first reset");
+    start_case(short_case);
+
+    // a full event store and a partial track beyond it drop nothing
+    note("256 tracks, then 256 tracks and a partial track");
+    source_queue.push_back(full_event);
+    source_queue.push_back(partial_event);
+    wait_drained();
+    check_dropped("after 256 tracks and a partial track");
+    check_counters();
+
+    // the first dropped track sets the bit in mid-event
+    note("tracks beyond 256");
+    source_budget = 0;
+    source_queue.push_back(overflow_event);
+    pass_beats(3 * STORE_TRACKS + 2);
+    check_dropped("with 256 tracks stored and the next track short of its last beat");
+    pass_beats(1);
+    check_dropped("after the first dropped track");
+    pass_beats(3);
+    check_dropped("after the second dropped track");
+    source_budget = -1;
+    wait_drained();
+    check_dropped("after the event");
+    check_status_drained();
+    check_counters();
+
+    // the bit stays set across events without drops and across an AXI4-Lite reset
+    run_case(short_case);
+    check_dropped("after events without drops");
+    csr_reset();
+    read_first(A_CONFIG, CONFIG_VALUE, "the AXI4-Lite reset", result);
+    check_dropped("after an AXI4-Lite reset");
+
+    // a clear by control.clear_counters with the engine enabled, then drops again
+    note("clear by control.clear_counters");
+    write_expect(A_CONTROL, 32'h5, OKAY);
+    clear_expected_counters();
+    check_dropped("after a clear with the engine enabled");
+    source_queue.push_back(overflow_event);
+    wait_drained();
+    check_dropped("after drops following the clear");
+    check_counters();
+
+    // A clear in mid-event between two dropped tracks. It splits the event's counts, so a clear
+    // with nothing in flight follows before the counters are compared.
+    note("clear between two dropped tracks of an event");
+    source_budget = 0;
+    source_queue.push_back(overflow_event);
+    pass_beats(3 * STORE_TRACKS + 3);
+    check_dropped("after the first dropped track");
+    write_expect(A_CONTROL, 32'h5, OKAY);
+    clear_expected_counters();
+    check_dropped("after a clear in mid-event");
+    pass_beats(3);
+    check_dropped("after a dropped track following the clear");
+    source_budget = -1;
+    wait_drained();
+    check_dropped("after the event");
+    disable_engine(32'h4);
+    clear_expected_counters();
+    check_dropped("after a clear that disables the engine");
+    check_counters();
+
+    // a clear while disabled
+    enable_engine();
+    source_queue.push_back(overflow_event);
+    drain_disabled();
+    check_dropped("after drops, disabled");
+    check_status_drained();
+    write_expect(A_CONTROL, 32'h4, OKAY);
+    clear_expected_counters();
+    check_dropped("after a clear while disabled");
+    check_status_drained();
+
+    // a core reset with the bit set and the engine drained
+    note("core reset with the bit set");
+    enable_engine();
+    source_queue.push_back(overflow_event);
+    drain_disabled();
+    check_dropped("before the core reset");
+    core_reset();
+    check_status_after_reset(result);
+    check_reopen(result);
+    wait_reset_record();
+    check_dropped("after a core reset");
+
+    // a core reset in mid-event after two dropped tracks, the beats withdrawn during the reset
+    note("core reset in mid-event after dropped tracks");
+    start_case(short_case);
+    source_budget = 0;
+    source_queue.push_back(overflow_event);
+    pass_beats(3 * STORE_TRACKS + 6);
+    check_dropped("before the core reset in mid-event");
+    fork
+      core_reset();
+      begin
+        wait_clk(RESET_CYCLES / 2);
+        withdraw_source();
+      end
+    join
+    source_budget = -1;
+    check_status_after_reset(result);
+    check_reopen(result);
+    wait_reset_record();
+    check_dropped("after a core reset in mid-event");
+
+    // drops count again after the reset
+    start_case(short_case);
+    source_queue.push_back(overflow_event);
+    wait_drained();
+    check_dropped("after drops following the core reset");
+    check_counters();
+    disable_engine(32'h4);
+    clear_expected_counters();
+    check_dropped("after the last clear");
+    check_counters();
+    note($sformatf("%0d reads of status against counter 2", dropped_checks));
+  endtask
+
+  // Sweep the last beat of a dropped track across a clear write. Both start from one csr_clk
+  // edge, the write WRITE_LEAD_EDGES edges later and the beat after a delay in clk cycles, so each
+  // step of the delay moves the count pulse one clk cycle against the clear, as the two clocks
+  // keep their phase. Counter 2 reads 1 after the trials in which the clear reached the counter
+  // no later than the count pulse, and 0 after those in which it reached the counter with the
+  // registered increment or later. The first trial that reads 1 therefore has the clear in the
+  // cycle of the count pulse, and the one before it has the clear in the cycle of the increment.
+  localparam int RACE_TRIALS = 48;
+  localparam int WRITE_LEAD_EDGES = 8;
+
+  task automatic race_trial(int delay, output longint count, output logic dropped, output int pulse_offset,
+                            output int increment_offset);
+    logic [31:0] status;
+    drop_pulse_at = -1.0;
+    drop_increment_at = -1.0;
+    drop_clear_at = -1.0;
+    @(posedge csr_clk);
+    fork
+      begin
+        repeat (WRITE_LEAD_EDGES - 1) @(posedge csr_clk);
+        write_expect(A_CONTROL, 32'h5, OKAY);
+        clear_expected_counters();
+      end
+      begin
+        repeat (delay) @(posedge clk);
+        #(clk_period_ns * 0.3);
+        source_budget = 1;
+      end
+    join
+    while (source_budget != 0 || trk_tvalid) begin
+      @(posedge clk);
+    end
+    wait_clk(DROP_SETTLE_CYCLES);
+    read_register(A_STATUS, status);
+    read_dropped_counter(count);
+    dropped = status[S_DROPPED];
+    pulse_offset = $rtoi((drop_clear_at - drop_pulse_at) / clk_period_ns + 1000.5) - 1000;
+    increment_offset = $rtoi((drop_clear_at - drop_increment_at) / clk_period_ns + 1000.5) - 1000;
+    if (dropped !== (count != 0)) begin
+      fail($sformatf("delay %0d: status.dropped %b with counter 2 at %0d, clear %0d cycles after the count pulse",
+                     delay, dropped, count, pulse_offset));
+    end
+    if (count > 1) begin
+      fail($sformatf("delay %0d: counter 2 at %0d after a clear and one dropped track", delay, count));
+    end
+    drops_taken = count;
+  endtask
+
+  task automatic test_dropped_clear_race();
+    int short_case;
+    int source_event;
+    int race_event;
+    longint count [RACE_TRIALS];
+    logic dropped [RACE_TRIALS];
+    int pulse_offset [RACE_TRIALS];
+    int increment_offset [RACE_TRIALS];
+    int first_counted;
+    int steps;
+    string outcomes;
+    short_case = load_case("short");
+    source_event = cases[short_case].first_event + find_event(short_case, 3, 0);
+    race_event = add_overflow_event(source_event, STORE_TRACKS + RACE_TRIALS + 1);
+    start_case(short_case);
+
+    // stop with 256 tracks stored and the first dropped track short of its last beat
+    source_budget = 0;
+    source_queue.push_back(race_event);
+    pass_beats(3 * STORE_TRACKS + 2);
+    check_dropped("with 256 tracks stored");
+
+    for (int delay = 0; delay < RACE_TRIALS; delay++) begin
+      race_trial(delay, count[delay], dropped[delay], pulse_offset[delay], increment_offset[delay]);
+      pass_beats(2);
+    end
+    source_budget = -1;
+    wait_drained();
+
+    // one step from 0 to 1 along the sweep
+    first_counted = -1;
+    steps = 0;
+    outcomes = "";
+    for (int delay = 0; delay < RACE_TRIALS; delay++) begin
+      outcomes = {outcomes, count[delay] == 0 ? "0" : "1"};
+      if (delay > 0 && count[delay] != count[delay - 1]) begin
+        steps++;
+      end
+      if (first_counted < 0 && count[delay] == 1) begin
+        first_counted = delay;
+      end
+    end
+    note($sformatf("counter 2 after each trial, delays 0 to %0d: %s", RACE_TRIALS - 1, outcomes));
+    if (first_counted <= 0 || steps != 1 || count[RACE_TRIALS - 1] != 1) begin
+      fail($sformatf("counter 2 after the %0d trials does not step once from 0 to 1 (first 1 at delay %0d, %0d steps)",
+                     RACE_TRIALS, first_counted, steps));
+    end
+    note($sformatf("clear in the cycle of the count pulse at delay %0d: counter 2 at %0d, status.dropped %b",
+                   first_counted, count[first_counted], dropped[first_counted]));
+    note($sformatf("clear in the cycle of the increment at delay %0d: counter 2 at %0d, status.dropped %b",
+                   first_counted - 1, count[first_counted - 1], dropped[first_counted - 1]));
+
+    // confirm the aim where the register block check is bound
+    if (count_checks == 0) begin
+      note("aim not confirmed: no register block check is bound in this build");
+    end else if (pulse_offset[first_counted] != 0 || increment_offset[first_counted - 1] != 0) begin
+      fail($sformatf("aim missed: the clear came %0d cycles after the count pulse at delay %0d, and %0d cycles after the increment at delay %0d",
+                     pulse_offset[first_counted], first_counted, increment_offset[first_counted - 1],
+                     first_counted - 1));
+    end else begin
+      note($sformatf("aim confirmed in the register block: the clear met the count pulse, then the increment; the count pulse came %0d clk cycles after the last beat",
+                     $rtoi((drop_pulse_at - drop_taken_at) / clk_period_ns + 0.5)));
+    end
+
+    // the sweep split the event's counts, so clear with nothing in flight
+    disable_engine(32'h4);
+    clear_expected_counters();
+    check_dropped("after the last clear");
+    check_counters();
+    check_status_drained();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Idle and the output stage
+
+  typedef struct {
+    logic [31:0] data;
+    realtime accepted_at;
+    realtime answered_at;
+  } status_sample_t;
+
+  status_sample_t status_samples[$];
+  bit status_polling = 1'b0;
+  bit status_poll_done = 1'b1;
+
+  // back-to-back status reads until status_polling falls
+  task automatic poll_status();
+    transfer_t result;
+    status_sample_t sample;
+    bit align;
+    align = 1'b1;
+    while (status_polling) begin
+      csr_read(A_STATUS, result, align);
+      align = 1'b0;
+      if (!result.done || result.resp !== OKAY) begin
+        fail($sformatf("status read while polling: response %b", result.resp));
+      end
+      sample.data = result.data;
+      sample.accepted_at = result.accepted_at;
+      sample.answered_at = result.answered_at;
+      status_samples.push_back(sample);
+    end
+    status_poll_done = 1'b1;
+  endtask
+
+  task automatic start_polling();
+    status_samples.delete();
+    status_polling = 1'b1;
+    status_poll_done = 1'b0;
+    fork
+      poll_status();
+    join_none
+  endtask
+
+  task automatic stop_polling();
+    status_polling = 1'b0;
+    while (!status_poll_done) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Judge the polled reads of a drained, disabled engine against the time at which the last
+  // waiting beat was taken (empty_at, 0 while one still waits). A read answered before that
+  // shows idle 0, a read accepted IDLE_SETTLE_CYCLES after it shows idle 1, and idle never falls
+  // again. Resync and dropped are 0 throughout.
+  task automatic judge_polled_idle(realtime empty_at, string where, output int reads_busy, output int reads_idle);
+    bit seen_idle;
+    realtime settle;
+    status_sample_t sample;
+    settle = IDLE_SETTLE_CYCLES * clk_period_ns;
+    seen_idle = 1'b0;
+    reads_busy = 0;
+    reads_idle = 0;
+    for (int i = 0; i < status_samples.size(); i++) begin
+      sample = status_samples[i];
+      if (sample.data[S_DROPPED:2] !== 2'b00) begin
+        fail($sformatf("%s: status %h with resync or dropped set", where, sample.data));
+      end
+      if (sample.data[S_IDLE] && (empty_at == 0.0 || sample.answered_at < empty_at)) begin
+        fail($sformatf("%s: status %h answered at %0.3f ns shows idle while a vertex stream beat waits", where,
+                       sample.data, sample.answered_at));
+      end
+      if (!sample.data[S_IDLE] && empty_at != 0.0 && sample.accepted_at > empty_at + settle) begin
+        fail($sformatf("%s: status %h accepted %0.3f ns after the last beat was taken shows no idle", where,
+                       sample.data, sample.accepted_at - empty_at));
+      end
+      if (!sample.data[S_IDLE] && seen_idle) begin
+        fail($sformatf("%s: idle fell again at %0.3f ns", where, sample.answered_at));
+      end
+      seen_idle |= sample.data[S_IDLE];
+      if (sample.data[S_IDLE]) begin
+        reads_idle++;
+      end else begin
+        reads_busy++;
+      end
+    end
+  endtask
+
+  // let exactly one waiting beat through, vtx_tready high for one cycle
+  task automatic release_one_beat();
+    int beats_before;
+    beats_before = output_beats;
+    @(posedge clk);
+    #(clk_period_ns * 0.3);
+    sink_hold = 1'b0;
+    @(posedge clk);
+    #(clk_period_ns * 0.3);
+    sink_hold = 1'b1;
+    wait_clk(2);
+    if (output_beats != beats_before + 1) begin
+      fail($sformatf("%0d beats taken in one cycle of vtx_tready", output_beats - beats_before));
+    end
+  endtask
+
+  // Send one event with vtx_tready held low, disable the engine while it is received, and hold
+  // its last beat back until the status reads are running.
+  task automatic send_held_event(int case_index, int event_offset, int delay);
+    int beats;
+    beats = case_events[cases[case_index].first_event + event_offset].beats;
+    sink_hold = 1'b1;
+    enable_engine();
+    source_budget = 0;
+    send_events(case_index, event_offset, 1);
+    pass_beats(beats - 1);
+    disable_engine();
+    start_polling();
+    wait_clk(delay);
+    source_budget = -1;
+    wait_source_done();
+  endtask
+
+  // wait until the records of the events sent have reached the output register
+  task automatic wait_output_held(int cycles);
+    int waited;
+    waited = 0;
+    while (!vtx_tvalid) begin
+      @(posedge clk);
+      waited++;
+      if (waited > DRAIN_CYCLES) begin
+        fail("no vertex stream beat offered");
+      end
+    end
+    wait_clk(cycles);
+  endtask
+
+  // release vtx_tready and wait for the last record
+  task automatic release_output(output realtime empty_at);
+    sink_hold = 1'b0;
+    while (open_events.size() > 0 || vertex_half) begin
+      @(posedge clk);
+    end
+    empty_at = output_taken_at;
+  endtask
+
+  task automatic test_output_idle();
+    localparam int SWEEP_DELAYS = 40;
+    int short_case;
+    int target;
+    int waiting;
+    int reads_busy;
+    int reads_idle;
+    realtime empty_at;
+    realtime first_at;
+    realtime last_at;
+    short_case = load_case("short");
+    target = find_event(short_case, 3, 1);
+    start_case(short_case);
+    run_case(short_case);
+    drain_disabled();
+
+    // vtx_tready held low across the end of the last event: idle stays 0
+    note("vtx_tready held low across the end of the last event");
+    send_held_event(short_case, target, 10);
+    wait_output_held(4000);
+    stop_polling();
+    judge_polled_idle(0.0, "vtx_tready held low", reads_busy, reads_idle);
+    first_at = status_samples[0].accepted_at;
+    last_at = status_samples[status_samples.size() - 1].answered_at;
+    note($sformatf("%0d status reads over %0.0f ns, all without idle", reads_busy, last_at - first_at));
+
+    // each beat in turn: cut writes refused while one waits, accepted once the last is taken
+    waiting = 0;
+    while (open_events.size() > 0 || vertex_half) begin
+      write_expect(A_IP_CUT, 32'h3F80_0000, SLVERR);
+      status_expect(32'h0, ~STATUS_EVENTS_MASK);
+      start_polling();
+      wait_clk(20);
+      release_one_beat();
+      wait_clk(40);
+      stop_polling();
+      empty_at = (open_events.size() > 0 || vertex_half) ? 0.0 : output_taken_at;
+      judge_polled_idle(empty_at, $sformatf("beat %0d taken", waiting), reads_busy, reads_idle);
+      waiting++;
+    end
+    if (reads_idle == 0) begin
+      fail("no idle read after the last beat was taken");
+    end
+    note($sformatf("%0d beats taken one at a time, a cut write refused before each", waiting));
+    wait_clk(IDLE_SETTLE_CYCLES);
+    write_expect(A_IP_CUT, shadow_ip_cut, OKAY);
+    check_status_drained();
+
+    // The status reads sample once a round trip. Shift the end of the event by one clk cycle
+    // at a time against them, so that some read samples each cycle after the event's last
+    // beat, with the records held and then let go.
+    note($sformatf("end of event swept over %0d clk cycles against the status reads", SWEEP_DELAYS));
+    for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
+      if (delay == SWEEP_DELAYS / 2) begin
+        write_expect(A_VTX_CUT, FP_MINUS_INF, OKAY);
+      end
+      send_held_event(short_case, target, delay);
+      wait_output_held(40);
+      release_output(empty_at);
+      wait_clk(80);
+      stop_polling();
+      judge_polled_idle(empty_at, $sformatf("end of event delayed %0d cycles", delay), reads_busy, reads_idle);
+      if (reads_idle == 0 || reads_busy == 0) begin
+        fail($sformatf("end of event delayed %0d cycles: %0d reads without idle and %0d with it", delay, reads_busy,
+                       reads_idle));
+      end
+    end
+    note($sformatf("the last sweep step took %0d reads without idle and %0d with it", reads_busy, reads_idle));
+    write_expect(A_VTX_CUT, cases[short_case].vtx_cut, OKAY);
+    check_registers();
+    check_status_drained();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // First access after a core reset
+
+  localparam logic [31:0] RESET_PROBE_CUT = 32'h3F80_0000;
+
+  // a cut write as the first access after a core reset, judged by when the reset record left
+  task automatic first_cut_write(output transfer_t result);
+    csr_write(A_IP_CUT, RESET_PROBE_CUT, 4'hF, result);
+    if (!result.done || (result.resp !== OKAY && result.resp !== SLVERR)) begin
+      fail($sformatf("first cut write after the core reset: response %b", result.resp));
+    end
+    check_reopen(result);
+    judge_reset_record(result, result.resp === OKAY, "a cut write");
+    if (result.resp === OKAY) begin
+      update_shadow(A_IP_CUT, RESET_PROBE_CUT);
+    end
+  endtask
+
+  // after the reset record has been taken: status 0x5 and cut writes accepted
+  task automatic check_record_taken();
+    wait_reset_record();
+    wait_clk(IDLE_SETTLE_CYCLES);
+    status_expect(32'h5);
+    write_expect(A_IP_CUT, RESET_PROBE_CUT, OKAY);
+    check_registers();
+  endtask
+
+  task automatic test_reset_first_access();
+    transfer_t result;
+    int waiting_reads;
+    int taken_reads;
+
+    // vtx_tready low: status first, then a cut write, while the reset record waits
+    note("vtx_tready low, status read first");
+    sink_hold = 1'b1;
+    core_reset();
+    read_first(A_STATUS, 32'h4, "the core reset with vtx_tready low", result);
+    check_reopen(result);
+    write_expect(A_IP_CUT, RESET_PROBE_CUT, SLVERR);
+    wait_clk(500);
+    status_expect(32'h4);
+    check_registers();
+    sink_hold = 1'b0;
+    check_record_taken();
+
+    // vtx_tready low: a cut write first
+    note("vtx_tready low, cut write first");
+    sink_hold = 1'b1;
+    core_reset();
+    first_cut_write(result);
+    if (result.resp !== SLVERR) begin
+      fail("cut write accepted while the reset record waits");
+    end
+    status_expect(32'h4);
+    sink_hold = 1'b0;
+    check_record_taken();
+
+    // vtx_tready high: status first, then a cut write first
+    note("vtx_tready high, status read first");
+    core_reset();
+    check_status_after_reset(result);
+    check_reopen(result);
+    note($sformatf("first status read %h", result.data));
+    check_record_taken();
+    note("vtx_tready high, cut write first");
+    core_reset();
+    first_cut_write(result);
+    note($sformatf("first cut write answered %b", result.resp));
+    check_record_taken();
+
+    // vtx_tready rising around the reopening of the AXI4-Lite side
+    note("vtx_tready rising 30 to 76 clk cycles after rst_n");
+    waiting_reads = 0;
+    taken_reads = 0;
+    for (int lag = 30; lag <= 76; lag += 2) begin
+      sink_hold = 1'b1;
+      core_reset();
+      fork
+        begin
+          wait_clk(lag);
+          sink_hold = 1'b0;
+        end
+        begin
+          if (lag % 4 == 0) begin
+            check_status_after_reset(result);
+            check_reopen(result);
+            if (result.data[S_IDLE]) begin
+              taken_reads++;
+            end else begin
+              waiting_reads++;
+            end
+          end else begin
+            first_cut_write(result);
+          end
+        end
+      join
+      check_record_taken();
+    end
+    note($sformatf("first status reads: %0d with the reset record waiting, %0d after it was taken", waiting_reads,
+                   taken_reads));
+    if (waiting_reads == 0 || taken_reads == 0) begin
+      fail("the sweep of vtx_tready did not cross the first status read");
+    end
+
+    // both resets together with vtx_tready low
+    note("both resets, vtx_tready low");
+    sink_hold = 1'b1;
+    fork
+      core_reset();
+      csr_reset(8);
+    join
+    read_first(A_STATUS, 32'h4, "both resets with vtx_tready low", result);
+    write_expect(A_IP_CUT, RESET_PROBE_CUT, SLVERR);
+    sink_hold = 1'b0;
+    check_record_taken();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   task automatic run_test();
@@ -2867,6 +3634,10 @@
       "reset_sweep": test_reset_sweep();
       "registers": test_registers();
       "stall_counter": test_stall_counter();
+      "status_dropped": test_status_dropped();
+      "dropped_clear_race": test_dropped_clear_race();
+      "output_idle": test_output_idle();
+      "reset_first_access": test_reset_first_access();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2889,6 +3660,9 @@
     end
     note("start");
     run_test();
+    if (dropped_unjudged > 0) begin
+      note($sformatf("status.dropped left out of %0d status reads while a dropped track was on its way", dropped_unjudged));
+    end
     if (!failed) begin
       note($sformatf("%0d events retired, %0d vertices, %0d core resets, %0d reset records, %0d clk cycles",
                      events_closed, vertices_received, core_resets, reset_records, clk_cycle));
--- a/tb/coulee_vtx_checker.sv
+++ b/tb/coulee_vtx_checker.sv
@@ -6,6 +6,7 @@
 bind vtx_tile_clock_gate coulee_vtx_root_gate_check u_root_gate_check (.*);
 bind vtx_feeder coulee_vtx_feeder_check u_feeder_check (.*);
 bind vtx_track_input coulee_vtx_input_check u_input_check (.*);
+bind vtx_register_block coulee_vtx_count_check u_count_check (.*);
 
 module coulee_vtx_gate_check (
   input logic CLK,
@@ -153,4 +154,34 @@
     end
   end
 
+endmodule
+
+module coulee_vtx_count_check (
+  input logic       clk,
+  input logic [8:0] count_pulse,
+  input logic [8:0] increment,
+  input logic [8:0] counter_clear
+);
+
+  localparam int DROPPED = 2;
+
+  // register with the bench
+  initial begin
+    coulee_vtx_tb.count_checks++;
+  end
+
+  // Give the bench the time of counter 2's latest count pulse, increment and clear, each taken
+  // at the edge that ends its cycle.
+  always @(posedge clk) begin
+    if (count_pulse[DROPPED] === 1'b1) begin
+      coulee_vtx_tb.drop_pulse_at = $realtime;
+    end
+    if (increment[DROPPED] === 1'b1) begin
+      coulee_vtx_tb.drop_increment_at = $realtime;
+    end
+    if (counter_clear[DROPPED] === 1'b1) begin
+      coulee_vtx_tb.drop_clear_at = $realtime;
+    end
+  end
+
 endmodule
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -5,7 +5,8 @@
 TOP_BENCH := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx2_ASAP7_75t_R.sv \
   tb/vtx_tile_reset_check.sv tb/vtx_tile_sequencer_check.sv tb/vtx_tile_result_check.sv \
   tb/vtx_tile_feed_check.sv tb/vtx_tile_checker.sv tb/coulee_vtx_checker.sv tb/coulee_vtx_tb.sv
-TOP_TESTS := workload throughput sizes errors backpressure idle_gap core_reset csr_reset reset_sweep registers
+TOP_TESTS := workload throughput sizes errors backpressure idle_gap core_reset csr_reset reset_sweep registers \
+  status_dropped dropped_clear_race output_idle reset_first_access
 TOP_PERIOD_NS := $(CORE_PERIOD_NS)
 TOP_SIM_DIR := $(BUILD)/sim/top
 
