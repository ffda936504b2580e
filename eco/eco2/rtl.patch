--- a/rtl/topk_tap.sv
+++ b/rtl/topk_tap.sv
@@ -195,8 +195,6 @@
     if (!trst_n) begin
       request <= REQUEST_IDLE;
       aborted <= 1'b0;
-      mbist_inject <= 1'b0;
-      mbist_macro <= '0;
     end else begin
       case (request)
         REQUEST_IDLE: begin
@@ -204,8 +202,6 @@
             aborted <= abort_seen;
             if (!abort_seen) begin
               request <= REQUEST_RAISED;
-              mbist_inject <= dr[1];
-              mbist_macro <= dr[5:2];
             end
           end
         end
@@ -231,6 +227,16 @@
 
   assign mbist_req = request[0];
 
+  // Hold INJECT and MACRO from the raise of the request
+  // They are left out of the TAP reset, because the core can accept a request that
+  // its synchronizer took just before tap_trst_n fell, and it then reads them.
+  always_ff @(posedge tck) begin
+    if (request == REQUEST_IDLE && start_write && !busy && !abort_seen) begin
+      mbist_inject <= dr[1];
+      mbist_macro <= dr[5:2];
+    end
+  end
+
   // Drive TDO on the falling edge, low outside the shift states
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
