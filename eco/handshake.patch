diff --git a/rtl/sr_apb_slave.sv b/rtl/sr_apb_slave.sv
index ef3f5b4..094a151 100644
--- a/rtl/sr_apb_slave.sv
+++ b/rtl/sr_apb_slave.sv
@@ -45,8 +45,10 @@ module sr_apb_slave (
   logic        ack_synced;
   logic        core_ready_synced;
   logic        core_alive;
+  logic        core_reset_seen;
   logic        core_up;
   logic        load;
+  logic        request_closed;
 
   // Clock gates
   sr_clock_gate u_control_gate (
@@ -97,11 +99,24 @@ module sr_apb_slave (
     .reset_n_sync (core_alive)
   );
 
-  assign core_up = core_ready_synced & core_alive;
+  // Keep the core down from its reset until its ready flag is seen low, since at a slow core
+  // clock the APB side's own copy of the reset can end before the core has taken it. The core
+  // holds the flag low long enough after every reset for it to be seen.
+  always_ff @(posedge control_clk) begin
+    core_reset_seen <= core_ready_synced & (core_reset_seen | ~core_alive);
+  end
+
+  assign core_up = core_ready_synced & core_alive & ~core_reset_seen;
 
   // Request payload
   // Hold the payload through an APB reset, because the core may still be reading it
-  assign load = apb_rst_n & (state == IDLE) & psel & core_up & ~ack_synced;
+  assign load = apb_rst_n & (state == IDLE) & psel & core_up & ~request & ~ack_synced;
+
+  // Hold every raised request until the core acknowledges it, since a core that has not yet
+  // taken its own reset can still answer it at a slower core clock. Drop it unanswered only
+  // while the core is in reset and has cleared its ready flag, which also sets the request at
+  // power-up.
+  assign request_closed = ack_synced | (~core_alive & ~core_ready_synced);
 
   always_ff @(posedge payload_clk) begin
     request_write <= pwrite;
@@ -112,9 +127,12 @@ module sr_apb_slave (
 
   // Transfer control
   always_ff @(posedge control_clk) begin
+    if (request_closed) begin
+      request <= 1'b0;
+    end
+
     if (!apb_rst_n) begin
       state <= IDLE;
-      request <= 1'b0;
       completion <= 1'b0;
       completion_error <= 1'b0;
       read_data <= '0;
@@ -134,12 +152,10 @@ module sr_apb_slave (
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
@@ -176,11 +192,14 @@ module sr_apb_slave (
 
   // Handshake rules
   request_held : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
-    !$past(request && core_up && !ack_synced) || request);
+    !$past(request && !request_closed) || request);
 
   request_raised : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
     !(request && !$past(request)) || $past(core_up && !ack_synced && apb_rst_n));
 
+  request_dropped : assert property (@(posedge clk_apb) disable iff (!reset_seen)
+    !(!request && $past(request)) || $past(request_closed));
+
   payload_stable : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
     !(request && $past(request)) || {request_write, request_address, request_wdata, request_strobe} == $past({request_write, request_address, request_wdata, request_strobe}));
 `endif
diff --git a/rtl/sr_config_bridge.sv b/rtl/sr_config_bridge.sv
index 4f57b0a..3f25674 100644
--- a/rtl/sr_config_bridge.sv
+++ b/rtl/sr_config_bridge.sv
@@ -52,6 +52,8 @@ module sr_config_bridge #(
   logic          capture_clk;
   logic          request_synced;
   logic          take;
+  logic          flush;
+  logic [4:0]    ready_delay;
   logic          capture;
 
   logic          is_register;
@@ -119,6 +121,10 @@ module sr_config_bridge #(
 
   assign take = (state == IDLE) & core_ready & request_synced;
 
+  // Answer a request left open over a core reset with an error and without any access, because
+  // it may have been served in part. The APB side takes no read data with an error.
+  assign flush = (state == IDLE) & ~core_ready & request_synced & ~ack;
+
   // A table access is refused while BUSY is set in the cycle in which the request is taken
   always_comb begin
     access_error = 1'b1;
@@ -185,7 +191,7 @@ module sr_config_bridge #(
   end
 
   // Captured operands and response
-  assign capture = take | (state == LEAF_MERGE);
+  assign capture = take | flush | (state == LEAF_MERGE);
 
   always_ff @(posedge capture_clk) begin
     if (take) begin
@@ -206,29 +212,42 @@ module sr_config_bridge #(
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
       leaf_write <= 1'b0;
       table_write_pending <= 1'b0;
+      ready_delay <= '0;
     end else begin
       node_write <= '0;
       leaf_request <= '0;
       leaf_write <= 1'b0;
       table_write_pending <= 1'b0;
 
+      // Hold the ready flag low for 31 cycles after reset, so that the APB side sees it low at
+      // any core clock from the specified one on. A request raised on the flag from before the
+      // reset then reaches a core that is not ready, which answers it with an error.
+      if (ready_delay != 5'd31) begin
+        ready_delay <= ready_delay + 5'd1;
+      end
+
       // Serve nothing until the request has been seen low after reset
-      if (!request_synced) begin
+      if (!request_synced && ready_delay == 5'd31) begin
         core_ready <= 1'b1;
       end
 
@@ -237,7 +256,7 @@ module sr_config_bridge #(
           if (start_leaf) begin
             state <= LEAF_ISSUED;
             leaf_request <= NUM_TREES'(1) << leaf_tree;
-          end else if (take) begin
+          end else if (take || flush) begin
             state <= RESPOND;
             ack <= 1'b1;
             if (start_node_write) begin
@@ -287,9 +306,9 @@ module sr_config_bridge #(
 
   // Handshake rules
   ack_after_take : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
-    !(ack && !$past(ack)) || $past(take || state == LEAF_MERGE));
+    !(ack && !$past(ack)) || $past(take || flush || state == LEAF_MERGE));
 
-  ack_released : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
+  ack_released : assert property (@(posedge clk_always) disable iff (!reset_seen)
     !(!ack && $past(ack)) || !$past(request_synced));
 
   take_when_ready : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
