diff -ru a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -24,7 +24,8 @@
   output reg        request,
   output reg        commit,
   input             acknowledge,
-  input      [5:0]  status
+  input      [5:0]  status,
+  input      [31:0] phase_snapshot
 );
 
   localparam [9:0] WORD_ID      = 10'h000;
@@ -37,6 +38,7 @@
   localparam [9:0] WORD_COMMIT  = 10'h008;
   localparam [9:0] WORD_STATUS  = 10'h009;
   localparam [9:0] WORD_EVENTS  = 10'h00A;
+  localparam [9:0] WORD_PHASE   = 10'h00B;
 
   localparam [1:0] IDLE         = 2'd0;
   localparam [1:0] WAIT_ACK     = 2'd1;
@@ -82,7 +84,7 @@
   always @(*) begin
     case (word)
       WORD_ID, WORD_CONTROL, WORD_COARSE, WORD_LANE0, WORD_LANE1, WORD_LANE2, WORD_LANE3,
-      WORD_COMMIT, WORD_STATUS, WORD_EVENTS:
+      WORD_COMMIT, WORD_STATUS, WORD_EVENTS, WORD_PHASE:
         mapped = 1'b1;
       default:
         mapped = 1'b0;
@@ -93,6 +95,7 @@
 
   // read the local registers
   reg [1:0]  events;
+  reg [31:0] phase;
   reg [31:0] read_value;
 
   always @(*) begin
@@ -105,6 +108,7 @@
       WORD_LANE2:   read_value = {6'd0, weight[29:20], 1'b0, align_hi[8:6], 1'b0, align_lo[8:6], 1'b0, fine_delay[20:14]};
       WORD_LANE3:   read_value = {6'd0, weight[39:30], 1'b0, align_hi[11:9], 1'b0, align_lo[11:9], 1'b0, fine_delay[27:21]};
       WORD_EVENTS:  read_value = {30'd0, events};
+      WORD_PHASE:   read_value = phase;
       default:      read_value = 32'd0;
     endcase
   end
@@ -226,4 +230,15 @@
     end
   end
 
+  // Copy the core's phase snapshot when the handshake that took it is acknowledged.
+  // The core changes the snapshot only on a request, and the request is low again
+  // before any later access can start, so the copy is taken from a still value. The
+  // copy is cleared while the core is in reset, like the snapshot itself.
+  always @(posedge clk) begin
+    if (!rst_n | core_in_reset)
+      phase <= 32'd0;
+    else if ((state == WAIT_ACK) & acknowledge_sync)
+      phase <= phase_snapshot;
+  end
+
 endmodule
diff -ru a/rtl/core_config.v b/rtl/core_config.v
--- a/rtl/core_config.v
+++ b/rtl/core_config.v
@@ -14,8 +14,11 @@
   input             pilot_locked,
   input      [3:0]  lane_active,
   input             coarse_active,
+  input      [15:0] lo_phase,
+  input      [15:0] hi_phase,
   output reg        acknowledge,
   output reg [5:0]  status,
+  output reg [31:0] phase_snapshot,
   output reg [3:0]  lane_on,
   output reg [5:0]  coarse_delay,
   output reg [27:0] fine_delay,
@@ -47,12 +50,15 @@
       acknowledge <= 1'b0;
       relock <= 1'b0;
       status <= 6'd0;
+      phase_snapshot <= 32'd0;
     end else begin
       request_seen <= request_sync;
       acknowledge <= request_sync & (acknowledge | request_rise);
       relock <= request_rise & commit;
-      if (request_rise)
+      if (request_rise) begin
         status <= {coarse_active, lane_active, pilot_locked};
+        phase_snapshot <= {hi_phase, lo_phase};
+      end
     end
   end
 
diff -ru a/rtl/cpr_top.v b/rtl/cpr_top.v
--- a/rtl/cpr_top.v
+++ b/rtl/cpr_top.v
@@ -161,6 +161,7 @@
   wire        commit;
   wire        acknowledge;
   wire [5:0]  status;
+  wire [31:0] phase_snapshot;
 
   apb_regs u_apb (
     .clk          (clk_apb),
@@ -184,7 +185,8 @@
     .request      (request),
     .commit       (commit),
     .acknowledge  (acknowledge),
-    .status       (status)
+    .status       (status),
+    .phase_snapshot (phase_snapshot)
   );
 
   // commit the configuration in the core
@@ -205,8 +207,11 @@
     .pilot_locked        (pilot_locked),
     .lane_active         (lane_active),
     .coarse_active       (coarse_active),
+    .lo_phase            (lo_phase[15:0]),
+    .hi_phase            (hi_phase[15:0]),
     .acknowledge         (acknowledge),
     .status              (status),
+    .phase_snapshot      (phase_snapshot),
     .lane_on             (lane_on),
     .coarse_delay        (coarse_delay),
     .fine_delay          (fine_delay),
diff -ru a/rtl/jtag_tap.v b/rtl/jtag_tap.v
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -37,7 +37,7 @@
   localparam [3:0] BIST_RESULT = 4'b0101;
   localparam [3:0] SCAN_MODE   = 4'b0110;
 
-  localparam [31:0] IDCODE_VALUE = 32'h1C9A0001;
+  localparam [31:0] IDCODE_VALUE = 32'h2C9A0001;
 
   // step the controller
   reg [3:0] state;
