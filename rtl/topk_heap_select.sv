// One copy of a heap level's child select, for a slice of the entry
//
// The level compares its two children and the entry once. Each copy forms the
// select from those compares again and drives only its slice of the node and
// sibling multiplexers, so that no select net carries the whole entry. Synthesis
// keeps each copy apart (keep_hierarchy), since the copies are equal logic.

module topk_heap_select
  import topk_pkg::*;
#(
  parameter int W = ENTRY_W / HEAP_COPIES
) (
  // Compares of the level
  input  logic [1:0]   left_state,
  input  logic [1:0]   right_state,
  input  logic         right_key_lower,
  input  logic         left_below_entry,
  input  logic         right_below_entry,

  // Slices of the candidates
  input  logic [W-1:0] entry,
  input  logic [W-1:0] left,
  input  logic [W-1:0] right,

  // Slices of the selected node and of the sibling passed down
  output logic [W-1:0] node,
  output logic [W-1:0] sibling
);

  logic right_smaller;
  logic take_left;
  logic take_right;
  logic take_entry;

  // Right ranks below left: EMPTY, then ROW by transformed key, then VOID
  assign right_smaller = (right_state < left_state) ||
                         ((right_state == ST_ROW) && (left_state == ST_ROW) && right_key_lower);
  assign take_left = !right_smaller && left_below_entry;
  assign take_right = right_smaller && right_below_entry;
  assign take_entry = !(take_left || take_right);

  assign node = ({W{take_entry}} & entry) | ({W{take_left}} & left) | ({W{take_right}} & right);
  assign sibling = right_smaller ? left : right;

endmodule
