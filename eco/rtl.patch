--- a/rtl/top/coulee_vtx.sv
+++ b/rtl/top/coulee_vtx.sv
@@ -194,6 +194,7 @@
   logic count_pair;
   logic count_retire;
   logic count_vertex;
+  logic count_stall;
 
   // Leave the scan chains to the flow
   assign scan_out = '0;
@@ -288,7 +289,7 @@
     .table_empty        (table_empty),
     .queue_empty        (queue_empty),
     .events_in_table    (events_in_table),
-    .count_pulse        ({count_vertex, count_retire, count_pair, count_resync,
+    .count_pulse        ({count_stall, count_vertex, count_retire, count_pair, count_resync,
                           count_malformed, count_dropped, count_track, count_event})
   );
 
@@ -328,7 +329,8 @@
     .count_track     (count_track),
     .count_dropped   (count_dropped),
     .count_malformed (count_malformed),
-    .count_resync    (count_resync)
+    .count_resync    (count_resync),
+    .count_stall     (count_stall)
   );
 
   vtx_event_store u_event_store (
--- a/rtl/top/vtx_register_block.sv
+++ b/rtl/top/vtx_register_block.sv
@@ -29,10 +29,12 @@
   input  logic        table_empty,
   input  logic        queue_empty,
   input  logic [6:0]  events_in_table,
-  input  logic [7:0]  count_pulse
+  input  logic [8:0]  count_pulse
 );
 
-  localparam int COUNTERS = 8;
+  localparam int COUNTERS = 9;
+  localparam int INDEXED_COUNTERS = 8;
+  localparam int STALL_COUNTER = 8;
   localparam logic [31:0] CONFIG_VALUE = {16'h5654, 8'(FIT_CONTEXTS), 8'(TILES)};
 
   localparam int SEGMENTS = 4;
@@ -45,6 +47,8 @@
   logic [5:0] word;
   logic counter_word;
   logic [2:0] counter_index;
+  logic stall_word;
+  logic [COUNTERS-1:0] latch_select;
   logic write_access;
   logic read_access;
   logic write_legal;
@@ -58,6 +62,7 @@
     word <= access_address[7:2];
     counter_word <= (access_address[7:2] >= 6'd8) && (access_address[7:2] < 6'd24);
     counter_index <= 3'((access_address[7:2] - 6'd8) >> 1);
+    stall_word <= access_address[7:3] == 5'd12;
   end
 
   assign write_access = access_valid & access_write;
@@ -171,11 +176,19 @@
       end
     end
 
+    // Select the counter's words
+    // The stall counter is decoded on its own, which leaves the logic of counters 0 to 7 as it was.
+    if (k < INDEXED_COUNTERS) begin : g_indexed
+      assign latch_select[k] = counter_word & (counter_index == 3'(k));
+    end else begin : g_stall
+      assign latch_select[k] = stall_word;
+    end
+
     // Latch the high word on a low-word read, kept across a clear
     always_ff @(posedge clk) begin
       if (latch_clear[k]) begin
         high_latch[k] <= 32'd0;
-      end else if (read_access && counter_word && !word[0] && counter_index == 3'(k)) begin
+      end else if (read_access && latch_select[k] && !word[0]) begin
         high_latch[k] <= counter[k][63:32];
       end
     end
@@ -198,6 +211,8 @@
         access_error <= ~write_legal;
       end else if (counter_word) begin
         access_read_data <= word[0] ? high_latch[counter_index] : counter[counter_index][31:0];
+      end else if (stall_word) begin
+        access_read_data <= word[0] ? high_latch[STALL_COUNTER] : counter[STALL_COUNTER][31:0];
       end else begin
         case (word)
           6'd0: access_read_data <= {30'd0, resync, enable};
--- a/rtl/top/vtx_track_input.sv
+++ b/rtl/top/vtx_track_input.sv
@@ -40,7 +40,8 @@
   output logic         count_track,
   output logic         count_dropped,
   output logic         count_malformed,
-  output logic         count_resync
+  output logic         count_resync,
+  output logic         count_stall
 );
 
   logic [127:0] entry_data [2];
@@ -110,6 +111,8 @@
   logic pass_now;
   logic [8:0] passing;
   logic [14:0] pairs;
+  logic offered;
+  logic refused;
 
   // Accept beats into a two-entry skid buffer straight from the pins
   assign push = trk_tvalid & trk_tready;
@@ -342,6 +345,14 @@
   assign count_malformed = partial_end;
   assign count_resync = pop & discard;
 
+  // Copy the handshake pins for the stall count, so that the count starts from flops
+  always_ff @(posedge clk) begin
+    offered <= trk_tvalid;
+    refused <= ~trk_tready;
+  end
+
+  assign count_stall = offered & refused;
+
   assign input_idle = ~pin_partial & (entry_count == 2'd0) & ~event_open & ~stage_track & ~stage_end & ~cut_track & ~cut_end;
 
 endmodule
