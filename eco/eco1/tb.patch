--- a/tb/topk_tb_pkg.sv
+++ b/tb/topk_tb_pkg.sv
@@ -13,7 +13,7 @@
 
   localparam logic [31:0] CONFIG_RESET = 32'h0001_01FF;
   localparam logic [15:0] ID_MARK = 16'h544B;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // STATUS fields
   localparam int COUNT_VALID_BIT = 2;
--- a/tb/topk_tb.sv
+++ b/tb/topk_tb.sv
@@ -108,6 +108,7 @@
   // Run state
   string test_name;
   bit failed;
+  bit streaming;
   bit judge_core;
   bit judge_ring;
   bit judge_tap;
@@ -1169,13 +1170,13 @@
     note("unmapped addresses and ERR_ADDR");
     for (int addr = 5; addr < 16; addr++) begin
       ring_read(4'(addr), value);
-      expect_errors(32'(1 << ERR_ADDR_BIT), $sformatf("read of address %0d", addr));
+      expect_errors(0, $sformatf("read of address %0d", addr));
       ring_write(4'(addr), $urandom);
       expect_errors(32'(1 << ERR_ADDR_BIT), $sformatf("write of address %0d", addr));
     end
 
     note("W1C clears only the flags written");
-    ring_read(4'd9, value);
+    ring_write(4'd9, $urandom);
     ring_write(REG_CONFIG, 32'd0);
     read_status(status);
     if ((status & ERR_MASK) != ((1 << ERR_ADDR_BIT) | (1 << ERR_K_BIT))) fail($sformatf("STATUS %h with two flags set", status));
@@ -1825,7 +1826,7 @@
 
     note("access in the first ring cycles after a minimum ring reset");
     ring_write(REG_CONFIG, config_word(33, 1'b0));
-    ring_read(4'd7, value);
+    ring_write(4'd7, $urandom);
     fork
       pulse_ring_reset(RING_RESET_CYCLES);
       begin
@@ -2135,12 +2136,195 @@
     ring_cycles(12);
   endtask
 
+  // Unused addresses
+
+  // Keep eight full beats queued, so that the driver offers a beat in every core cycle
+  task automatic stream_rows();
+    beat_t beat;
+    beat.keep = '1;
+    beat.last = 1'b0;
+    while (streaming) begin
+      while (beat_queue.size() < 8) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          beat.data[64*lane +: 64] = {pick_key(0), next_rowid[31:0]};
+          next_rowid++;
+        end
+        beat_queue.push_back(beat);
+      end
+      @(negedge core_clk);
+    end
+
+    // End the query on the last queued beat
+    beat = beat_queue.pop_back();
+    beat.last = 1'b1;
+    beat_queue.push_back(beat);
+  endtask
+
+  function automatic frame_t other_node_frame(input bit write, input logic [3:0] addr);
+    frame_t frame;
+    frame = ring_frame(write, addr, $urandom);
+    frame.node = RING_ID ^ 4'(1 + $urandom_range(14));
+    return frame;
+  endfunction
+
+  function automatic frame_t invalid_frame(input bit write, input logic [3:0] addr);
+    frame_t frame;
+    frame = ring_frame(write, addr, $urandom);
+    frame.valid = 1'b0;
+    return frame;
+  endfunction
+
+  // Send the frames in back-to-back ring cycles and collect their answers
+  task automatic ring_burst(input frame_t frames[$], output frame_t answers[$]);
+    int tickets[$];
+    frame_t answer;
+    answers.delete();
+    foreach (frames[i]) begin
+      int ticket;
+      ring_send(frames[i], ticket);
+      tickets.push_back(ticket);
+    end
+    foreach (tickets[i]) begin
+      ring_wait(tickets[i], answer);
+      answers.push_back(answer);
+    end
+  endtask
+
+  task automatic check_passed(input frame_t sent, input frame_t answer, input string why);
+    if (answer != sent) fail($sformatf("%s: frame %h left as %h", why, sent, answer));
+  endtask
+
+  task automatic check_write_served(input frame_t sent, input frame_t answer, input string why);
+    frame_t expected;
+    expected = sent;
+    expected.ack = 1'b1;
+    if (answer != expected) fail($sformatf("%s: write frame %h left as %h", why, sent, answer));
+  endtask
+
+  task automatic check_unused_read(input frame_t sent, input frame_t answer, input string why);
+    if (!answer.valid || !answer.ack || answer.write || answer.node != RING_ID || answer.addr != sent.addr) begin
+      fail($sformatf("%s: read frame %h was not served, left as %h", why, sent, answer));
+    end
+    if (answer.data != 0) fail($sformatf("%s: read returns %h", why, answer.data));
+  endtask
+
+  task automatic check_flags(input frame_t answer, input logic [31:0] flags, input logic [1:0] state, input string why);
+    if (!answer.valid || !answer.ack) fail($sformatf("%s: STATUS read was not served", why));
+    if ((answer.data & ERR_MASK) != flags) fail($sformatf("%s: STATUS %h, error flags %h expected", why, answer.data, flags));
+    if (answer.data[1:0] != state) fail($sformatf("%s: STATE reads %s, %s expected", why, state_name(answer.data[1:0]), state_name(state)));
+  endtask
+
+  task automatic test_unused_addresses();
+    localparam int K = 16;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] kept;
+    logic [31:0] clear;
+    longint first_cycle;
+    longint first_beat;
+    frame_t frames[$];
+    frame_t answers[$];
+    string why;
+
+    note("ERR_K set before the query, ERR_START during it");
+    ring_write(REG_CONFIG, config_word(0, 1'b1));
+    configure(K, 1'b1);
+    begin_query(K, 1'b1);
+    ingress_gap_pct = 0;
+    egress_ready_pct = 100;
+    streaming = 1'b1;
+    fork
+      stream_rows();
+    join_none
+    start_query();
+    wait_query_beats(64);
+    start_query();
+    kept = (1 << ERR_K_BIT) | (1 << ERR_START_BIT);
+    read_status(status);
+    if ((status & ERR_MASK) != kept || status[1:0] != STATE_BUSY) fail($sformatf("STATUS %h before the sweep", status));
+    first_cycle = core_cycle;
+    first_beat = beats_taken;
+
+    note("reads of addresses 5 to 15 amid other frames while rows stream in");
+    for (int addr = 5; addr < 16; addr++) begin
+      why = $sformatf("read of address %0d in mid-traffic", addr);
+      frames = '{junk_frame(),
+                 other_node_frame(1'b1, 4'(addr)),
+                 invalid_frame(1'b1, 4'(addr)),
+                 ring_frame(1'b0, 4'(addr), $urandom | 32'h1),
+                 ring_frame(1'b0, REG_STATUS, $urandom),
+                 other_node_frame(1'b0, 4'(addr)),
+                 ring_frame(1'b0, REG_CONFIG, $urandom),
+                 junk_frame(),
+                 ring_frame(1'b0, REG_STATUS, $urandom)};
+      ring_burst(frames, answers);
+      check_passed(frames[0], answers[0], why);
+      check_passed(frames[1], answers[1], why);
+      check_passed(frames[2], answers[2], why);
+      check_unused_read(frames[3], answers[3], why);
+      check_flags(answers[4], kept, STATE_BUSY, $sformatf("%s, next frame", why));
+      check_passed(frames[5], answers[5], why);
+      if (answers[6].data != config_word(K, 1'b1)) fail($sformatf("%s: CONFIG reads %h", why, answers[6].data));
+      check_passed(frames[7], answers[7], why);
+      check_flags(answers[8], kept, STATE_BUSY, $sformatf("%s, five frames later", why));
+    end
+
+    note("writes of addresses 5 to 15 set ERR_ADDR, W1C clears only ERR_ADDR");
+    for (int addr = 5; addr < 16; addr++) begin
+      why = $sformatf("write of address %0d in mid-traffic", addr);
+      clear = 32'(1 << ERR_ADDR_BIT) | (addr % 2 ? 32'h0000_00F7 : 32'd0);
+      frames = '{ring_frame(1'b1, 4'(addr), $urandom),
+                 ring_frame(1'b0, REG_STATUS, $urandom),
+                 other_node_frame(1'b1, REG_STATUS),
+                 ring_frame(1'b0, 4'(addr), $urandom | 32'h1),
+                 ring_frame(1'b0, REG_STATUS, $urandom),
+                 ring_frame(1'b1, REG_STATUS, clear),
+                 ring_frame(1'b0, REG_STATUS, $urandom),
+                 junk_frame(),
+                 ring_frame(1'b0, REG_STATUS, $urandom)};
+      frames[2].data = ERR_MASK;
+      ring_burst(frames, answers);
+      check_write_served(frames[0], answers[0], why);
+      check_flags(answers[1], kept | (1 << ERR_ADDR_BIT), STATE_BUSY, $sformatf("%s, next frame", why));
+      check_passed(frames[2], answers[2], why);
+      check_unused_read(frames[3], answers[3], $sformatf("%s, read with ERR_ADDR set", why));
+      check_flags(answers[4], kept | (1 << ERR_ADDR_BIT), STATE_BUSY, $sformatf("%s, after a read", why));
+      check_write_served(frames[5], answers[5], $sformatf("%s, W1C", why));
+      check_flags(answers[6], kept, STATE_BUSY, $sformatf("%s, W1C of ERR_ADDR", why));
+      check_flags(answers[8], kept, STATE_BUSY, $sformatf("%s, three frames after W1C", why));
+    end
+
+    note($sformatf("%0d beats taken in %0d core cycles of ring traffic", beats_taken - first_beat, core_cycle - first_cycle));
+    if (ingress_mode != IN_OPEN || beats_taken == first_beat) fail("rows did not stream during the ring traffic");
+    streaming = 1'b0;
+    wait_result(20000, "query beside the sweep");
+    check_result("query beside the sweep");
+    check_count(K, "query beside the sweep");
+    expect_errors(kept, "ERR_K and ERR_START through the sweep");
+
+    note("reads of every unused address back to back, in DONE");
+    frames.delete();
+    for (int addr = 5; addr < 16; addr++) frames.push_back(ring_frame(1'b0, 4'(addr), $urandom | 32'h1));
+    frames.push_back(ring_frame(1'b0, REG_STATUS, $urandom));
+    ring_burst(frames, answers);
+    for (int i = 0; i < 11; i++) check_unused_read(frames[i], answers[i], $sformatf("read of address %0d in DONE", i + 5));
+    check_flags(answers[11], 0, STATE_DONE, "eleven unused reads in DONE");
+
+    note("ID");
+    ring_read(REG_ID, value);
+    if (value[31:16] != ID_MARK) fail($sformatf("ID reads %h, mark %h expected", value, ID_MARK));
+    if (value[15:8] != ID_VERSION) fail($sformatf("ID reads %h, version %h expected", value, ID_VERSION));
+    if (value[7:4] != 0 || value[3:0] != RING_ID) fail($sformatf("ID reads %h, ring_id %h expected", value, RING_ID));
+    expect_errors(0, "ID read");
+  endtask
+
   // Main sequence
 
   initial begin : main
     real limit_ns;
 
     failed = 1'b0;
+    streaming = 1'b0;
     judge_core = 1'b0;
     judge_ring = 1'b0;
     judge_tap = 1'b0;
@@ -2215,6 +2399,7 @@
       "ring_reset": limit_ns = 30000.0;
       "mbist_resets": limit_ns = 400000.0;
       "resets_together": limit_ns = 60000.0;
+      "unused_addresses": limit_ns = 30000.0;
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
         $finish;
@@ -2242,6 +2427,7 @@
       "state_reads": test_state_reads();
       "ring_reset": test_ring_reset();
       "mbist_resets": test_mbist_resets();
+      "unused_addresses": test_unused_addresses();
       default: test_resets_together();
     endcase
 
