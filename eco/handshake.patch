diff --git a/rtl/sr_apb_slave.sv b/rtl/sr_apb_slave.sv
index ef3f5b4..986e72f 100644
--- a/rtl/sr_apb_slave.sv
+++ b/rtl/sr_apb_slave.sv
@@ -47,6 +47,7 @@ module sr_apb_slave (
   logic        core_alive;
   logic        core_up;
   logic        load;
+  logic        request_closed;
 
   // Clock gates
   sr_clock_gate u_control_gate (
@@ -101,7 +102,13 @@ module sr_apb_slave (
 
   // Request payload
   // Hold the payload through an APB reset, because the core may still be reading it
-  assign load = apb_rst_n & (state == IDLE) & psel & core_up & ~ack_synced;
+  assign load = apb_rst_n & (state == IDLE) & psel & core_up & ~request & ~ack_synced;
+
+  // Hold every raised request until the core acknowledges it, since a core that has not yet
+  // taken its own reset can still answer it at a slower core clock. Drop it unanswered only
+  // while both domains are in reset and the core has cleared its ready flag, which sets the
+  // request at power-up.
+  assign request_closed = ack_synced | (~core_alive & ~core_ready_synced);
 
   always_ff @(posedge payload_clk) begin
     request_write <= pwrite;
@@ -114,11 +121,17 @@ module sr_apb_slave (
   always_ff @(posedge control_clk) begin
     if (!apb_rst_n) begin
       state <= IDLE;
-      request <= 1'b0;
+      if (request_closed) begin
+        request <= 1'b0;
+      end
       completion <= 1'b0;
       completion_error <= 1'b0;
       read_data <= '0;
     end else begin
+      if (ack_synced) begin
+        request <= 1'b0;
+      end
+
       case (state)
         IDLE: begin
           if (psel && !core_up) begin
@@ -134,12 +147,10 @@ module sr_apb_slave (
         WAIT: begin
           if (!core_up) begin
             state <= DONE;
-            request <= 1'b0;
             completion <= 1'b1;
             completion_error <= 1'b1;
           end else if (ack_synced) begin
             state <= DONE;
-            request <= 1'b0;
             completion <= 1'b1;
             completion_error <= response_error;
             if (!request_write && !response_error) begin
@@ -176,11 +187,14 @@ module sr_apb_slave (
 
   // Handshake rules
   request_held : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
-    !$past(request && core_up && !ack_synced) || request);
+    !$past(request && !ack_synced) || request);
 
   request_raised : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
     !(request && !$past(request)) || $past(core_up && !ack_synced && apb_rst_n));
 
+  request_dropped : assert property (@(posedge clk_apb) disable iff (!reset_seen)
+    !(!request && $past(request)) || $past(request_closed));
+
   payload_stable : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
     !(request && $past(request)) || {request_write, request_address, request_wdata, request_strobe} == $past({request_write, request_address, request_wdata, request_strobe}));
 `endif
diff --git a/rtl/sr_config_bridge.sv b/rtl/sr_config_bridge.sv
index 4f57b0a..c1742f3 100644
--- a/rtl/sr_config_bridge.sv
+++ b/rtl/sr_config_bridge.sv
@@ -52,6 +52,7 @@ module sr_config_bridge #(
   logic          capture_clk;
   logic          request_synced;
   logic          take;
+  logic          flush;
   logic          capture;
 
   logic          is_register;
@@ -119,6 +120,10 @@ module sr_config_bridge #(
 
   assign take = (state == IDLE) & core_ready & request_synced;
 
+  // Answer a request left open over a core reset with an error and without any access, because
+  // it may have been served in part. The APB side takes no read data with an error.
+  assign flush = (state == IDLE) & ~core_ready & request_synced & ~ack;
+
   // A table access is refused while BUSY is set in the cycle in which the request is taken
   always_comb begin
     access_error = 1'b1;
@@ -185,7 +190,7 @@ module sr_config_bridge #(
   end
 
   // Captured operands and response
-  assign capture = take | (state == LEAF_MERGE);
+  assign capture = take | flush | (state == LEAF_MERGE);
 
   always_ff @(posedge capture_clk) begin
     if (take) begin
@@ -206,16 +211,21 @@ module sr_config_bridge #(
       end
     end else begin
       merged_word <= word_merged;
-      response_error <= 1'b0;
+      response_error <= flush;
       response_rdata <= operation_write ? 32'b0 : word_current;
     end
   end
 
   // Request sequencing
   always_ff @(posedge control_clk) begin
+    // Release the acknowledge only once the request is seen low, in reset too, so that the APB
+    // side never takes a fall caused by a core reset for the end of the handshake
+    if (!request_synced) begin
+      ack <= 1'b0;
+    end
+
     if (!core_rst_n) begin
       state <= IDLE;
-      ack <= 1'b0;
       core_ready <= 1'b0;
       node_write <= '0;
       leaf_request <= '0;
@@ -237,7 +247,7 @@ module sr_config_bridge #(
           if (start_leaf) begin
             state <= LEAF_ISSUED;
             leaf_request <= NUM_TREES'(1) << leaf_tree;
-          end else if (take) begin
+          end else if (take || flush) begin
             state <= RESPOND;
             ack <= 1'b1;
             if (start_node_write) begin
@@ -287,9 +297,9 @@ module sr_config_bridge #(
 
   // Handshake rules
   ack_after_take : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
-    !(ack && !$past(ack)) || $past(take || state == LEAF_MERGE));
+    !(ack && !$past(ack)) || $past(take || flush || state == LEAF_MERGE));
 
-  ack_released : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
+  ack_released : assert property (@(posedge clk_always) disable iff (!reset_seen)
     !(!ack && $past(ack)) || !$past(request_synced));
 
   take_when_ready : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
