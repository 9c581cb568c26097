--- a/rtl/top/vtx_csr_slave.sv
+++ b/rtl/top/vtx_csr_slave.sv
@@ -123,6 +123,16 @@
       csr_rvalid <= 1'b0;
       request <= 1'b0;
     end else begin
+      // Hold the request and the responses low outside their own states, since a power-up
+      // state can leave them high with no transfer behind them
+      if (state != S_WAIT_ACK) begin
+        request <= 1'b0;
+      end
+      if (state != S_RESPOND) begin
+        csr_bvalid <= 1'b0;
+        csr_rvalid <= 1'b0;
+      end
+
       case (state)
         S_DRAIN: begin
           if (quiet_count == 2'd3 && !acknowledge_sync) begin
@@ -139,14 +149,16 @@
             state <= S_ACCEPT_READ;
           end
         end
+        // Go on only if the valids were still high at the handshake edge, since a master
+        // drops them without a handshake when it is reset
         S_ACCEPT_WRITE: begin
           csr_awready <= 1'b0;
           csr_wready <= 1'b0;
-          state <= S_LAUNCH;
+          state <= (csr_awvalid && csr_wvalid) ? S_LAUNCH : S_IDLE;
         end
         S_ACCEPT_READ: begin
           csr_arready <= 1'b0;
-          state <= S_LAUNCH;
+          state <= csr_arvalid ? S_LAUNCH : S_IDLE;
         end
         S_LAUNCH: begin
           request <= 1'b1;
@@ -160,8 +172,9 @@
             state <= S_RESPOND;
           end
         end
+        // Leave also with no response up, which only a power-up state gives
         S_RESPOND: begin
-          if ((csr_bvalid && csr_bready) || (csr_rvalid && csr_rready)) begin
+          if ((csr_bvalid && csr_bready) || (csr_rvalid && csr_rready) || !(csr_bvalid || csr_rvalid)) begin
             csr_bvalid <= 1'b0;
             csr_rvalid <= 1'b0;
             state <= S_DRAIN;
@@ -171,6 +184,13 @@
           state <= S_DRAIN;
         end
       endcase
+
+      // Close the AXI4-Lite side while rst_n is low, whatever state power-up left
+      if (!core_pin_sync_n) begin
+        csr_awready <= 1'b0;
+        csr_wready <= 1'b0;
+        csr_arready <= 1'b0;
+      end
     end
   end
 
