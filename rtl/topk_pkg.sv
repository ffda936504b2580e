// Sawfly-TOPK shared definitions

package topk_pkg;

  // Entry layout: transformed key above row ID
  localparam int KEY_W = 32;
  localparam int ROW_W = 32;
  localparam int ENTRY_W = KEY_W + ROW_W;
  localparam int LANES = 8;

  // Heap geometry
  localparam int HEAP_LEVELS = 9;
  localparam int HEAP_SLOTS = 511;
  localparam int SLOT_W = 9;
  localparam int COUNT_W = 10;

  // Copies of each level's forwarding registers and of its select, each serving
  // ENTRY_W / HEAP_COPIES bits of both entries of a pair
  localparam int HEAP_COPIES = 4;

  // Slot states, in compare order
  localparam logic [1:0] ST_EMPTY = 2'b00;
  localparam logic [1:0] ST_ROW = 2'b01;
  localparam logic [1:0] ST_VOID = 2'b10;

  // Engine state code seen by the ring, one bit changes at a time in normal operation
  localparam logic [1:0] CODE_RESET = 2'b00;
  localparam logic [1:0] CODE_IDLE = 2'b01;
  localparam logic [1:0] CODE_BUSY = 2'b11;
  localparam logic [1:0] CODE_DONE = 2'b10;

  // Register file macros under MBIST
  localparam int MACROS = 10;
  localparam int BIST_ADDR_W = 7;

endpackage
