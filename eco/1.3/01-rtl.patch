diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -134,7 +134,7 @@
         // A transfer whose setup cycle fell in reset is taken up in its access cycle.
         IDLE: begin
           if (start) begin
-            if (handshake & ~core_in_reset) begin
+            if (handshake & ~core_reset_seen) begin
               request <= 1'b1;
               commit <= pwrite;
               state <= WAIT_ACK;
diff -ruN a/rtl/coarse_delay.v b/rtl/coarse_delay.v
--- a/rtl/coarse_delay.v
+++ b/rtl/coarse_delay.v
@@ -39,12 +39,13 @@
       in_valid <= sym_in_valid & accept;
   end
 
-  // delay valid bits in flops
+  // Delay valid bits in flops. BIST empties the line, since it overwrites the words
+  // whose valid bits would still be in flight when a run is stopped.
   reg [255:0] valid_line;
   reg         out_valid;
 
   always @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || bist_mode) begin
       valid_line <= 256'd0;
       out_valid <= 1'b0;
     end else begin
diff -ruN a/rtl/core_config.v b/rtl/core_config.v
--- a/rtl/core_config.v
+++ b/rtl/core_config.v
@@ -71,15 +71,22 @@
       fine_delay <= 28'd0;
       align_lo <= 12'd0;
       align_hi <= 12'd0;
-      weight <= 40'd0;
     end else if (request_rise & commit) begin
       lane_on <= shadow_lane_enable;
       coarse_delay <= shadow_coarse_delay;
       fine_delay <= shadow_fine_delay;
       align_lo <= shadow_align_lo;
       align_hi <= shadow_align_hi;
-      weight <= shadow_weight;
     end
   end
 
+  // Load the weight one edge later, with relock. The interpolator reads the weight one
+  // stage after the alignment, so each phase sample then takes both from one commit.
+  always @(posedge clk) begin
+    if (!rst_n)
+      weight <= 40'd0;
+    else if (relock)
+      weight <= shadow_weight;
+  end
+
 endmodule
diff -ruN a/rtl/cpr_lane.v b/rtl/cpr_lane.v
--- a/rtl/cpr_lane.v
+++ b/rtl/cpr_lane.v
@@ -96,6 +96,19 @@
     .bist_fail  (bist_fail)
   );
 
+  // Count phase samples for the first segment from the fourth edge after lane_on
+  // rises. Samples formed with the settings before the commit are still in the
+  // interpolator's four stages and the input register until then.
+  reg  [3:0] lane_on_delay;
+  wire       samples_new = lane_on_q & lane_on_delay[3];
+
+  always @(posedge clk_core) begin
+    if (!rst_n_q || !lane_on_q)
+      lane_on_delay <= 4'd0;
+    else
+      lane_on_delay <= {lane_on_delay[2:0], 1'b1};
+  end
+
   // upsample the phase
   wire [63:0] symbol_phase;
   wire        seg_valid;
@@ -104,7 +117,7 @@
     .clk         (clk_core),
     .rst_n       (rst_n_q),
     .test_mode   (test_mode),
-    .lane_on     (lane_on_q),
+    .lane_on     (samples_new),
     .phase_data  (phase_data_q),
     .phase_valid (phase_valid_q),
     .phase_out   (symbol_phase),
diff -ruN a/rtl/fine_delay.v b/rtl/fine_delay.v
--- a/rtl/fine_delay.v
+++ b/rtl/fine_delay.v
@@ -88,9 +88,10 @@
   always @(posedge clk)
     out_data <= write_slot ? read_word_q[255:128] : read_word_q[127:0];
 
-  // delay valid by the same delay + 6 cycles
+  // Delay valid by the same delay + 6 cycles. BIST empties the line, since it
+  // overwrites the words whose valid bits would still be in flight when a run is stopped.
   always @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || bist_mode) begin
       valid_line <= 128'd0;
       valid_tap <= 1'b0;
       valid_align <= 4'd0;
