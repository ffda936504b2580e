--- a/tb/topk_tb.sv
+++ b/tb/topk_tb.sv
@@ -2318,6 +2318,108 @@
     expect_errors(0, "ID read");
   endtask
 
+  // TAP reset just after an MBIST request
+
+  task automatic test_trst_after_request();
+    localparam int LAST_DELAY_PS = 4000;
+    localparam int STEP_PS = 100;
+    localparam int STATUS_WAIT_CYCLES = 1611;
+    localparam logic [15:0] LAST_RESULT = 16'h0101;
+    localparam logic [15:0] REQUESTED_RESULT = 16'h0041;
+    localparam logic [15:0] CLEAN_RESULT = 16'h0003;
+    logic [15:0] bist;
+    realtime edge_ns;
+    realtime low_ns;
+    int hold_cycles;
+    int trial;
+    int no_run;
+    int requested_run;
+    int clean_run;
+    int other_status;
+    string outcome;
+
+    test_mode = 1'b1;
+    ring_cycles(4);
+    trial = 0;
+    no_run = 0;
+    requested_run = 0;
+    clean_run = 0;
+    other_status = 0;
+
+    note($sformatf("tap_trst_n falls 0 to %0.1f ns after the request edge, in steps of %0.1f ns", LAST_DELAY_PS / 1000.0, STEP_PS / 1000.0));
+    for (int delay_ps = 0; delay_ps <= LAST_DELAY_PS; delay_ps += STEP_PS) begin
+      hold_cycles = TAP_RESET_CYCLES + trial % 3;
+
+      // Leave the result of a run with macro 6 failed
+      mbist_run(1'b1, 6, 20, $sformatf("trial %0d, run before the request", trial));
+      mbist_read(bist);
+      if (bist != LAST_RESULT) fail($sformatf("trial %0d: MBIST_STATUS %h before the request, %h expected", trial, bist, LAST_RESULT));
+
+      // Request macro 4 and reset the TAP just after the request rises
+      // Drive the fall at a set time after the edge that leaves Update-DR rather than
+      // on a TCK edge, so that it lands among the first core edges that sample the request.
+      fork
+        mbist_request(1'b1, 4);
+        begin
+          @(tap_updated);
+          @(posedge tap_tck);
+          edge_ns = $realtime;
+          if (delay_ps != 0) #(delay_ps / 1000.0);
+          tap_tms = 1'b1;
+          tap_trst_n = 1'b0;
+          low_ns = $realtime;
+          repeat (hold_cycles + 1) @(negedge tap_tck);
+          tap_trst_n = 1'b1;
+          low_ns = $realtime - low_ns;
+        end
+      join
+      tap_ir_now = IR_IDCODE;
+      tap_at_reset = 1'b1;
+      tap_ctrl_known = 1'b0;
+
+      // Read the status after any run has ended
+      core_cycles(STATUS_WAIT_CYCLES);
+      mbist_read(bist);
+
+      // Sort the outcome
+      case (bist)
+        LAST_RESULT: begin
+          no_run++;
+          outcome = "no run, the last result stands";
+        end
+        REQUESTED_RESULT: begin
+          requested_run++;
+          outcome = "the requested run";
+        end
+        CLEAN_RESULT: begin
+          clean_run++;
+          outcome = "wrong, a run without the injection";
+        end
+        default: begin
+          other_status++;
+          outcome = "wrong, unexpected status";
+        end
+      endcase
+      note($sformatf("trial %0d: request edge at %0.3f ns, tap_trst_n low from +%0.1f ns for %0.1f ns: MBIST_STATUS %h, %s",
+                     trial, edge_ns, delay_ps / 1000.0, low_ns, bist, outcome));
+      trial++;
+    end
+
+    note($sformatf("%0d trials: %0d gave %h, %0d gave %h, %0d gave %h, %0d other",
+                   trial, no_run, LAST_RESULT, requested_run, REQUESTED_RESULT, clean_run, CLEAN_RESULT, other_status));
+    if (clean_run + other_status != 0) begin
+      fail($sformatf("%0d of %0d trials gave a status other than %h or %h after a TAP reset", clean_run + other_status, trial, LAST_RESULT, REQUESTED_RESULT));
+    end
+
+    // Require both outcomes, which shows that the sweep spans the core's acceptance
+    if (no_run == 0 || requested_run == 0) begin
+      fail($sformatf("the sweep gave %0d trials without a run and %0d with one, so it missed the acceptance", no_run, requested_run));
+    end
+
+    test_mode = 1'b0;
+    ring_cycles(12);
+  endtask
+
   // Main sequence
 
   initial begin : main
@@ -2397,9 +2499,10 @@
       "core_reset_phases": limit_ns = 30000.0;
       "state_reads": limit_ns = 40000.0;
       "ring_reset": limit_ns = 30000.0;
-      "mbist_resets": limit_ns = 400000.0;
+      "mbist_resets": limit_ns = 800000.0;
       "resets_together": limit_ns = 60000.0;
       "unused_addresses": limit_ns = 30000.0;
+      "trst_after_request": limit_ns = 400000.0;
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
         $finish;
@@ -2426,8 +2529,12 @@
       "core_reset_phases": test_core_reset_phases();
       "state_reads": test_state_reads();
       "ring_reset": test_ring_reset();
-      "mbist_resets": test_mbist_resets();
+      "mbist_resets": begin
+        test_mbist_resets();
+        test_trst_after_request();
+      end
       "unused_addresses": test_unused_addresses();
+      "trst_after_request": test_trst_after_request();
       default: test_resets_together();
     endcase
 
