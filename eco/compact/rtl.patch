--- a/rtl/top/coulee_vtx.sv
+++ b/rtl/top/coulee_vtx.sv
@@ -195,6 +195,7 @@
   logic count_retire;
   logic count_vertex;
   logic count_stall;
+  logic output_empty;
 
   // Leave the scan chains to the flow
   assign scan_out = '0;
@@ -288,6 +289,7 @@
     .builder_idle       (builder_idle & feeder_idle),
     .table_empty        (table_empty),
     .queue_empty        (queue_empty),
+    .output_empty       (output_empty),
     .events_in_table    (events_in_table),
     .count_pulse        ({count_stall, count_vertex, count_retire, count_pair, count_resync,
                           count_malformed, count_dropped, count_track, count_event})
@@ -588,7 +590,8 @@
     .vtx_tdata     (vtx_tdata),
     .vtx_tvalid    (vtx_tvalid),
     .vtx_tlast     (vtx_tlast),
-    .vtx_tready    (vtx_tready)
+    .vtx_tready    (vtx_tready),
+    .output_empty  (output_empty)
   );
 
 endmodule
--- a/rtl/top/vtx_output.sv
+++ b/rtl/top/vtx_output.sv
@@ -18,7 +18,9 @@
   output logic [127:0] vtx_tdata,
   output logic         vtx_tvalid,
   output logic         vtx_tlast,
-  input  logic         vtx_tready
+  input  logic         vtx_tready,
+
+  output logic         output_empty
 );
 
   logic reset_pending;
@@ -117,4 +119,7 @@
     end
   end
 
+  // No beat in the buffer or the port register
+  assign output_empty = (fifo_count == 2'd0) & ~vtx_tvalid;
+
 endmodule
--- a/rtl/top/vtx_register_block.sv
+++ b/rtl/top/vtx_register_block.sv
@@ -28,6 +28,7 @@
   input  logic        builder_idle,
   input  logic        table_empty,
   input  logic        queue_empty,
+  input  logic        output_empty,
   input  logic [6:0]  events_in_table,
   input  logic [8:0]  count_pulse
 );
@@ -35,6 +36,7 @@
   localparam int COUNTERS = 9;
   localparam int INDEXED_COUNTERS = 8;
   localparam int STALL_COUNTER = 8;
+  localparam int DROP_COUNTER = 2;
   localparam logic [31:0] CONFIG_VALUE = {16'h5654, 8'(FIT_CONTEXTS), 8'(TILES)};
 
   localparam int SEGMENTS = 4;
@@ -44,6 +46,7 @@
   logic [31:0] high_latch [COUNTERS];
   logic [COUNTERS-1:0] increment;
   logic idle;
+  logic dropped;
   logic [5:0] word;
   logic counter_word;
   logic [2:0] counter_index;
@@ -82,7 +85,7 @@
     if (core_rst) begin
       idle <= 1'b0;
     end else begin
-      idle <= ~accepting & input_idle & store_empty & builder_idle & table_empty & queue_empty;
+      idle <= ~accepting & input_idle & store_empty & builder_idle & table_empty & queue_empty & output_empty;
     end
   end
 
@@ -146,6 +149,17 @@
     end
   end
 
+  // Hold a drop until counter 2 is cleared
+  // The flag takes the counter's registered pulse and clear, so that it reads 1 exactly
+  // when counter 2 is not 0.
+  always_ff @(posedge clk) begin
+    if (counter_clear[DROP_COUNTER]) begin
+      dropped <= 1'b0;
+    end else if (increment[DROP_COUNTER]) begin
+      dropped <= 1'b1;
+    end
+  end
+
   // Count in 16-bit segments. A flag marks each full segment, so every carry starts from flops.
   for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
     for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
@@ -216,7 +230,7 @@
       end else begin
         case (word)
           6'd0: access_read_data <= {30'd0, resync, enable};
-          6'd1: access_read_data <= {16'd0, 1'd0, events_in_table, 5'd0, resync, accepting, idle};
+          6'd1: access_read_data <= {16'd0, 1'd0, events_in_table, 4'd0, dropped, resync, accepting, idle};
           6'd2: access_read_data <= ip_chi2_cut;
           6'd3: access_read_data <= vtx_chi2_cut;
           6'd4: access_read_data <= min_r2_cut;
