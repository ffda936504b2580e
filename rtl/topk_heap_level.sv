// Heap level stage

module topk_heap_level
  import topk_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 test_se,

  // Operation at this level
  input  logic                 op_valid,
  input  logic [ENTRY_W-1:0]   op_entry,
  input  logic [1:0]           op_state,
  input  logic [7:0]           op_index,
  input  logic [ENTRY_W-1:0]   op_sibling,
  input  logic [1:0]           op_sibling_state,

  // Children pair read from the level below
  input  logic [2*ENTRY_W-1:0] child_data,
  input  logic [3:0]           child_state,

  // Pair written to the level below in the previous cycle, with the next state
  // of that level's write valid and word, and of the index bits from the level above
  input  logic                 forward_valid_next,
  input  logic [6:0]           forward_word_next,
  input  logic [5:0]           above_index_next,
  input  logic [2*ENTRY_W-1:0] forward_data,
  input  logic [3:0]           forward_state,

  // Drain write into this level
  input  logic                 drain_write,
  input  logic [6:0]           drain_word,
  input  logic [2*ENTRY_W-1:0] drain_data,
  input  logic [3:0]           drain_state,

  // Registered pair write of this level
  output logic                 write_valid,
  output logic [6:0]           write_word,
  output logic [2*ENTRY_W-1:0] write_data,
  output logic [3:0]           write_state,

  // Next state of write_valid and write_word, for the level above
  output logic                 write_valid_next,
  output logic [6:0]           write_word_next,

  // Read of the level two below, at the smaller child's word
  output logic                 ahead_valid,
  output logic [7:0]           ahead_base,
  output logic                 ahead_choice,

  // Operation passed to the next level
  output logic                 next_valid,
  output logic [ENTRY_W-1:0]   next_entry,
  output logic [1:0]           next_state,
  output logic [7:0]           next_index,
  output logic [ENTRY_W-1:0]   next_sibling,
  output logic [1:0]           next_sibling_state,

  // Next state of next_index[6:1], for the level below
  output logic [5:0]           next_index_high_next
);

  localparam logic [7:0] INDEX_MASK = 8'((9'd1 << LEVEL) - 9'd1);
  localparam bit HAS_CHILDREN = (LEVEL < HEAP_LEVELS - 1);
  localparam int SLICE_W = ENTRY_W / HEAP_COPIES;

  // Order EMPTY, then ROW by transformed key, then VOID
  function automatic logic ranks_below(input logic [1:0] state_a, input logic [KEY_W-1:0] key_a,
                                  input logic [1:0] state_b, input logic [KEY_W-1:0] key_b);
    logic same_row;
    same_row = (state_a == ST_ROW) && (state_b == ST_ROW);
    return (state_a < state_b) || (same_row && (key_a < key_b));
  endfunction

  logic [7:0]           index;
  logic [HEAP_COPIES-1:0] forward_hit;
  logic [2*ENTRY_W-1:0] pair;
  logic [3:0]           pair_state;
  logic [ENTRY_W-1:0]   left;
  logic [ENTRY_W-1:0]   right;
  logic [1:0]           left_state;
  logic [1:0]           right_state;
  logic [KEY_W-1:0]     entry_key;
  logic                 right_key_lower;
  logic                 right_smaller;
  logic                 left_below_entry;
  logic                 right_below_entry;
  logic                 take_entry;
  logic                 take_left;
  logic                 take_right;
  logic                 moves;
  logic [ENTRY_W-1:0]   node;
  logic [1:0]           node_state;
  logic [2*ENTRY_W-1:0] node_pair;
  logic [3:0]           node_pair_state;
  logic                 write_clock;
  logic                 next_clock;
  logic                 load;

  assign index = op_index & INDEX_MASK;
  assign entry_key = op_entry[ENTRY_W-1:ROW_W];

  // The operation two cycles ahead writes the level below one cycle after this pair
  // was read, so take its registered write data when the words match.
  // The match of the upper six word bits is registered a cycle early from both
  // levels' next state, so only bit 0, the late child choice of the level above,
  // is compared here. Each copy selects one slice of both entries, and the last
  // copy also selects the states. Synthesis keeps the copies (keep).
  if (HAS_CHILDREN) begin : forward
    for (genvar c = 0; c < HEAP_COPIES; c++) begin : copy
      (* keep *) logic match_high;
      (* keep *) logic word_low;

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          match_high <= 1'b0;
        end else begin
          match_high <= forward_valid_next && (forward_word_next[6:1] == (above_index_next & INDEX_MASK[6:1]));
        end
      end

      always_ff @(posedge clk) begin
        word_low <= forward_word_next[0];
      end

      assign forward_hit[c] = match_high && (word_low == index[0]);
    end
  end else begin : no_forward
    assign forward_hit = '0;
  end

  for (genvar c = 0; c < HEAP_COPIES; c++) begin : slice
    assign pair[c*SLICE_W +: SLICE_W] = forward_hit[c] ? forward_data[c*SLICE_W +: SLICE_W]
                                                       : child_data[c*SLICE_W +: SLICE_W];
    assign pair[ENTRY_W + c*SLICE_W +: SLICE_W] = forward_hit[c] ? forward_data[ENTRY_W + c*SLICE_W +: SLICE_W]
                                                                 : child_data[ENTRY_W + c*SLICE_W +: SLICE_W];
  end
  assign pair_state = forward_hit[HEAP_COPIES-1] ? forward_state : child_state;

  assign left = pair[ENTRY_W-1:0];
  assign right = pair[2*ENTRY_W-1:ENTRY_W];
  assign left_state = pair_state[1:0];
  assign right_state = pair_state[3:2];

  // Compare the three candidates in parallel
  assign right_key_lower = right[ENTRY_W-1:ROW_W] < left[ENTRY_W-1:ROW_W];
  assign right_smaller = (right_state < left_state) ||
                         ((right_state == ST_ROW) && (left_state == ST_ROW) && right_key_lower);
  assign left_below_entry = ranks_below(left_state, left[ENTRY_W-1:ROW_W], op_state, entry_key);
  assign right_below_entry = ranks_below(right_state, right[ENTRY_W-1:ROW_W], op_state, entry_key);

  // Select the smallest with one-hot terms
  assign take_left = HAS_CHILDREN && !right_smaller && left_below_entry;
  assign take_right = HAS_CHILDREN && right_smaller && right_below_entry;
  assign take_entry = !(take_left || take_right);
  assign moves = !take_entry;

  // The entry's node and sibling multiplexers take the select from copies of their own
  // (topk_heap_select), each for one slice. A level without children keeps the entry.
  logic [ENTRY_W-1:0] sibling;
  if (HAS_CHILDREN) begin : select
    for (genvar c = 0; c < HEAP_COPIES; c++) begin : copy
      topk_heap_select #(
        .W (SLICE_W)
      ) slice (
        .left_state        (left_state),
        .right_state       (right_state),
        .right_key_lower   (right_key_lower),
        .left_below_entry  (left_below_entry),
        .right_below_entry (right_below_entry),
        .entry             (op_entry[c*SLICE_W +: SLICE_W]),
        .left              (left[c*SLICE_W +: SLICE_W]),
        .right             (right[c*SLICE_W +: SLICE_W]),
        .node              (node[c*SLICE_W +: SLICE_W]),
        .sibling           (sibling[c*SLICE_W +: SLICE_W])
      );
    end
  end else begin : keep_entry
    assign node = op_entry;
    assign sibling = right;
  end
  assign node_state = ({2{take_entry}} & op_state) | ({2{take_left}} & left_state) | ({2{take_right}} & right_state);

  // Place the node beside its sibling
  assign node_pair = index[0] ? {node, op_sibling} : {op_sibling, node};
  assign node_pair_state = index[0] ? {node_state, op_sibling_state} : {op_sibling_state, node_state};

  // Issue the read two levels down
  assign ahead_valid = op_valid && HAS_CHILDREN;
  assign ahead_base = index;
  assign ahead_choice = right_smaller;

  // Register the pair write
  assign load = op_valid || drain_write;

  topk_clock_gate write_gate (
    .clk     (clk),
    .en      (load),
    .test_se (test_se),
    .gclk    (write_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load;
    end
  end

  always_ff @(posedge write_clock) begin
    if (drain_write) begin
      write_word <= drain_word;
      write_data <= drain_data;
    end else begin
      write_word <= 7'(index >> 1);
      write_data <= node_pair;
    end
  end

  // Next state of the write registers and of the index, for the neighbouring levels
  assign write_valid_next = !(rst || clear) && load;
  assign write_word_next = !load ? write_word : drain_write ? drain_word : 7'(index >> 1);
  assign next_index_high_next = op_valid ? index[5:0] : next_index[6:1];

  // The level 0 state register is the root state, so a clear must reach it
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_state <= {ST_EMPTY, ST_EMPTY};
    end else if (drain_write) begin
      write_state <= drain_state;
    end else if (op_valid) begin
      write_state <= node_pair_state;
    end
  end

  // Pass the entry to the smaller child
  topk_clock_gate next_gate (
    .clk     (clk),
    .en      (op_valid),
    .test_se (test_se),
    .gclk    (next_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= op_valid && moves;
    end
  end

  always_ff @(posedge next_clock) begin
    next_entry <= op_entry;
    next_state <= op_state;
    next_index <= {index[6:0], right_smaller};
    next_sibling <= sibling;
    next_sibling_state <= right_smaller ? left_state : right_state;
  end

endmodule
