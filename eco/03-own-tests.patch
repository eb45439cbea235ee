diff -ru a/tests/reset_x/reset_x_tb.v b/tests/reset_x/reset_x_tb.v
--- a/tests/reset_x/reset_x_tb.v
+++ b/tests/reset_x/reset_x_tb.v
@@ -6,7 +6,7 @@
 
   localparam real CORE_HALF = 0.444;
   localparam [31:0] ID_VALUE = 32'h4C435052;
-  localparam [31:0] IDCODE_VALUE = 32'h1C9A0001;
+  localparam [31:0] IDCODE_VALUE = 32'h2C9A0001;
   localparam [3:0] IR_IDCODE = 4'b0001;
 
   // read the options
@@ -278,7 +278,8 @@
     end
   endtask
 
-  // read ID and STATUS over APB
+  // read ID, PHASE and STATUS over APB
+  // PHASE is read ahead of STATUS, whose handshake loads it.
   task check_apb;
     reg [31:0] value;
     reg        error_response;
@@ -290,6 +291,13 @@
       end else begin
         $display("reset_x: %0.3f ns: ID reads %h", $realtime, value);
       end
+      apb_read(12'h02C, value, error_response);
+      if ((value !== 32'd0) || (error_response !== 1'b0)) begin
+        $display("reset_x: FAIL PHASE reads %h with PSLVERR %b", value, error_response);
+        note_error;
+      end else begin
+        $display("reset_x: %0.3f ns: PHASE reads %h", $realtime, value);
+      end
       apb_read(12'h024, value, error_response);
       if ((^value === 1'bx) || (error_response !== 1'b0)) begin
         $display("reset_x: FAIL STATUS reads %h with PSLVERR %b", value, error_response);
