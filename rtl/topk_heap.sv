// Pipelined min-heap of 511 slots

module topk_heap
  import topk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_se,

  // Query
  input  logic                 query_start,
  input  logic [SLOT_W-1:0]    k,

  // Root replacements from the feeder
  input  logic                 op_valid,
  input  logic [ENTRY_W-1:0]   op_entry,
  output logic                 op_ready,
  output logic [KEY_W-1:0]     root_tkey,
  output logic [1:0]           root_state,
  output logic                 idle,

  // Drain
  input  logic                 drain_start,
  input  logic [COUNT_W-1:0]   drain_count,
  output logic                 drain_busy,
  output logic                 row_valid,
  output logic [ENTRY_W-1:0]   row_entry,
  output logic                 row_last,
  output logic                 row_none,
  input  logic                 row_ready,

  // Memory BIST
  input  logic                 bist_sel,
  input  logic                 bist_ren,
  input  logic                 bist_wen,
  input  logic [6:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_cmp,
  input  logic                 bist_clear,
  input  logic [MACROS-1:0]    bist_inject,
  output logic [MACROS-1:0]    bist_fail
);

  localparam int LEVELS = HEAP_LEVELS;
  localparam int PAIR_W = 2 * ENTRY_W;

  // Stage signals, indexed by level
  logic                 stage_valid [LEVELS];
  logic [ENTRY_W-1:0]   stage_entry [LEVELS];
  logic [1:0]           stage_state [LEVELS];
  logic [7:0]           stage_index [LEVELS];
  logic [ENTRY_W-1:0]   stage_sibling [LEVELS];
  logic [1:0]           stage_sibling_state [LEVELS];
  logic                 next_valid [LEVELS];
  logic [ENTRY_W-1:0]   next_entry [LEVELS];
  logic [1:0]           next_state [LEVELS];
  logic [7:0]           next_index [LEVELS];
  logic [ENTRY_W-1:0]   next_sibling [LEVELS];
  logic [1:0]           next_sibling_state [LEVELS];
  logic                 write_valid [LEVELS];
  logic                 write_valid_next [LEVELS];
  logic [6:0]           write_word_next [LEVELS];
  logic [5:0]           next_index_high_next [LEVELS];
  logic [6:0]           write_word [LEVELS];
  logic [PAIR_W-1:0]    write_data [LEVELS];
  logic [3:0]           write_state [LEVELS];
  logic                 ahead_valid [LEVELS];
  logic [7:0]           ahead_base [LEVELS];
  logic                 ahead_choice [LEVELS];

  // Storage signals, indexed by level, level 0 is the root
  logic                 read_valid [LEVELS];
  logic [7:0]           read_base [LEVELS];
  logic                 read_choice [LEVELS];
  logic [PAIR_W-1:0]    read_data [LEVELS];
  logic [3:0]           read_state [LEVELS];

  logic                 entry_valid;
  logic [ENTRY_W-1:0]   entry;
  logic [1:0]           entry_state;
  logic                 entry_request;
  logic                 entry_clock;
  logic                 feeder_accept;

  logic                 drain_read_valid;
  logic [3:0]           drain_read_level;
  logic [6:0]           drain_read_word;
  logic [3:0]           drain_level;
  logic [PAIR_W-1:0]    drain_pair;
  logic [3:0]           drain_pair_state;
  logic                 drain_write_valid;
  logic [3:0]           drain_write_level;
  logic [6:0]           drain_write_word;
  logic [PAIR_W-1:0]    drain_write_pair;
  logic [3:0]           drain_write_state;
  logic                 drain_op_valid;
  logic [ENTRY_W-1:0]   drain_op_entry;
  logic [1:0]           drain_op_state;

  logic [LEVELS-1:0]    busy_level;
  logic [ENTRY_W-1:0]   root_entry;

  // Accept feeder operations on alternate cycles only, outside the drain. With any odd
  // spacing an operation would read a pair on the same edge that writes it.
  always_ff @(posedge clk) begin
    if (rst || query_start) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= !op_ready && !drain_busy && !drain_start;
    end
  end

  assign feeder_accept = op_valid && op_ready;
  assign entry_request = feeder_accept || drain_op_valid;

  // Register the new root entry
  always_ff @(posedge clk) begin
    if (rst || query_start) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_request;
    end
  end

  topk_clock_gate entry_gate (
    .clk     (clk),
    .en      (entry_request),
    .test_se (test_se),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= drain_op_valid ? drain_op_entry : op_entry;
    entry_state <= drain_op_valid ? drain_op_state : ST_ROW;
  end

  // Stage 0 takes the entry, later stages the level above
  assign stage_valid[0] = entry_valid;
  assign stage_entry[0] = entry;
  assign stage_state[0] = entry_state;
  assign stage_index[0] = 8'd0;
  assign stage_sibling[0] = '0;
  assign stage_sibling_state[0] = ST_EMPTY;

  for (genvar l = 1; l < LEVELS; l++) begin : link
    assign stage_valid[l] = next_valid[l-1];
    assign stage_entry[l] = next_entry[l-1];
    assign stage_state[l] = next_state[l-1];
    assign stage_index[l] = next_index[l-1];
    assign stage_sibling[l] = next_sibling[l-1];
    assign stage_sibling_state[l] = next_sibling_state[l-1];
  end

  // Compare and select, one stage per level
  for (genvar l = 0; l < LEVELS; l++) begin : stage
    logic [PAIR_W-1:0] child_data;
    logic [3:0]        child_state;
    logic              forward_valid_next;
    logic [6:0]        forward_word_next;
    logic [5:0]        above_index_next;
    logic [PAIR_W-1:0] forward_data;
    logic [3:0]        forward_state;

    if (l < LEVELS - 1) begin : inner
      assign child_data = read_data[l+1];
      assign child_state = read_state[l+1];
      assign forward_valid_next = write_valid_next[l+1];
      assign forward_word_next = write_word_next[l+1];
      assign forward_data = write_data[l+1];
      assign forward_state = write_state[l+1];
    end else begin : leaf
      assign child_data = '0;
      assign child_state = {ST_VOID, ST_VOID};
      assign forward_valid_next = 1'b0;
      assign forward_word_next = 7'd0;
      assign forward_data = '0;
      assign forward_state = {ST_VOID, ST_VOID};
    end

    // Level 0 takes index 0
    if (l > 0) begin : below_root
      assign above_index_next = next_index_high_next[l-1];
    end else begin : root
      assign above_index_next = 6'd0;
    end

    topk_heap_level #(
      .LEVEL (l)
    ) level (
      .clk                (clk),
      .rst                (rst),
      .clear              (query_start),
      .test_se            (test_se),
      .op_valid           (stage_valid[l]),
      .op_entry           (stage_entry[l]),
      .op_state           (stage_state[l]),
      .op_index           (stage_index[l]),
      .op_sibling         (stage_sibling[l]),
      .op_sibling_state   (stage_sibling_state[l]),
      .child_data         (child_data),
      .child_state        (child_state),
      .forward_valid_next (forward_valid_next),
      .forward_word_next  (forward_word_next),
      .above_index_next   (above_index_next),
      .forward_data       (forward_data),
      .forward_state      (forward_state),
      .drain_write        (drain_write_valid && (drain_write_level == 4'(l))),
      .drain_word         (drain_write_word),
      .drain_data         (drain_write_pair),
      .drain_state        (drain_write_state),
      .write_valid        (write_valid[l]),
      .write_word         (write_word[l]),
      .write_data         (write_data[l]),
      .write_state        (write_state[l]),
      .write_valid_next   (write_valid_next[l]),
      .write_word_next    (write_word_next[l]),
      .ahead_valid        (ahead_valid[l]),
      .ahead_base         (ahead_base[l]),
      .ahead_choice       (ahead_choice[l]),
      .next_valid         (next_valid[l]),
      .next_entry         (next_entry[l]),
      .next_state         (next_state[l]),
      .next_index         (next_index[l]),
      .next_sibling       (next_sibling[l]),
      .next_sibling_state (next_sibling_state[l]),
      .next_index_high_next (next_index_high_next[l])
    );
  end

  // The root lives in the level 0 write register
  assign root_entry = write_data[0][ENTRY_W-1:0];
  assign root_tkey = root_entry[ENTRY_W-1:ROW_W];
  assign root_state = write_state[0][1:0];

  // Read requests, from two stages up or from the drain
  assign read_valid[0] = 1'b0;
  assign read_base[0] = 8'd0;
  assign read_choice[0] = 1'b0;

  for (genvar x = 1; x < LEVELS; x++) begin : request
    logic drain_hit;

    assign drain_hit = drain_read_valid && (drain_read_level == 4'(x));

    if (x == 1) begin : top
      assign read_valid[x] = drain_hit || entry_request;
      assign read_base[x] = 8'd0;
      assign read_choice[x] = 1'b0;
    end else begin : lower
      assign read_valid[x] = drain_hit || ahead_valid[x-2];
      assign read_base[x] = drain_hit ? {2'b00, drain_read_word[6:1]} : ahead_base[x-2];
      assign read_choice[x] = drain_hit ? drain_read_word[0] : ahead_choice[x-2];
    end

    topk_heap_states #(
      .LEVEL (x)
    ) states (
      .clk         (clk),
      .rst         (rst),
      .clear       (query_start),
      .k           (k),
      .write_valid (write_valid[x]),
      .write_word  (write_word[x]),
      .write_state (write_state[x]),
      .read_valid  (read_valid[x]),
      .read_base   (read_base[x]),
      .read_choice (read_choice[x]),
      .read_state  (read_state[x])
    );
  end

  // Levels 1 to 4 in flip-flops
  for (genvar x = 1; x < 5; x++) begin : flops
    topk_heap_flops #(
      .LEVEL (x)
    ) pairs (
      .clk         (clk),
      .test_se     (test_se),
      .write_valid (write_valid[x]),
      .write_word  (write_word[x]),
      .write_data  (write_data[x]),
      .read_valid  (read_valid[x]),
      .read_base   (read_base[x]),
      .read_choice (read_choice[x]),
      .read_data   (read_data[x])
    );
  end

  // Levels 5 and 6, a 138-bit word over three macros
  for (genvar x = 5; x < 7; x++) begin : narrow
    localparam int FIRST = (x == 6) ? 4 : 7;
    logic [137:0] wide_write;
    // The ten spare bits are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [137:0] wide_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]   read_word;
    logic [4:0]   write_word_low;

    assign wide_write = {10'd0, write_data[x]};
    assign read_word = 5'({read_base[x][6:0], read_choice[x]} & ((8'd1 << (x - 1)) - 8'd1));
    assign write_word_low = 5'(write_word[x] & ((7'd1 << (x - 1)) - 7'd1));
    assign read_data[x] = wide_read[PAIR_W-1:0];

    for (genvar m = 0; m < 3; m++) begin : macro
      topk_regfile_32x46 regfile (
        .clk         (clk),
        .rst         (rst),
        .read_valid  (read_valid[x]),
        .read_word   (read_word),
        .read_data   (wide_read[46*m+45:46*m]),
        .write_valid (write_valid[x]),
        .write_word  (write_word_low),
        .write_data  (wide_write[46*m+45:46*m]),
        .bist_sel    (bist_sel),
        .bist_ren    (bist_ren),
        .bist_wen    (bist_wen),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_cmp    (bist_cmp),
        .bist_clear  (bist_clear),
        .bist_inject (bist_inject[FIRST+m]),
        .bist_fail   (bist_fail[FIRST+m])
      );
    end
  end

  // Level 7, left and right siblings in separate macros
  for (genvar m = 0; m < 2; m++) begin : level7
    topk_regfile_64x64 regfile (
      .clk         (clk),
      .rst         (rst),
      .read_valid  (read_valid[7]),
      .read_word   ({read_base[7][4:0], read_choice[7]}),
      .read_data   (read_data[7][ENTRY_W*m+ENTRY_W-1:ENTRY_W*m]),
      .write_valid (write_valid[7]),
      .write_word  (write_word[7][5:0]),
      .write_data  (write_data[7][ENTRY_W*m+ENTRY_W-1:ENTRY_W*m]),
      .bist_sel    (bist_sel),
      .bist_ren    (bist_ren),
      .bist_wen    (bist_wen),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_clear  (bist_clear),
      .bist_inject (bist_inject[2+m]),
      .bist_fail   (bist_fail[2+m])
    );
  end

  // Level 8, left and right siblings in separate macros
  for (genvar m = 0; m < 2; m++) begin : level8
    topk_regfile_128x64 regfile (
      .clk         (clk),
      .rst         (rst),
      .read_valid  (read_valid[8]),
      .read_word   ({read_base[8][5:0], read_choice[8]}),
      .read_data   (read_data[8][ENTRY_W*m+ENTRY_W-1:ENTRY_W*m]),
      .write_valid (write_valid[8]),
      .write_word  (write_word[8][6:0]),
      .write_data  (write_data[8][ENTRY_W*m+ENTRY_W-1:ENTRY_W*m]),
      .bist_sel    (bist_sel),
      .bist_ren    (bist_ren),
      .bist_wen    (bist_wen),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_clear  (bist_clear),
      .bist_inject (bist_inject[m]),
      .bist_fail   (bist_fail[m])
    );
  end

  // Return the drain's read from the level that it named
  always_ff @(posedge clk) begin
    if (drain_read_valid) begin
      drain_level <= drain_read_level;
    end
  end

  assign read_data[0] = {{ENTRY_W{1'b0}}, root_entry};
  assign read_state[0] = {ST_EMPTY, root_state};
  assign drain_pair = read_data[drain_level];
  assign drain_pair_state = read_state[drain_level];

  // Report idle once no operation or write is in flight
  for (genvar l = 0; l < LEVELS; l++) begin : activity
    assign busy_level[l] = stage_valid[l] || write_valid[l];
  end

  assign idle = !(|busy_level);

  topk_drain drain (
    .clk              (clk),
    .rst              (rst),
    .clear            (query_start),
    .drain_start      (drain_start),
    .k                (k),
    .count            (drain_count),
    .busy             (drain_busy),
    .heap_idle        (idle),
    .root_entry       (root_entry),
    .read_valid       (drain_read_valid),
    .read_level       (drain_read_level),
    .read_word        (drain_read_word),
    .read_pair        (drain_pair),
    .read_pair_state  (drain_pair_state),
    .write_valid      (drain_write_valid),
    .write_level      (drain_write_level),
    .write_word       (drain_write_word),
    .write_pair       (drain_write_pair),
    .write_pair_state (drain_write_state),
    .op_valid         (drain_op_valid),
    .op_entry         (drain_op_entry),
    .op_state         (drain_op_state),
    .row_valid        (row_valid),
    .row_entry        (row_entry),
    .row_last         (row_last),
    .row_none         (row_none),
    .row_ready        (row_ready)
  );

endmodule
