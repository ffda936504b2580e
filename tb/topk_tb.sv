// Sawfly-TOPK top-level testbench

`timescale 1ns/1ps

module topk_tb;
  import topk_tb_pkg::*;

  localparam logic [3:0] RING_ID = 4'hA;
  localparam int IN_CLOSED = 0;
  localparam int IN_OPEN = 1;
  localparam int IN_ANY = 2;
  localparam int OUT_NONE = 0;
  localparam int OUT_EXPECT = 1;
  localparam int OUT_ANY = 2;
  localparam int KIND_JUNK = 0;
  localparam int KIND_USER = 1;
  localparam int KIND_POLL = 2;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic tap_tck;
  logic core_rst_n;
  logic ring_rst_n;
  logic tap_trst_n;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  bit clocks_running;

  // Ingress
  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;

  // Egress
  wire [511:0] m_axis_tdata;
  wire [63:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;

  // Ring
  logic [3:0] ring_id;
  logic ring_i_valid;
  logic ring_i_write;
  logic [3:0] ring_i_node;
  logic [3:0] ring_i_addr;
  logic [31:0] ring_i_data;
  logic ring_i_ack;
  wire ring_o_valid;
  wire ring_o_write;
  wire [3:0] ring_o_node;
  wire [3:0] ring_o_addr;
  wire [31:0] ring_o_data;
  wire ring_o_ack;

  // Test access port and scan
  logic tap_tms;
  logic tap_tdi;
  wire tap_tdo;
  logic test_mode;
  logic test_se;
  logic [16:0] test_si;
  wire [16:0] test_so;

  topk dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_id(ring_id),
    .ring_i_valid(ring_i_valid),
    .ring_i_write(ring_i_write),
    .ring_i_node(ring_i_node),
    .ring_i_addr(ring_i_addr),
    .ring_i_data(ring_i_data),
    .ring_i_ack(ring_i_ack),
    .ring_o_valid(ring_o_valid),
    .ring_o_write(ring_o_write),
    .ring_o_node(ring_o_node),
    .ring_o_addr(ring_o_addr),
    .ring_o_data(ring_o_data),
    .ring_o_ack(ring_o_ack),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so)
  );

  // Run state
  string test_name;
  bit failed;
  bit judge_core;
  bit judge_ring;
  bit judge_tap;
  longint core_cycle;
  int core_reset_edges;
  int next_rowid;

  topk_tb_monitor monitor (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .judge(judge_core),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid)
  );

  // Ingress state
  int ingress_mode;
  int ingress_gap_pct;
  beat_t beat_queue[$];
  bit beat_taken;
  longint beats_taken;
  int query_beats;
  logic [63:0] sent_rows[$];
  logic [63:0] stage_rows[$];
  int query_k;
  logic query_desc;

  // Egress state
  int egress_mode;
  int egress_ready_pct;
  logic [63:0] result_rows[$];
  logic [63:0] model_rows[$];
  int result_beats;
  bit result_done;
  bit egress_stalled;
  logic [511:0] stalled_data;
  logic [63:0] stalled_keep;
  logic stalled_last;

  // Ring master state
  frame_t ring_queue[$];
  frame_t ring_driven;
  int ring_driven_kind;
  bit ring_primed;
  int ring_next_ticket;
  int ring_user_driven;
  int ring_user_done;
  frame_t ring_answers[int];
  int ring_low_edges;
  int ring_high_edges;
  bit ring_sample_strict;
  bit ring_sample_dropped;
  bit poll_enable;
  bit poll_alternate;
  bit poll_next_count;
  logic [31:0] poll_data[$];
  logic [3:0] poll_addr[$];
  bit poll_served[$];

  // Test access port state
  logic [3:0] tap_ir_now;
  bit tap_at_reset;
  bit tap_ctrl_known;
  logic [7:0] tap_ctrl_last;
  event tap_updated;
  event tap_captured;

  // Directed cases and virus opening
  logic [63:0] case_words [0:8191];
  logic [31:0] opening_keys [0:510];

  // Report only the first failure, because the time step still completes after $finish
  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (%0.3f ns)", why, $realtime);
      $finish;
    end
  endtask

  task automatic note(input string what);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, what);
  endtask

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Start the clocks

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    tap_tck = 1'b0;
    clocks_running = 1'b0;
  end

  initial begin
    wait (clocks_running);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // Offset the slow clocks so that no edges line up
  initial begin
    wait (clocks_running);
    #1.3;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #3.7;
    forever begin
      #10.0 tap_tck = 1'b1;
      #10.0 tap_tck = 1'b0;
    end
  end

  // Count core cycles and reset edges

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n) begin
      if (core_reset_edges < 1000) core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
  end

  // Discard a beat taken while core_rst_n is low, which the first six edges allow
  function automatic bit core_quiet();
    return !core_rst_n;
  endfunction

  // Ingress driver

  task automatic take_beat();
    beat_t beat;
    if (beat_queue.size() == 0) return;
    beat = beat_queue.pop_front();
    beats_taken = beats_taken + 1;
    if (core_quiet()) return;
    case (ingress_mode)
      IN_OPEN: begin
        query_beats++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (beat.keep[8*lane +: 8] == 8'hFF) sent_rows.push_back(beat.data[64*lane +: 64]);
        end
        if (beat.last) begin
          ingress_mode = IN_CLOSED;
          egress_mode = OUT_EXPECT;
        end
      end
      IN_CLOSED: begin
        if (judge_core) fail("s_axis accepted a beat outside the ingest phase");
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge core_clk) begin : ingress_driver
    bit was_taken;
    was_taken = beat_taken;
    beat_taken = 1'b0;
    if (was_taken) take_beat();

    // Hold a presented beat until it is taken
    if (beat_queue.size() != 0 && ((s_axis_tvalid && !was_taken) || $urandom_range(99) >= ingress_gap_pct)) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_queue[0].data;
      s_axis_tkeep = beat_queue[0].keep;
      s_axis_tlast = beat_queue[0].last;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = random_wide();
      s_axis_tkeep = {$urandom, $urandom};
      s_axis_tlast = $urandom_range(1);
    end
    beat_taken = s_axis_tvalid && s_axis_tready;

    if (judge_core && core_rst_n && ingress_mode == IN_CLOSED && s_axis_tready) begin
      fail("s_axis_tready is high outside the ingest phase");
    end
  end

  // Egress monitor

  task automatic collect_beat();
    int rows;
    bit gap;
    if (!core_rst_n) return;
    if (egress_mode != OUT_EXPECT) begin
      if (egress_mode == OUT_NONE && judge_core) fail("m_axis sent a beat when no result was due");
      return;
    end
    rows = 0;
    gap = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] keep;
      keep = m_axis_tkeep[8*lane +: 8];
      if (keep == 8'hFF) begin
        if (gap) fail($sformatf("m_axis beat %0d has a row in lane %0d after an empty lane", result_beats, lane));
        result_rows.push_back(m_axis_tdata[64*lane +: 64]);
        rows++;
      end else if (keep == 8'h00) begin
        gap = 1'b1;
        if (m_axis_tdata[64*lane +: 64] != 64'd0) begin
          fail($sformatf("m_axis beat %0d lane %0d has no row but data %h", result_beats, lane, m_axis_tdata[64*lane +: 64]));
        end
      end else begin
        fail($sformatf("m_axis beat %0d lane %0d has TKEEP %h", result_beats, lane, keep));
      end
    end
    if (!m_axis_tlast && rows != LANES) fail($sformatf("m_axis beat %0d is not last but holds %0d rows", result_beats, rows));
    if (m_axis_tlast && rows == 0 && result_beats != 0) fail("m_axis last beat is empty after rows were sent");
    result_beats++;
    if (m_axis_tlast) begin
      result_done = 1'b1;
      egress_mode = OUT_NONE;
    end
  endtask

  always @(negedge core_clk) begin : egress_monitor
    // Check that a stalled beat holds
    if (egress_stalled && core_rst_n && judge_core) begin
      if (!m_axis_tvalid || m_axis_tdata != stalled_data || m_axis_tkeep != stalled_keep || m_axis_tlast != stalled_last) begin
        fail("m_axis beat changed while m_axis_tready was low");
      end
    end

    if (judge_core && core_rst_n && egress_mode == OUT_NONE && m_axis_tvalid) begin
      fail("m_axis_tvalid is high when no result is due");
    end

    m_axis_tready = $urandom_range(99) < egress_ready_pct;
    if (m_axis_tvalid && m_axis_tready) collect_beat();
    egress_stalled = m_axis_tvalid && !m_axis_tready && core_rst_n;
    stalled_data = m_axis_tdata;
    stalled_keep = m_axis_tkeep;
    stalled_last = m_axis_tlast;
  end

  // Ring master

  function automatic frame_t ring_frame(input bit write, input logic [3:0] addr, input logic [31:0] data);
    frame_t frame;
    frame.valid = 1'b1;
    frame.write = write;
    frame.node = RING_ID;
    frame.addr = addr;
    frame.data = data;
    frame.ack = 1'b0;
    return frame;
  endfunction

  function automatic frame_t junk_frame();
    frame_t frame;
    frame = {$urandom, $urandom};
    if (frame.valid && frame.node == RING_ID) frame.node = RING_ID ^ 4'h5;
    return frame;
  endfunction

  task automatic check_status_word(input logic [31:0] status);
    if ((status & ~STATUS_USED) != 0) fail($sformatf("STATUS %h has reserved bits set", status));
    if (status[COUNT_VALID_BIT] != (status[1:0] == STATE_DONE)) begin
      fail($sformatf("STATUS %h: COUNT_VALID %b with STATE %s", status, status[COUNT_VALID_BIT], state_name(status[1:0])));
    end
  endtask

  task automatic check_answer(input frame_t sent, input frame_t answer);
    bit addressed;
    addressed = sent.valid && sent.node == RING_ID;
    if (ring_sample_dropped && judge_ring && answer.valid) fail("ring_o_valid is high while the ring station is in reset");
    if (!ring_sample_strict) return;
    if (!addressed) begin
      if (answer != sent) fail($sformatf("frame %h for another node left as %h", sent, answer));
      return;
    end
    if (!answer.valid || !answer.ack || answer.write != sent.write || answer.node != sent.node || answer.addr != sent.addr) begin
      fail($sformatf("frame %h was not served, left as %h", sent, answer));
    end
    if (sent.write) begin
      if (answer.data != sent.data) fail($sformatf("write frame %h left with data %h", sent, answer.data));
      return;
    end
    case (sent.addr)
      REG_ID: begin
        if (answer.data != {ID_MARK, ID_VERSION, 4'd0, RING_ID}) fail($sformatf("ID reads %h", answer.data));
      end
      REG_CONFIG: begin
        if (answer.data[31:17] != 0 || answer.data[15:0] == 0 || answer.data[15:0] > K_MAX) fail($sformatf("CONFIG reads %h", answer.data));
      end
      REG_STATUS: check_status_word(answer.data);
      REG_COUNT: begin
        if (answer.data[31:10] != 0) fail($sformatf("COUNT reads %h", answer.data));
      end
      default: begin
        if (answer.data != 0) fail($sformatf("register %0d reads %h", sent.addr, answer.data));
      end
    endcase
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_low_edges < 1000) ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      if (ring_high_edges < 1000) ring_high_edges = ring_high_edges + 1;
      ring_low_edges = 0;
    end
    ring_sample_strict = judge_ring && ring_high_edges >= 5;
    ring_sample_dropped = ring_low_edges >= 6;
  end

  always @(negedge ring_clk) begin : ring_master
    frame_t answer;
    answer = {ring_o_valid, ring_o_write, ring_o_node, ring_o_addr, ring_o_data, ring_o_ack};

    // Judge the answer to the frame driven one cycle ago
    if (ring_primed) begin
      check_answer(ring_driven, answer);
      if (ring_driven_kind == KIND_USER) begin
        ring_answers[ring_user_done] = answer;
        ring_user_done++;
      end else if (ring_driven_kind == KIND_POLL) begin
        poll_data.push_back(answer.data);
        poll_addr.push_back(ring_driven.addr);
        poll_served.push_back(answer.valid && answer.ack);
      end
    end

    // Drive the next frame
    if (ring_queue.size() != 0) begin
      ring_driven = ring_queue.pop_front();
      ring_driven_kind = KIND_USER;
      ring_user_driven++;
    end else if (poll_enable) begin
      ring_driven = ring_frame(1'b0, poll_next_count ? REG_COUNT : REG_STATUS, $urandom);
      ring_driven_kind = KIND_POLL;
      if (poll_alternate) poll_next_count = !poll_next_count;
    end else begin
      ring_driven = junk_frame();
      ring_driven_kind = KIND_JUNK;
    end
    {ring_i_valid, ring_i_write, ring_i_node, ring_i_addr, ring_i_data, ring_i_ack} = ring_driven;
    ring_primed = 1'b1;
  end

  task automatic ring_send(input frame_t frame, output int ticket);
    ticket = ring_next_ticket;
    ring_next_ticket++;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(input int ticket, output frame_t answer);
    // Poll on the rising edge, half a cycle after the master has filed the answer
    while (ring_user_done <= ticket) @(posedge ring_clk);
    answer = ring_answers[ticket];
    ring_answers.delete(ticket);
  endtask

  task automatic ring_try_read(input logic [3:0] addr, output logic [31:0] data, output bit served);
    int ticket;
    frame_t answer;
    ring_send(ring_frame(1'b0, addr, $urandom), ticket);
    ring_wait(ticket, answer);
    served = answer.valid && answer.ack;
    data = answer.data;
  endtask

  task automatic ring_read(input logic [3:0] addr, output logic [31:0] data);
    bit served;
    ring_try_read(addr, data, served);
    if (!served) fail($sformatf("read of register %0d was not served", addr));
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [31:0] data);
    int ticket;
    frame_t answer;
    ring_send(ring_frame(1'b1, addr, data), ticket);
    ring_wait(ticket, answer);
    if (!answer.valid || !answer.ack) fail($sformatf("write of register %0d was not served", addr));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Check the error flags, then clear them
  task automatic expect_errors(input logic [31:0] flags, input string why);
    logic [31:0] status;
    read_status(status);
    if ((status & ERR_MASK) != flags) fail($sformatf("%s: STATUS %h, error flags %h expected", why, status, flags));
    if (flags != 0) begin
      ring_write(REG_STATUS, flags);
      read_status(status);
      if ((status & ERR_MASK) != 0) fail($sformatf("%s: STATUS %h after the flags were written back", why, status));
    end
  endtask

  task automatic wait_state(input logic [1:0] state, input int polls, input string why);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if (status[1:0] == state) return;
    end
    fail($sformatf("%s: STATE reads %s, %s expected", why, state_name(status[1:0]), state_name(state)));
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Queries

  task automatic configure(input int k, input logic desc);
    ring_write(REG_CONFIG, config_word(k, desc));
  endtask

  task automatic begin_query(input int k, input logic desc);
    query_k = k;
    query_desc = desc;
    sent_rows.delete();
    result_rows.delete();
    result_beats = 0;
    result_done = 1'b0;
    query_beats = 0;
    ingress_mode = IN_OPEN;
  endtask

  task automatic wait_query_beats(input int beats);
    while (query_beats < beats) @(negedge core_clk);
  endtask

  task automatic start_query();
    ring_write(REG_COMMAND, 32'd1);
  endtask

  function automatic logic [7:0] partial_keep();
    logic [7:0] keep;
    keep = $urandom;
    if (keep == 8'hFF) keep = 8'h7F;
    return keep;
  endfunction

  // Pack the staged rows into beats, with holes and partial TKEEP when asked
  task automatic queue_rows(input int hole_pct);
    int i;
    beat_t beat;
    i = 0;
    do begin
      beat.data = random_wide();
      beat.keep = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (i < stage_rows.size() && $urandom_range(99) >= hole_pct) begin
          beat.data[64*lane +: 64] = stage_rows[i];
          beat.keep[8*lane +: 8] = 8'hFF;
          i++;
        end else if (hole_pct > 0) begin
          beat.keep[8*lane +: 8] = partial_keep();
        end
      end
      beat.last = i == stage_rows.size();
      beat_queue.push_back(beat);
    end while (i < stage_rows.size());
    stage_rows.delete();
  endtask

  function automatic logic [31:0] pick_key(input int style);
    case (style)
      0: return $urandom;
      1: return $urandom_range(7);
      2: return 32'hFFFF_FFF8 + $urandom_range(7);
      default: return 32'h8000_0000 + $urandom_range(31);
    endcase
  endfunction

  task automatic stage_random_rows(input int count, input int style);
    for (int i = 0; i < count; i++) begin
      stage_rows.push_back({pick_key(style), next_rowid[31:0]});
      next_rowid++;
    end
  endtask

  task automatic wait_result(input int max_cycles, input string name);
    for (int i = 0; i < max_cycles; i++) begin
      if (result_done) return;
      @(negedge core_clk);
    end
    fail($sformatf("%s: no result within %0d core cycles (%0d beats taken, %0d result beats)", name, max_cycles, beats_taken, result_beats));
  endtask

  task automatic show_rows(input string name);
    if (failed) return;
    $display("%s: K %0d, %s, %0d rows sent, %0d returned", name, query_k, query_desc ? "descending" : "ascending", sent_rows.size(), result_rows.size());
    if (sent_rows.size() <= 64) begin
      foreach (sent_rows[i]) $display("  sent %0d: key %h row %h", i, sent_rows[i][63:32], sent_rows[i][31:0]);
      foreach (result_rows[i]) $display("  returned %0d: key %h row %h", i, result_rows[i][63:32], result_rows[i][31:0]);
    end
  endtask

  // Compare the result with a sort of every row sent
  task automatic check_result(input string name);
    logic [31:0] order[$];
    int pairs[logic [63:0]];
    int count;
    foreach (sent_rows[i]) begin
      order.push_back(order_key(sent_rows[i][63:32], query_desc));
      if (pairs.exists(sent_rows[i])) pairs[sent_rows[i]] = pairs[sent_rows[i]] + 1;
      else pairs[sent_rows[i]] = 1;
    end
    order.rsort();
    count = sent_rows.size() < query_k ? sent_rows.size() : query_k;
    if (result_rows.size() != count) begin
      show_rows(name);
      fail($sformatf("%s: %0d rows returned, %0d expected (K %0d, %0d rows sent)", name, result_rows.size(), count, query_k, sent_rows.size()));
      return;
    end
    for (int i = 0; i < count; i++) begin
      logic [63:0] row;
      row = result_rows[i];
      if (order_key(row[63:32], query_desc) != order[i]) begin
        show_rows(name);
        fail($sformatf("%s: row %0d has key %h, expected %h", name, i, row[63:32], order_key(order[i], query_desc)));
        return;
      end
      if (!pairs.exists(row) || pairs[row] == 0) begin
        show_rows(name);
        fail($sformatf("%s: row %0d pairs key %h with row ID %h, which was not sent or is repeated", name, i, row[63:32], row[31:0]));
        return;
      end
      pairs[row] = pairs[row] - 1;
    end
  endtask

  task automatic check_count(input int count, input string name);
    logic [31:0] value;
    wait_state(STATE_DONE, 40, name);
    ring_read(REG_COUNT, value);
    if (value != count) fail($sformatf("%s: COUNT reads %0d, %0d expected", name, value, count));
  endtask

  // Run one query from the staged rows to its checked result
  task automatic run_query(input int k, input logic desc, input int hole_pct, input string name);
    int count;
    configure(k, desc);
    begin_query(k, desc);
    queue_rows(hole_pct);
    start_query();
    wait_result(200000, name);
    check_result(name);
    count = sent_rows.size() < k ? sent_rows.size() : k;
    check_count(count, name);
  endtask

  // Resets

  task automatic core_reset_begin();
    ingress_mode = IN_CLOSED;
    egress_mode = OUT_NONE;
    egress_stalled = 1'b0;
    beat_queue.delete();
    sent_rows.delete();
    result_rows.delete();
    result_done = 1'b0;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_begin();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    judge_ring = 1'b1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Hold TMS high across the release, so the TAP stays in Test-Logic-Reset on the first edge
  task automatic pulse_tap_reset(input int cycles);
    @(negedge tap_tck);
    tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    judge_tap = 1'b1;
    repeat (cycles) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_ir_now = IR_IDCODE;
    tap_at_reset = 1'b1;
    tap_ctrl_known = 1'b0;
  endtask

  // Apply all three resets at once, each for its own minimum
  task automatic power_on();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_ring_reset(RING_RESET_CYCLES);
      pulse_tap_reset(TAP_RESET_CYCLES);
    join
    judge_core = 1'b1;
    ring_cycles(6);
  endtask

  // Test access port

  task automatic tap_step(input logic tms, input logic tdi, input bit shifting, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (!shifting && judge_tap && tap_trst_n && tdo !== 1'b0) fail("tap_tdo is high outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_leave_reset();
    logic tdo;
    if (tap_at_reset) begin
      tap_step(1'b0, 1'b0, 1'b0, tdo);
      tap_at_reset = 1'b0;
    end
  endtask

  task automatic tap_ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], 1'b1, tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_ir_now = code;
    if (captured != IR_IDCODE) fail($sformatf("Capture-IR loaded %b", captured));
  endtask

  task automatic tap_dr_scan(input logic [31:0] data, input int bits, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    -> tap_captured;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data[i], 1'b1, tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    -> tap_updated;
    tap_step(1'b0, 1'b0, 1'b0, tdo);
  endtask

  // Shift with a stay in Pause after bit pause_after, and leave through Pause and Exit2
  task automatic tap_dr_scan_paused(input logic [31:0] data, input int bits, input int pause_after, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1 || i == pause_after, data[i], 1'b1, tdo);
      captured[i] = tdo;
      if (i == pause_after && i != bits - 1) begin
        repeat (4) tap_step(1'b0, 1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b1, 1'b0, tdo);
      end
    end
    tap_step(1'b0, 1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, tdo);
    -> tap_updated;
    tap_step(1'b0, 1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir_scan_paused(input logic [3:0] code, input int pause_after, output logic [3:0] captured);
    logic tdo;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_after, code[i], 1'b1, tdo);
      captured[i] = tdo;
      if (i == pause_after && i != 3) begin
        repeat (4) tap_step(1'b0, 1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b1, 1'b0, tdo);
      end
    end
    tap_step(1'b0, 1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_ir_now = code;
    if (captured != IR_IDCODE) fail($sformatf("Capture-IR loaded %b before a paused scan", captured));
  endtask

  // Go from Capture straight to Exit1 and Update, so the register updates with its capture
  task automatic tap_skip_shift(input bit instruction);
    logic tdo;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, 1'b0, tdo);
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir_now != code || tap_at_reset) tap_ir_scan(code, captured);
  endtask

  task automatic check_idcode(input string why);
    logic [31:0] value;
    tap_select(IR_IDCODE);
    tap_dr_scan(32'd0, 32, value);
    if (value != IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h", why, value));
  endtask

  task automatic mbist_request(input bit inject, input int macro);
    logic [31:0] captured;
    logic [7:0] control;
    control = {2'b00, macro[3:0], inject, 1'b1};
    tap_select(IR_MBIST_CTRL);
    tap_dr_scan({24'd0, control}, 8, captured);
    if (tap_ctrl_known && captured[7:0] != tap_ctrl_last) fail($sformatf("MBIST_CTRL captured %h after %h was written", captured[7:0], tap_ctrl_last));
    tap_ctrl_known = 1'b1;
    tap_ctrl_last = control;
  endtask

  // Check the field rules of one MBIST_STATUS capture
  task automatic mbist_read(output logic [15:0] status);
    logic [31:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_dr_scan(32'd0, 16, captured);
    status = captured[15:0];
    if (captured[31:16] != 0 || status[15:14] != 0) fail($sformatf("MBIST_STATUS captured %h", captured));
    if (!status[MBIST_DONE_BIT] && status[11:1] != 0) fail($sformatf("MBIST_STATUS %h shows results while DONE is 0", status));
    if (status[MBIST_DONE_BIT] && status[MBIST_PASS_BIT] != (status[11:2] == 0)) fail($sformatf("MBIST_STATUS %h: PASS disagrees with FAIL", status));
  endtask

  task automatic mbist_wait_idle(input int polls, input string why, output logic [15:0] status);
    for (int i = 0; i < polls; i++) begin
      mbist_read(status);
      if (!status[MBIST_BUSY_BIT]) return;
    end
    fail($sformatf("%s: MBIST_STATUS %h stays BUSY", why, status));
  endtask

  // Run one MBIST request to its end and check the result
  task automatic mbist_run(input bit inject, input int macro, input int polls, input string why);
    logic [15:0] status;
    logic [9:0] expected;
    expected = inject ? 10'(1 << macro) : 10'd0;
    mbist_request(inject, macro);
    for (int i = 0; i < polls; i++) begin
      mbist_read(status);
      if (status[MBIST_DONE_BIT] && !status[MBIST_BUSY_BIT] && status[11:2] == expected) break;
    end
    if (!status[MBIST_DONE_BIT] || status[MBIST_BUSY_BIT]) fail($sformatf("%s: MBIST did not finish, MBIST_STATUS %h", why, status));
    if (status[11:2] != expected) fail($sformatf("%s: MBIST FAIL bits %b, %b expected", why, status[11:2], expected));
    if (status[MBIST_ABORTED_BIT]) fail($sformatf("%s: ABORTED is set after a run that finished", why));
  endtask

  // Virus workload

  function automatic logic [63:0] virus_row(input int row);
    int after;
    if (row < K_MAX) return {opening_keys[row], row[31:0]};
    after = row - K_MAX;
    if (after % 16 == 15) return {32'h9000_0000 + 32'(after / 16), row[31:0]};
    return {1'b0, 31'($urandom), row[31:0]};
  endfunction

  task automatic test_virus_workload();
    int row;
    int window_first;
    longint opening_done;
    longint beats_before;
    longint stalls;
    real window_start;
    real window_end;
    beat_t beat;

    $readmemh("tests/cases/virus_opening.hex", opening_keys);
    for (int i = 0; i < K_MAX; i++) begin
      if (opening_keys[i] <= 32'h8000_0000) fail("virus opening keys are missing or not above 2^31");
    end
    note("K 511, 511 opening keys, then every sixteenth row a new maximum at full rate");

    configure(K_MAX, 1'b1);
    begin_query(K_MAX, 1'b1);
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    row = 0;

    // Keep the queue ahead of the driver so that TVALID never falls
    repeat (8) begin
      for (int lane = 0; lane < LANES; lane++) begin
        beat.data[64*lane +: 64] = virus_row(row);
        row++;
      end
      beat.keep = '1;
      beat.last = 1'b0;
      beat_queue.push_back(beat);
    end
    start_query();

    // The opening ends in beat 64, which also holds the first row after it
    while (query_beats < 64) begin
      @(negedge core_clk);
      while (beat_queue.size() < 8) begin
        for (int lane = 0; lane < LANES; lane++) begin
          beat.data[64*lane +: 64] = virus_row(row);
          row++;
        end
        beat_queue.push_back(beat);
      end
    end
    opening_done = core_cycle;
    note($sformatf("opening accepted by core cycle %0d", opening_done));

    // Start the window 600 cycles after the last opening beat. By then the heap has
    // admitted what the FIFO and the two-beat front pipeline held (at most 80 rows,
    // 160 cycles at one admission per two cycles), and the fill's rejected batches
    // have left the FIFO at up to one batch a cycle while maxima arrive at one per
    // two cycles, which takes well under the remaining 440 cycles.
    window_first = 0;
    stalls = 0;
    beats_before = 0;
    window_start = 0.0;
    window_end = 0.0;
    while (core_cycle < opening_done + 1600) begin
      @(negedge core_clk);
      while (beat_queue.size() < 8) begin
        for (int lane = 0; lane < LANES; lane++) begin
          beat.data[64*lane +: 64] = virus_row(row);
          row++;
        end
        beat_queue.push_back(beat);
      end
      if (core_cycle == opening_done + 600) begin
        beats_before = beats_taken;
        window_start = $realtime;
        window_first = 1;
      end else if (window_first == 1 && !s_axis_tready) begin
        stalls++;
      end
    end
    window_end = $realtime;
    if (window_first == 0) fail("virus window never started");

    $display("FIGURE virus_rows_per_kcycle %0d", (beats_taken - beats_before) * LANES);
    $display("FIGURE virus_window_start_ns %0.3f", window_start);
    $display("FIGURE virus_window_end_ns %0.3f", window_end);
    note($sformatf("window of 1000 core cycles: %0d beats, %0d cycles with s_axis_tready low", beats_taken - beats_before, stalls));
    if (beats_taken - beats_before < 1000) note("virus throughput is below eight rows a cycle");

    // End the query and check the 511 largest keys
    beat = beat_queue.pop_back();
    beat.last = 1'b1;
    beat_queue.push_back(beat);
    while (ingress_mode == IN_OPEN) @(negedge core_clk);
    beat_queue.delete();
    wait_result(20000, "virus");
    check_result("virus");
    check_count(K_MAX, "virus");
    note($sformatf("result of %0d rows checked from %0d rows sent", result_rows.size(), sent_rows.size()));
  endtask

  // Directed cases from the model

  task automatic test_directed_cases();
    int position;
    int cases;
    logic [63:0] header;
    int index;
    int k;
    logic desc;
    int beats;
    int rows;
    int expected;
    beat_t beat;
    string name;

    $readmemh("tests/cases/directed.hex", case_words);
    position = 0;
    cases = 0;
    while (case_words[position][63:48] == 16'hCA5E) begin
      header = case_words[position];
      index = int'(header[47:40]);
      desc = header[32];
      k = int'(header[31:16]);
      beats = int'(header[15:0]);
      rows = int'(case_words[position + 1][63:32]);
      expected = int'(case_words[position + 1][31:0]);
      position += 2;
      name = $sformatf("case %0d", index);

      // Alternate full-rate and stalled sides
      ingress_gap_pct = (index % 3 == 1) ? 40 : 0;
      egress_ready_pct = (index % 2 == 1) ? 60 : 100;

      configure(k, desc);
      begin_query(k, desc);
      for (int b = 0; b < beats; b++) begin
        beat.keep = case_words[position];
        for (int lane = 0; lane < LANES; lane++) beat.data[64*lane +: 64] = case_words[position + 1 + lane];
        beat.last = b == beats - 1;
        beat_queue.push_back(beat);
        position += 9;
      end
      model_rows.delete();
      for (int i = 0; i < expected; i++) begin
        model_rows.push_back(case_words[position]);
        position++;
      end

      // Queue every beat before START, so the rows arrive in the first cycles of the query
      start_query();
      wait_result(200000, name);
      check_result(name);
      if (sent_rows.size() != rows) fail($sformatf("%s: %0d rows sent, the case holds %0d", name, sent_rows.size(), rows));
      if (result_rows.size() != model_rows.size()) fail($sformatf("%s: %0d rows, the model gives %0d", name, result_rows.size(), model_rows.size()));
      foreach (model_rows[i]) begin
        if (result_rows[i][63:32] != model_rows[i][63:32]) begin
          fail($sformatf("%s: row %0d key %h, the model gives %h", name, i, result_rows[i][63:32], model_rows[i][63:32]));
        end
      end
      check_count(expected, name);
      expect_errors(0, name);
      note($sformatf("%s: K %0d, %s, %0d rows, %0d kept", name, k, desc ? "descending" : "ascending", rows, expected));
      cases++;
    end
    if (case_words[position][63:48] != 16'hE0F0 || cases < 20) fail("directed case file is missing or damaged");
    note($sformatf("%0d directed cases checked", cases));
  endtask

  // Keep the survivor FIFO at its room limit for a whole query. Each row beats
  // every row before it, so all of them pass the prefilter, and the holes give
  // beats of one to eight rows at every FIFO write position.
  task automatic fifo_limit_query(input logic desc, input int count);
    logic [31:0] key;
    key = 32'h0100_0000 + $urandom_range(255);
    for (int i = 0; i < count; i++) begin
      key = key + 1 + $urandom_range(3);
      stage_rows.push_back({order_key(key, desc), next_rowid[31:0]});
      next_rowid++;
    end
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    run_query(K_MAX, desc, 25, $sformatf("FIFO limit, %s", desc ? "descending" : "ascending"));
  endtask

  // Random queries with stalls on both sides

  task automatic test_random_queries();
    int k;
    int count;
    int style;
    logic desc;
    int choices[8] = '{1, 2, 3, 8, 33, 100, 200, 511};
    for (int q = 0; q < 24; q++) begin
      k = (q % 4 == 3) ? 1 + $urandom_range(510) : choices[$urandom_range(7)];
      if (k == K_MAX && q % 8 != 7) k = 64;
      desc = $urandom_range(1);
      count = $urandom_range(3) == 0 ? $urandom_range(k < 8 ? 8 : k) : $urandom_range(2 * k + 40);
      if (count > 700) count = 700;
      style = $urandom_range(3);
      stage_random_rows(count, style);
      ingress_gap_pct = $urandom_range(2) * 30;
      egress_ready_pct = 100 - $urandom_range(3) * 30;
      note($sformatf("query %0d: K %0d, %s, %0d rows, key style %0d, ingress gaps %0d%%, egress ready %0d%%",
                     q, k, desc ? "descending" : "ascending", count, style, ingress_gap_pct, egress_ready_pct));
      run_query(k, desc, $urandom_range(1) * 30, $sformatf("query %0d", q));
    end
    ingress_gap_pct = 0;
    egress_ready_pct = 100;

    note("every row a survivor, at full rate with holes");
    fifo_limit_query(1'b1, 1200);
    fifo_limit_query(1'b0, 1200);
  endtask

  // Register ring

  task automatic test_ring_registers();
    logic [31:0] value;
    logic [31:0] status;
    int ticket;
    frame_t answer;
    logic [31:0] bad [4] = '{32'h0001_0000, 32'h0000_0200, 32'h0001_FFFF, 32'h0000_8001};

    note("registers after reset");
    ring_read(REG_ID, value);
    ring_read(REG_CONFIG, value);
    if (value != CONFIG_RESET) fail($sformatf("CONFIG reads %h after reset", value));
    ring_read(REG_COMMAND, value);
    read_status(status);
    if (status != {30'd0, STATE_IDLE}) fail($sformatf("STATUS reads %h after reset", status));

    note("writes to ID, COUNT and COMMAND bits other than START");
    ring_write(REG_ID, 32'hFFFF_FFFF);
    ring_write(REG_COUNT, 32'hFFFF_FFFF);
    ring_write(REG_COMMAND, 32'hFFFF_FFFE);
    ring_read(REG_ID, value);
    expect_errors(0, "ignored writes");
    ring_cycles(20);
    wait_state(STATE_IDLE, 1, "COMMAND without bit 0");

    note("CONFIG fields and ERR_K");
    ring_write(REG_CONFIG, 32'hFFFF_0007);
    ring_read(REG_CONFIG, value);
    if (value != 32'h0001_0007) fail($sformatf("CONFIG reads %h after writing FFFF0007", value));
    ring_write(REG_CONFIG, 32'h0000_0001);
    ring_read(REG_CONFIG, value);
    if (value != 32'h0000_0001) fail($sformatf("CONFIG reads %h after writing 1", value));
    for (int i = 0; i < 4; i++) begin
      // Check that the flag is seen by the very next frame
      ring_send(ring_frame(1'b1, REG_CONFIG, bad[i]), ticket);
      ring_send(ring_frame(1'b0, REG_STATUS, 32'd0), ticket);
      ring_wait(ticket - 1, answer);
      ring_wait(ticket, answer);
      if (!answer.data[ERR_K_BIT]) fail($sformatf("ERR_K not visible in the frame after CONFIG %h", bad[i]));
      ring_read(REG_CONFIG, value);
      if (value != 32'h0000_0001) fail($sformatf("refused CONFIG %h changed CONFIG to %h", bad[i], value));
      expect_errors(32'(1 << ERR_K_BIT), "K out of range");
    end
    ring_write(REG_CONFIG, config_word(K_MAX, 1'b0));
    ring_read(REG_CONFIG, value);
    if (value != config_word(K_MAX, 1'b0)) fail($sformatf("CONFIG reads %h after K 511 ascending", value));

    note("unmapped addresses and ERR_ADDR");
    for (int addr = 5; addr < 16; addr++) begin
      ring_read(4'(addr), value);
      expect_errors(32'(1 << ERR_ADDR_BIT), $sformatf("read of address %0d", addr));
      ring_write(4'(addr), $urandom);
      expect_errors(32'(1 << ERR_ADDR_BIT), $sformatf("write of address %0d", addr));
    end

    note("W1C clears only the flags written");
    ring_read(4'd9, value);
    ring_write(REG_CONFIG, 32'd0);
    read_status(status);
    if ((status & ERR_MASK) != ((1 << ERR_ADDR_BIT) | (1 << ERR_K_BIT))) fail($sformatf("STATUS %h with two flags set", status));
    ring_write(REG_STATUS, 32'(1 << ERR_K_BIT) | 32'h0000_00F7);
    read_status(status);
    if ((status & ERR_MASK) != (1 << ERR_ADDR_BIT)) fail($sformatf("STATUS %h after clearing ERR_K", status));
    ring_write(REG_STATUS, 32'h0000_0000);
    expect_errors(32'(1 << ERR_ADDR_BIT), "ERR_ADDR kept through a write of 0");

    note("a previous query with 7 rows kept");
    stage_random_rows(20, 0);
    run_query(7, 1'b1, 0, "before polling");

    note("STATUS read in every ring cycle after START");
    stage_random_rows(30, 0);
    configure(12, 1'b0);
    begin_query(12, 1'b0);
    queue_rows(0);
    egress_ready_pct = 30;
    ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
    poll_data.delete();
    poll_addr.delete();
    poll_served.delete();
    poll_enable = 1'b1;
    wait_result(50000, "polled query");
    ring_cycles(30);
    poll_enable = 1'b0;
    ring_cycles(2);
    egress_ready_pct = 100;
    begin
      bit seen_done;
      seen_done = 1'b0;
      if (poll_data.size() < 20) fail("too few STATUS polls");
      foreach (poll_data[i]) begin
        if (!poll_served[i]) fail($sformatf("STATUS poll %0d was not served", i));
        if (!seen_done && poll_data[i][1:0] != STATE_BUSY && poll_data[i][1:0] != STATE_DONE) begin
          fail($sformatf("STATUS poll %0d after START reads %s", i, state_name(poll_data[i][1:0])));
        end
        if (i == 0 && poll_data[i][1:0] != STATE_BUSY) fail("the STATUS read right after START does not read BUSY");
        if (poll_data[i][1:0] == STATE_DONE) seen_done = 1'b1;
        if (seen_done && poll_data[i][1:0] != STATE_DONE) fail($sformatf("STATUS poll %0d reads %s after DONE", i, state_name(poll_data[i][1:0])));
      end
      if (!seen_done) fail("polls never read DONE");
    end
    check_result("polled query");
    check_count(12, "polled query");

    note("START while busy, START twice, CONFIG while busy");
    stage_random_rows(400, 0);
    configure(300, 1'b1);
    begin_query(300, 1'b1);
    ingress_gap_pct = 60;
    queue_rows(0);
    ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
    ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
    ring_send(ring_frame(1'b1, REG_CONFIG, config_word(5, 1'b0)), ticket);
    ring_wait(ticket, answer);
    read_status(status);
    if ((status & ERR_MASK) != ((1 << ERR_START_BIT) | (1 << ERR_CONFIG_BIT))) fail($sformatf("STATUS %h after START, START, CONFIG", status));
    ring_write(REG_STATUS, ERR_MASK);
    ring_cycles(10);
    ring_write(REG_COMMAND, 32'd1);
    ring_write(REG_CONFIG, config_word(9, 1'b1));
    ring_read(REG_CONFIG, value);
    if (value != config_word(300, 1'b1)) fail($sformatf("CONFIG reads %h after a refused write", value));
    expect_errors((1 << ERR_START_BIT) | (1 << ERR_CONFIG_BIT), "START and CONFIG while busy");
    ingress_gap_pct = 0;
    wait_result(100000, "busy query");
    check_result("busy query");
    check_count(300, "busy query");

    note("CONFIG written 1 to 8 ring cycles after START");
    for (int gap = 1; gap <= 8; gap++) begin
      stage_random_rows(24, 1);
      configure(6, gap % 2);
      begin_query(6, gap % 2);
      queue_rows(0);
      ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
      for (int i = 1; i < gap; i++) ring_send(junk_frame(), ticket);
      ring_send(ring_frame(1'b1, REG_CONFIG, config_word(17, 1'b1)), ticket);
      wait_result(20000, "config after start");
      check_result($sformatf("CONFIG %0d cycles after START", gap));
      check_count(6, "config after start");
      expect_errors(32'(1 << ERR_CONFIG_BIT), "CONFIG after START");
    end

    note("START and CONFIG in back-to-back frames");
    stage_random_rows(40, 0);
    configure(10, 1'b0);
    begin_query(10, 1'b0);
    queue_rows(0);
    ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
    ring_send(ring_frame(1'b1, REG_CONFIG, config_word(3, 1'b1)), ticket);
    wait_result(20000, "start then config");
    check_result("start then config");
    check_count(10, "start then config");
    expect_errors(32'(1 << ERR_CONFIG_BIT), "CONFIG right after START");

    note("back-to-back queries, START as soon as DONE reads");
    for (int q = 0; q < 4; q++) begin
      stage_random_rows(8 + 9 * q, q);
      run_query(1 + 4 * q, q % 2, 0, $sformatf("back-to-back %0d", q));
    end
  endtask

  // MBIST, test mode and the test access port

  task automatic test_mbist();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] bist;
    logic [3:0] captured;
    logic [3:0] codes [4] = '{IR_BYPASS, 4'b0101, 4'b0000, 4'b1110};
    int test_mode_delays [6] = '{0, 1, 3, 8, 20, 48};

    note("IDCODE in the first TCK cycles after reset");
    check_idcode("after reset");

    note("BYPASS and unused instruction codes");
    for (int c = 0; c < 4; c++) begin
      tap_ir_scan(codes[c], captured);
      tap_dr_scan(32'h0000_00B6, 8, value);
      if (value[7:0] != 8'h6C) fail($sformatf("instruction %b shifts %h through an 8-bit scan, 6C expected", codes[c], value[7:0]));
    end

    note("MBIST_CTRL holds its last update");
    tap_select(IR_MBIST_CTRL);
    tap_dr_scan(32'h0000_0016, 8, value);
    tap_dr_scan(32'h0000_0016, 8, value);
    if (value[7:0] != 8'h16) fail($sformatf("MBIST_CTRL captured %h, 16 written", value[7:0]));
    tap_ctrl_known = 1'b1;
    tap_ctrl_last = 8'h16;
    mbist_read(bist);
    if (bist[MBIST_BUSY_BIT] || bist[MBIST_DONE_BIT]) fail($sformatf("MBIST_STATUS %h after a write without START", bist));

    note("scans through Pause-IR and Pause-DR, and scans that skip the shift");
    tap_ir_scan_paused(IR_IDCODE, 1, captured);
    tap_dr_scan_paused(32'd0, 32, 13, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE reads %h through a paused scan", value));
    tap_ir_scan_paused(IR_BYPASS, 0, captured);
    tap_dr_scan_paused(32'h0000_00B6, 8, 4, value);
    if (value[7:0] != 8'h6C) fail($sformatf("BYPASS shifts %h through a paused 8-bit scan, 6C expected", value[7:0]));
    tap_skip_shift(1'b1);
    tap_ir_now = IR_IDCODE;
    tap_dr_scan(32'd0, 32, value);
    if (value != IDCODE_VALUE) fail($sformatf("an instruction scan without a shift selects a register that reads %h, IDCODE expected", value));
    tap_select(IR_MBIST_CTRL);
    tap_dr_scan_paused(32'h0000_002A, 8, 5, value);
    if (value[7:0] != 8'h16) fail($sformatf("MBIST_CTRL captured %h, 16 written", value[7:0]));
    tap_skip_shift(1'b0);
    tap_dr_scan(32'h0000_002A, 8, value);
    if (value[7:0] != 8'h2A) fail($sformatf("MBIST_CTRL captured %h after an update without a shift, 2A written", value[7:0]));
    tap_ctrl_last = 8'h2A;
    mbist_read(bist);
    if (bist[MBIST_BUSY_BIT] || bist[MBIST_DONE_BIT]) fail($sformatf("MBIST_STATUS %h after MBIST_CTRL writes without START", bist));

    note("MBIST start in functional mode during a query is refused");
    stage_random_rows(1200, 0);
    configure(K_MAX, 1'b1);
    begin_query(K_MAX, 1'b1);
    ingress_gap_pct = 80;
    queue_rows(0);
    start_query();
    wait_query_beats(6);
    mbist_request(1'b0, 0);
    if (ingress_mode != IN_OPEN) fail("query ingest ended before the MBIST request");
    mbist_wait_idle(8, "functional MBIST", bist);
    if (!bist[MBIST_ABORTED_BIT] || bist[MBIST_DONE_BIT]) fail($sformatf("MBIST_STATUS %h after a start in functional mode", bist));
    ingress_gap_pct = 0;
    wait_result(100000, "query beside MBIST");
    check_result("query beside MBIST");
    check_count(K_MAX, "query beside MBIST");

    note("START and CONFIG in test mode are refused");
    test_mode = 1'b1;
    ring_cycles(12);
    read_status(status);
    if (status[1:0] != STATE_RESET) fail($sformatf("STATUS %h in test mode", status));
    ring_write(REG_CONFIG, config_word(5, 1'b0));
    ring_write(REG_COMMAND, 32'd1);
    expect_errors((1 << ERR_START_BIT) | (1 << ERR_CONFIG_BIT), "test mode");
    ring_read(REG_CONFIG, value);
    if (value != config_word(K_MAX, 1'b1)) fail($sformatf("CONFIG reads %h after a write in test mode", value));

    note("MBIST pass");
    mbist_request(1'b0, 0);
    mbist_read(bist);
    if (!bist[MBIST_BUSY_BIT]) fail($sformatf("MBIST_STATUS %h right after a start", bist));
    for (int i = 0; i < 20 && !bist[MBIST_DONE_BIT]; i++) mbist_read(bist);
    if (!bist[MBIST_DONE_BIT] || !bist[MBIST_PASS_BIT] || bist[MBIST_BUSY_BIT] || bist[MBIST_ABORTED_BIT]) fail($sformatf("MBIST_STATUS %h at the end of a clean run", bist));

    note("MBIST with a fault injected in each macro");
    for (int macro = 0; macro < MACROS; macro++) begin
      mbist_run(1'b1, macro, 20, $sformatf("inject macro %0d", macro));
    end
    mbist_run(1'b1, 12, 20, "inject into no macro");

    note("test mode falls during a run");
    begin
      int delays[$];
      int cut;
      int finished;
      // Fall before the TAP sees the acknowledge, mid-run, then in each core cycle around the end
      delays = '{45, 700};
      for (int delay = MBIST_END_CYCLES - 4; delay <= MBIST_END_CYCLES + 4; delay++) delays.push_back(delay);
      cut = 0;
      finished = 0;
      foreach (delays[i]) begin
        int macro;
        macro = i % MACROS;
        fork
          mbist_request(1'b1, macro);
          begin
            @(tap_updated);
            core_cycles(delays[i]);
            test_mode = 1'b0;
          end
        join
        mbist_wait_idle(12, $sformatf("test mode fell %0d core cycles into MBIST", delays[i]), bist);
        if (bist[MBIST_DONE_BIT]) begin
          if (bist[11:2] != 10'(1 << macro)) fail($sformatf("MBIST FAIL bits %b after test mode fell at the end of a run, %b expected", bist[11:2], 10'(1 << macro)));
          note($sformatf("test mode fell %0d core cycles after Update-DR: the run finished", delays[i]));
          finished++;
        end else begin
          note($sformatf("test mode fell %0d core cycles after Update-DR: no result", delays[i]));
          cut++;
        end
        test_mode = 1'b1;
        ring_cycles(2);
      end
      if (cut < 3 || finished == 0) fail($sformatf("test mode sweep cut %0d runs and let %0d finish", cut, finished));
    end

    note("test mode low for one core cycle during a run");
    begin
      int glitches[3] = '{45, 700, 1300};
      foreach (glitches[i]) begin
        fork
          mbist_request(1'b1, i);
          begin
            @(tap_updated);
            core_cycles(glitches[i]);
            test_mode = 1'b0;
            core_cycles(1);
            test_mode = 1'b1;
          end
        join
        mbist_wait_idle(12, $sformatf("test mode low for one core cycle %0d core cycles into MBIST", glitches[i]), bist);
        if (bist[MBIST_DONE_BIT] || bist[MBIST_ABORTED_BIT]) begin
          fail($sformatf("MBIST_STATUS %h after test mode was low for one core cycle %0d core cycles into a run", bist, glitches[i]));
        end
      end
    end
    mbist_run(1'b0, 0, 20, "after test mode fell during runs");

    note("test mode falls: no START survives it");
    test_mode = 1'b0;
    ring_cycles(12);
    for (int i = 0; i < 30; i++) begin
      read_status(status);
      if (status[1:0] != STATE_DONE) fail($sformatf("STATUS %h after test mode fell", status));
    end
    ring_read(REG_COUNT, value);
    if (value != K_MAX) fail($sformatf("COUNT reads %0d after MBIST", value));

    note("a query after MBIST");
    stage_random_rows(300, 0);
    run_query(200, 1'b0, 30, "after MBIST");

    note("START, then test mode rises a few core cycles later");
    foreach (test_mode_delays[j]) begin
      int ticket;
      int delay;
      frame_t answer;
      delay = test_mode_delays[j];
      configure(5, 1'b1);
      begin_query(5, 1'b1);
      ingress_mode = IN_ANY;
      ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
      while (ring_user_driven <= ticket) @(posedge ring_clk);
      core_cycles(delay);
      test_mode = 1'b1;
      ring_wait(ticket, answer);
      ring_cycles(20);
      read_status(status);
      if (status[1:0] != STATE_RESET) fail($sformatf("STATUS %h in test mode", status));
      test_mode = 1'b0;
      ring_cycles(12);
      read_status(status);
      // Test mode that rises on the edge that samples START is ahead of the request
      if (status[1:0] == STATE_BUSY && delay == 0) fail("a START met by test mode on its own ring edge started a query");
      if (status[1:0] == STATE_BUSY) begin
        note($sformatf("test mode %0d core cycles after START: the query runs", delay));
        ingress_mode = IN_OPEN;
        stage_random_rows(30, 0);
        queue_rows(0);
        wait_result(20000, "query across test mode");
        check_result("query across test mode");
        check_count(5, "query across test mode");
      end else begin
        note($sformatf("test mode %0d core cycles after START: START withdrawn, STATE %s", delay, state_name(status[1:0])));
        ingress_mode = IN_CLOSED;
        for (int i = 0; i < 20; i++) begin
          read_status(value);
          if (value[1:0] != status[1:0]) fail($sformatf("STATE moved from %s to %s after a withdrawn START", state_name(status[1:0]), state_name(value[1:0])));
        end
      end
      expect_errors(0, "START across test mode");
    end
  endtask

  // Core reset at each core cycle of the START handshake

  task automatic test_core_reset_start();
    logic [31:0] status;
    logic [31:0] value;
    int ticket;
    frame_t answer;

    stage_random_rows(30, 0);
    run_query(9, 1'b1, 0, "first query");

    for (int delay = 0; delay <= 44; delay++) begin
      configure(6, delay % 2);
      begin_query(6, delay % 2);
      ingress_mode = IN_ANY;
      ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
      while (ring_user_driven <= ticket) @(posedge ring_clk);
      repeat (delay) @(posedge core_clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      ring_wait(ticket, answer);

      // Check that the START is gone and stays gone
      ring_cycles(12);
      for (int i = 0; i < 12; i++) begin
        read_status(status);
        if (status != {30'd0, STATE_IDLE}) fail($sformatf("core reset %0d cycles after START: STATUS %h", delay, status));
      end

      // Hold rows ready so that the first beat goes in the first cycle of the new query
      stage_random_rows(12 + delay % 5, delay % 4);
      configure(4, delay % 3 == 0);
      begin_query(4, delay % 3 == 0);
      queue_rows(0);
      start_query();
      wait_result(20000, "query after reset");
      check_result($sformatf("query after a core reset %0d cycles after START", delay));
      check_count(4, "query after reset");
      if (delay % 8 == 0) note($sformatf("core reset %0d core cycles after START: START withdrawn, next query checked", delay));
    end

    note("START in every ring cycle across the end of a core reset");
    for (int round = 0; round < 4; round++) begin
      int tickets[$];
      configure(16, round % 2);
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          // Queue the rows during the reset, so that they go in the first cycle of ingest
          wait (!core_rst_n);
          @(negedge core_clk);
          stage_random_rows(40, round);
          begin_query(16, round % 2);
          queue_rows(0);
          core_cycles(CORE_RESET_CYCLES - 18 - round);
          for (int i = 0; i < 14; i++) begin
            ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
            tickets.push_back(ticket);
          end
        end
      join
      foreach (tickets[i]) ring_wait(tickets[i], answer);
      wait_result(20000, "START across the end of a core reset");
      check_result($sformatf("query started in the first ring cycles after a core reset, round %0d", round));
      check_count(16, "START across the end of a core reset");
      expect_errors(32'(1 << ERR_START_BIT), "START frames around the accepted one");
    end

    note("CONFIG and START during a long core reset");
    configure(5, 1'b0);
    fork
      pulse_core_reset(300);
      begin
        ring_cycles(16);
        ring_write(REG_CONFIG, config_word(9, 1'b1));
        ring_write(REG_COMMAND, 32'd1);
        expect_errors((1 << ERR_START_BIT) | (1 << ERR_CONFIG_BIT), "writes during a core reset");
      end
    join
    ring_read(REG_CONFIG, value);
    if (value != config_word(5, 1'b0)) fail($sformatf("CONFIG reads %h after writes during a core reset", value));
    ring_cycles(12);
    wait_state(STATE_IDLE, 1, "after the long reset");
    stage_random_rows(20, 0);
    run_query(5, 1'b0, 0, "after the long reset");
  endtask

  // Core reset in every phase, with STATUS read in every ring cycle

  task automatic check_reset_polls(input logic [1:0] prior, input int count, input string phase);
    int step;
    step = 0;
    foreach (poll_data[i]) begin
      logic [1:0] state;
      if (!poll_served[i]) fail($sformatf("%s: poll %0d not served", phase, i));
      if (poll_addr[i] == REG_COUNT) begin
        if (i > 0 && poll_data[i - 1][COUNT_VALID_BIT] && poll_data[i] != count) fail($sformatf("%s: COUNT reads %0d beside COUNT_VALID", phase, poll_data[i]));
        continue;
      end
      state = poll_data[i][1:0];
      case (step)
        0: if (state == STATE_RESET) step = 1; else if (state != prior) fail($sformatf("%s: STATE %s before RESET", phase, state_name(state)));
        1: if (state == STATE_IDLE) step = 2; else if (state != STATE_RESET) fail($sformatf("%s: STATE %s after RESET", phase, state_name(state)));
        default: if (state != STATE_IDLE) fail($sformatf("%s: STATE %s after IDLE", phase, state_name(state)));
      endcase
    end
    if (step != 2) fail($sformatf("%s: STATE never returned to IDLE", phase));
  endtask

  task automatic reset_with_polls(input logic [1:0] prior, input int count, input int cycles, input string phase);
    poll_data.delete();
    poll_addr.delete();
    poll_served.delete();
    poll_alternate = prior == STATE_DONE;
    poll_next_count = 1'b0;
    poll_enable = 1'b1;
    ring_cycles(2);
    pulse_core_reset(cycles);
    ring_cycles(20);
    poll_enable = 1'b0;
    poll_alternate = 1'b0;
    ring_cycles(2);
    check_reset_polls(prior, count, phase);
    note($sformatf("core reset in %s, %0d polls", phase, poll_data.size()));
  endtask

  task automatic high_query_then_low(input string phase);
    // A query whose rows all arrive at once after the reset, below the old K-th best
    stage_rows.delete();
    for (int i = 0; i < 16; i++) begin
      stage_rows.push_back({32'h0000_0100 + 32'(i), next_rowid[31:0]});
      next_rowid++;
    end
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    run_query(16, 1'b1, 0, $sformatf("low query after reset in %s", phase));
  endtask

  task automatic test_core_reset_phases();
    logic [31:0] value;

    note("IDLE");
    reset_with_polls(STATE_IDLE, 0, CORE_RESET_CYCLES, "IDLE");

    note("INGEST, mid-traffic");
    stage_random_rows(400, 2);
    configure(64, 1'b1);
    begin_query(64, 1'b1);
    ingress_gap_pct = 40;
    queue_rows(0);
    start_query();
    wait_query_beats(10);
    reset_with_polls(STATE_BUSY, 0, CORE_RESET_CYCLES, "INGEST");
    high_query_then_low("INGEST");

    note("FLUSH");
    stage_random_rows(512, 0);
    configure(K_MAX, 1'b0);
    begin_query(K_MAX, 1'b0);
    queue_rows(0);
    start_query();
    while (ingress_mode == IN_OPEN) @(negedge core_clk);
    core_cycles(8);
    reset_with_polls(STATE_BUSY, 0, CORE_RESET_CYCLES, "FLUSH");
    high_query_then_low("FLUSH");

    note("DRAIN, result writer stalled");
    stage_random_rows(100, 0);
    configure(40, 1'b1);
    begin_query(40, 1'b1);
    egress_ready_pct = 0;
    queue_rows(0);
    start_query();
    while (!m_axis_tvalid) @(negedge core_clk);
    core_cycles(30);
    reset_with_polls(STATE_BUSY, 0, CORE_RESET_CYCLES, "DRAIN stalled");
    high_query_then_low("DRAIN stalled");

    note("DRAIN, result moving");
    stage_random_rows(100, 0);
    configure(40, 1'b0);
    begin_query(40, 1'b0);
    egress_ready_pct = 100;
    queue_rows(0);
    start_query();
    while (result_beats < 2) @(negedge core_clk);
    reset_with_polls(STATE_BUSY, 0, 97, "DRAIN moving");
    high_query_then_low("DRAIN moving");

    note("DONE, COUNT read beside STATUS");
    stage_random_rows(50, 0);
    run_query(23, 1'b1, 0, "before the DONE reset");
    reset_with_polls(STATE_DONE, 23, CORE_RESET_CYCLES, "DONE");
    ring_read(REG_STATUS, value);
    if (value[COUNT_VALID_BIT]) fail("COUNT_VALID set after a core reset");
    high_query_then_low("DONE");
  endtask

  // STATE taken from two equal reads of the engine code

  task automatic start_polls(input bit alternate);
    poll_data.delete();
    poll_addr.delete();
    poll_served.delete();
    poll_alternate = alternate;
    poll_next_count = 1'b0;
    poll_enable = 1'b1;
  endtask

  task automatic stop_polls();
    poll_enable = 1'b0;
    poll_alternate = 1'b0;
    ring_cycles(2);
  endtask

  // Check the order of the STATE values read, and that none but the first and the
  // last stands for a single ring cycle, since the station takes a code only after
  // two equal reads
  task automatic check_state_order(input logic [1:0] order[$], input string why);
    int step;
    int run;
    foreach (poll_data[i]) begin
      logic [1:0] state;
      if (!poll_served[i]) fail($sformatf("%s: poll %0d not served", why, i));
      state = poll_data[i][1:0];
      check_status_word(poll_data[i]);
      if (i == 0) begin
        step = 0;
        while (step < order.size() && order[step] != state) step++;
        if (step == order.size()) fail($sformatf("%s: STATE %s in the first poll", why, state_name(state)));
        run = 1;
        continue;
      end
      if (state == poll_data[i - 1][1:0]) begin
        run++;
        continue;
      end
      if (run == 1 && i > 1) fail($sformatf("%s: STATE %s for a single ring cycle, poll %0d", why, state_name(poll_data[i - 1][1:0]), i - 1));
      do step++; while (step < order.size() && order[step] != state);
      if (step == order.size()) fail($sformatf("%s: STATE %s out of order at poll %0d", why, state_name(state), i));
      run = 1;
    end
    if (poll_data.size() == 0 || poll_data[poll_data.size() - 1][1:0] != order[order.size() - 1]) begin
      fail($sformatf("%s: STATE does not end at %s", why, state_name(order[order.size() - 1])));
    end
  endtask

  // Toggle test_mode on the falling ring edge, half a cycle ahead of the station's sample
  task automatic toggle_test_mode(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      test_mode = !test_mode;
    end
    @(negedge ring_clk);
    test_mode = 1'b0;
  endtask

  task automatic test_mode_pulse(input int cycles);
    @(negedge ring_clk);
    test_mode = 1'b1;
    ring_cycles(cycles);
    test_mode = 1'b0;
  endtask

  task automatic test_state_reads();
    logic [31:0] value;
    logic [1:0] stays[$];

    note("test_mode toggled in every ring cycle in IDLE");
    start_polls(1'b0);
    toggle_test_mode(24);
    ring_cycles(12);
    stop_polls();
    stays = '{STATE_IDLE};
    check_state_order(stays, "test_mode toggled in IDLE");

    note("test_mode toggled in every ring cycle in DONE");
    stage_random_rows(40, 0);
    run_query(13, 1'b1, 0, "before the toggles");
    start_polls(1'b1);
    toggle_test_mode(24);
    ring_cycles(12);
    stop_polls();
    foreach (poll_data[i]) begin
      if (poll_addr[i] == REG_STATUS && poll_data[i][1:0] != STATE_DONE) fail($sformatf("STATE %s in poll %0d while test_mode toggled in DONE", state_name(poll_data[i][1:0]), i));
      if (poll_addr[i] == REG_COUNT && poll_data[i] != 13) fail($sformatf("COUNT reads %0d while test_mode toggled in DONE", poll_data[i]));
    end

    note("test_mode high for one ring cycle, then for three");
    start_polls(1'b0);
    test_mode_pulse(1);
    ring_cycles(12);
    stop_polls();
    stays = '{STATE_DONE};
    check_state_order(stays, "test_mode high for one ring cycle");
    start_polls(1'b0);
    test_mode_pulse(3);
    ring_cycles(12);
    stop_polls();
    stays = '{STATE_DONE, STATE_RESET, STATE_DONE};
    check_state_order(stays, "test_mode high for three ring cycles");
    expect_errors(0, "test_mode pulses");
    check_count(13, "after the test_mode pulses");

    // Cut DONE short with a core reset, so that some runs show it to one ring read only
    note("core reset in each core cycle after the last result beat");
    for (int delay = 0; delay < 12; delay++) begin
      stage_random_rows(10 + delay, delay % 4);
      configure(4, delay % 2);
      begin_query(4, delay % 2);
      queue_rows(0);
      start_query();
      start_polls(1'b0);
      wait_result(20000, "query before the reset");
      core_cycles(delay);
      pulse_core_reset(CORE_RESET_CYCLES);
      ring_cycles(20);
      stop_polls();
      stays = '{STATE_BUSY, STATE_DONE, STATE_RESET, STATE_IDLE};
      check_state_order(stays, $sformatf("core reset %0d core cycles after the result", delay));
      ring_read(REG_CONFIG, value);
      if (value != config_word(4, delay % 2)) fail($sformatf("CONFIG reads %h after a core reset", value));
    end
    stage_random_rows(30, 0);
    run_query(9, 1'b0, 0, "after the core resets");
  endtask

  // Ring reset

  task automatic test_ring_reset();
    logic [31:0] status;
    logic [31:0] value;
    int ticket;
    int first;
    frame_t answer;
    int tickets[$];

    note("access in the first ring cycles after a minimum ring reset");
    ring_write(REG_CONFIG, config_word(33, 1'b0));
    ring_read(4'd7, value);
    fork
      pulse_ring_reset(RING_RESET_CYCLES);
      begin
        // Send an ID read in every cycle from the sixth cycle of the reset on
        ring_cycles(6);
        for (int i = 0; i < 16; i++) begin
          ring_send(ring_frame(1'b0, REG_ID, 32'd0), ticket);
          tickets.push_back(ticket);
        end
      end
    join
    first = -1;
    foreach (tickets[i]) begin
      ring_wait(tickets[i], answer);
      if (answer.valid && answer.ack) begin
        if (first < 0) first = i;
        if (answer.data != {ID_MARK, ID_VERSION, 4'd0, RING_ID}) fail($sformatf("first ID reads after a ring reset return %h", answer.data));
      end else if (first >= 0) begin
        fail($sformatf("ring frame %0d dropped after frame %0d was served", i, first));
      end
    end
    if (first < 0) fail("no frame was served after the ring reset");
    note($sformatf("first of 16 ID reads served: %0d, counted from the sixth cycle of the reset", first));

    // Write CONFIG in the frame right after STATE first reads IDLE
    ring_cycles(4);
    fork
      pulse_ring_reset(RING_RESET_CYCLES);
      begin
        bit served;
        ring_cycles(RING_RESET_CYCLES + 1);
        do ring_try_read(REG_STATUS, status, served); while (!served || status[1:0] == STATE_RESET);
      end
    join
    ring_write(REG_CONFIG, config_word(44, 1'b0));
    ring_read(REG_CONFIG, value);
    if (value != config_word(44, 1'b0)) fail($sformatf("CONFIG reads %h, written right after STATE left RESET", value));
    expect_errors(0, "ring reset clears the flags");
    ring_write(REG_CONFIG, CONFIG_RESET);

    note("ring reset while a query streams");
    stage_random_rows(500, 0);
    configure(100, 1'b1);
    begin_query(100, 1'b1);
    ingress_gap_pct = 50;
    queue_rows(30);
    start_query();
    wait_query_beats(8);
    pulse_ring_reset(RING_RESET_CYCLES);
    ring_cycles(6);
    ring_read(REG_CONFIG, value);
    if (value != CONFIG_RESET) fail($sformatf("CONFIG reads %h after a ring reset", value));
    wait_state(STATE_BUSY, 10, "ring reset mid-query");
    ingress_gap_pct = 0;
    wait_result(100000, "query through a ring reset");
    check_result("query through a ring reset");
    check_count(100, "query through a ring reset");

    note("ring reset while the result drains");
    stage_random_rows(80, 0);
    configure(50, 1'b0);
    begin_query(50, 1'b0);
    egress_ready_pct = 20;
    queue_rows(0);
    start_query();
    while (!m_axis_tvalid) @(negedge core_clk);
    pulse_ring_reset(11);
    ring_cycles(5);
    wait_result(100000, "drain through a ring reset");
    egress_ready_pct = 100;
    check_result("drain through a ring reset");
    check_count(50, "drain through a ring reset");

    note("ring reset in each ring cycle of the START handshake");
    for (int delay = -5; delay <= 12; delay++) begin
      // Send fewer rows than K, so that the reset CONFIG would give the same result
      configure(7, 1'b1);
      begin_query(7, 1'b1);
      ingress_mode = IN_ANY;
      if (delay < 0) begin
        fork
          pulse_ring_reset(RING_RESET_CYCLES);
          begin
            ring_cycles(-delay - 1);
            ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
          end
        join
      end else begin
        ring_send(ring_frame(1'b1, REG_COMMAND, 32'd1), ticket);
        while (ring_user_driven <= ticket) @(posedge ring_clk);
        ring_cycles(delay);
        pulse_ring_reset(RING_RESET_CYCLES);
      end
      ring_wait(ticket, answer);
      ring_cycles(12);
      read_status(status);
      if (status[1:0] == STATE_BUSY) begin
        ingress_mode = IN_OPEN;
        stage_random_rows(5, 0);
        queue_rows(0);
        wait_result(20000, "query across a ring reset");
        check_result($sformatf("query with a ring reset %0d cycles after START", delay));
        check_count(5, "query across a ring reset");
        note($sformatf("ring reset %0d cycles after START: the query ran", delay));
      end else if (status[1:0] == STATE_DONE) begin
        ingress_mode = IN_CLOSED;
        for (int i = 0; i < 20; i++) begin
          read_status(value);
          if (value[1:0] != STATE_DONE) fail($sformatf("STATE %s after a START lost to a ring reset", state_name(value[1:0])));
        end
        note($sformatf("ring reset %0d cycles after START: START not accepted", delay));
      end else begin
        fail($sformatf("ring reset %0d cycles after START: STATUS %h", delay, status));
      end
      ring_read(REG_CONFIG, value);
      if (value != CONFIG_RESET) fail($sformatf("CONFIG reads %h after a ring reset", value));
    end
  endtask

  // MBIST and core or TAP resets

  task automatic test_mbist_resets();
    logic [15:0] bist;
    int delays[$];

    test_mode = 1'b1;
    note("MBIST requested while the core is in reset");
    fork
      pulse_core_reset(1200);
      begin
        core_cycles(60);
        mbist_request(1'b0, 0);
        mbist_wait_idle(6, "request during core reset", bist);
        if (!bist[MBIST_ABORTED_BIT] || bist[MBIST_DONE_BIT]) fail($sformatf("MBIST_STATUS %h for a request during a core reset", bist));
      end
    join
    mbist_run(1'b1, 3, 20, "after the aborted request");

    note("core reset at each step of the MBIST handshake");
    // Step one core cycle where the request reaches the core, four elsewhere
    for (int delay = 0; delay <= 140; delay += (delay >= 28 && delay < 56) ? 1 : 4) delays.push_back(delay);
    delays.push_back(600);
    delays.push_back(2400);
    foreach (delays[i]) begin
      fork
        mbist_request(1'b1, i % MACROS);
        begin
          @(tap_updated);
          repeat (delays[i]) @(posedge core_clk);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      mbist_wait_idle(12, $sformatf("core reset %0d cycles into MBIST", delays[i]), bist);
      if (bist[MBIST_DONE_BIT]) fail($sformatf("MBIST_STATUS %h shows DONE after a core reset cut the run", bist));
      mbist_run(1'b1, (i + 5) % MACROS, 20, $sformatf("after a core reset %0d cycles into MBIST", delays[i]));
      note($sformatf("core reset %0d core cycles after Update-DR: ABORTED %b, next run checked", delays[i], bist[MBIST_ABORTED_BIT]));
    end

    note("TAP reset at each step of the MBIST handshake");
    for (int delay = 0; delay < 8; delay++) begin
      fork
        mbist_request(1'b0, 0);
        begin
          @(tap_updated);
          repeat (delay) @(negedge tap_tck);
          #1;
          tap_trst_n = 1'b0;
          repeat (TAP_RESET_CYCLES) @(negedge tap_tck);
          #1;
          tap_tms = 1'b1;
          tap_trst_n = 1'b1;
        end
      join
      tap_ir_now = IR_IDCODE;
      tap_at_reset = 1'b1;
      tap_ctrl_known = 1'b0;
      check_idcode("right after a TAP reset");
      mbist_read(bist);
      if (bist[MBIST_ABORTED_BIT]) fail($sformatf("MBIST_STATUS %h: ABORTED after a TAP reset", bist));
      mbist_run(1'b1, delay, 40, $sformatf("after a TAP reset %0d cycles into MBIST", delay));
      note($sformatf("TAP reset %0d TCK cycles after Update-DR: next run checked", delay));
    end

    note("core reset after DONE, with MBIST_STATUS captured in the following cycles");
    for (int offset = 0; offset < 5; offset++) begin
      mbist_run(1'b1, 7, 20, "run before the reset");
      fork
        begin
          @(tap_captured);
          repeat (17 + offset) @(posedge tap_tck);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
        for (int i = 0; i < 6; i++) begin
          mbist_read(bist);
          if (bist[MBIST_DONE_BIT] && bist[11:2] != 10'(1 << 7)) fail($sformatf("MBIST_STATUS %h after a core reset", bist));
        end
      join
      if (bist[MBIST_DONE_BIT]) fail($sformatf("MBIST_STATUS %h: DONE survived a core reset", bist));
    end

    note("minimum TAP reset, then IDCODE at once");
    pulse_tap_reset(TAP_RESET_CYCLES);
    check_idcode("minimum TAP reset");
    test_mode = 1'b0;
    ring_cycles(12);

    note("TAP reset while a query streams");
    stage_random_rows(400, 0);
    configure(120, 1'b0);
    begin_query(120, 1'b0);
    ingress_gap_pct = 50;
    queue_rows(0);
    start_query();
    wait_query_beats(6);
    pulse_tap_reset(TAP_RESET_CYCLES);
    check_idcode("TAP reset during a query");
    ingress_gap_pct = 0;
    wait_result(100000, "query through a TAP reset");
    check_result("query through a TAP reset");
    check_count(120, "query through a TAP reset");
  endtask

  // Resets together, from a random start

  task automatic random_inputs(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      tap_tms = $urandom_range(1);
      tap_tdi = $urandom_range(1);
    end
  endtask

  task automatic test_resets_together();
    logic [31:0] value;

    note("random inputs before any reset");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    ingress_mode = IN_ANY;
    egress_mode = OUT_ANY;
    ingress_gap_pct = 30;
    egress_ready_pct = 50;
    stage_random_rows(200, 0);
    queue_rows(20);
    fork
      random_inputs(300);
      begin
        for (int i = 0; i < 30; i++) begin
          int ticket;
          ring_send(ring_frame($urandom_range(1), 4'($urandom_range(15)), $urandom), ticket);
        end
      end
    join
    ring_cycles(4);
    ring_queue.delete();
    ring_next_ticket = ring_user_driven;
    ring_user_done = ring_user_driven;
    ring_answers.delete();

    note("all three resets at their minimum length");
    power_on();
    check_idcode("after resets together");
    ring_read(REG_CONFIG, value);
    if (value != CONFIG_RESET) fail($sformatf("CONFIG reads %h after resets together", value));
    expect_errors(0, "after resets together");
    wait_state(STATE_IDLE, 1, "after resets together");
    high_query_then_low("the random start");

    for (int round = 0; round < 6; round++) begin
      int order;
      order = $urandom_range(5);
      note($sformatf("resets in order %0d during a query", order));
      stage_random_rows(300, round % 4);
      configure(50 + round, round % 2);
      begin_query(50 + round, round % 2);
      ingress_gap_pct = 30;
      queue_rows(0);
      start_query();
      wait_query_beats(4);
      fork
        begin
          core_cycles($urandom_range(20));
          pulse_core_reset(CORE_RESET_CYCLES + $urandom_range(order) * 7);
        end
        begin
          ring_cycles($urandom_range(3));
          pulse_ring_reset(RING_RESET_CYCLES + $urandom_range(order));
        end
        begin
          pulse_tap_reset(TAP_RESET_CYCLES + $urandom_range(1));
        end
      join
      ring_cycles(12);
      wait_state(STATE_IDLE, 1, "after resets in a query");
      check_idcode("after resets in a query");
      expect_errors(0, "after resets in a query");
      stage_random_rows(60, 0);
      run_query(20, round % 2, 0, "query after resets together");
    end

    note("MBIST after resets together");
    test_mode = 1'b1;
    ring_cycles(4);
    mbist_run(1'b1, 9, 20, "after resets together");
    test_mode = 1'b0;
    ring_cycles(12);
  endtask

  // Main sequence

  initial begin : main
    real limit_ns;

    failed = 1'b0;
    judge_core = 1'b0;
    judge_ring = 1'b0;
    judge_tap = 1'b0;
    core_cycle = 0;
    core_reset_edges = 0;
    next_rowid = 32'h100;
    ingress_mode = IN_CLOSED;
    ingress_gap_pct = 0;
    beat_taken = 1'b0;
    beats_taken = 0;
    query_beats = 0;
    query_k = 1;
    query_desc = 1'b1;
    egress_mode = OUT_NONE;
    egress_ready_pct = 100;
    result_beats = 0;
    result_done = 1'b0;
    egress_stalled = 1'b0;
    stalled_data = '0;
    stalled_keep = '0;
    stalled_last = 1'b0;
    ring_driven = '0;
    ring_driven_kind = KIND_JUNK;
    ring_primed = 1'b0;
    ring_next_ticket = 0;
    ring_user_driven = 0;
    ring_user_done = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_sample_strict = 1'b0;
    ring_sample_dropped = 1'b0;
    poll_enable = 1'b0;
    poll_alternate = 1'b0;
    poll_next_count = 1'b0;
    tap_ir_now = IR_IDCODE;
    tap_at_reset = 1'b1;
    tap_ctrl_known = 1'b0;
    tap_ctrl_last = '0;

    // Port values before the first edge
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    ring_id = RING_ID;
    {ring_i_valid, ring_i_write, ring_i_node, ring_i_addr, ring_i_data, ring_i_ack} = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    core_low_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_high_ns = core_period_ns - core_low_ns;
    $display("[0 ns] %s: core_clk %0.3f ns, ring_clk 5 ns, tap_tck 20 ns", test_name, core_period_ns);

    case (test_name)
      "virus_workload": limit_ns = 20000.0;
      "directed_cases": limit_ns = 60000.0;
      "random_queries": limit_ns = 60000.0;
      "ring_registers": limit_ns = 40000.0;
      "mbist": limit_ns = 200000.0;
      "core_reset_start": limit_ns = 60000.0;
      "core_reset_phases": limit_ns = 30000.0;
      "state_reads": limit_ns = 40000.0;
      "ring_reset": limit_ns = 30000.0;
      "mbist_resets": limit_ns = 400000.0;
      "resets_together": limit_ns = 60000.0;
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish;
      end
    endcase

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
      end
    join_none

    clocks_running = 1'b1;
    if (test_name != "resets_together") power_on();

    case (test_name)
      "virus_workload": test_virus_workload();
      "directed_cases": test_directed_cases();
      "random_queries": test_random_queries();
      "ring_registers": test_ring_registers();
      "mbist": test_mbist();
      "core_reset_start": test_core_reset_start();
      "core_reset_phases": test_core_reset_phases();
      "state_reads": test_state_reads();
      "ring_reset": test_ring_reset();
      "mbist_resets": test_mbist_resets();
      default: test_resets_together();
    endcase

    // Check that nothing is left over
    core_cycles(20);
    if (egress_mode == OUT_EXPECT || m_axis_tvalid) fail("a result is still pending at the end of the run");
    $display("BENCH PASS");
    $finish;
  end

endmodule
