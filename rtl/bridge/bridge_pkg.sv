// Capture FIFO word format and SDRAM slot layout of the speed bridge.
package bridge_pkg;

  // CAPTURE FIFO WORD
  localparam int CF_WIDTH = 70;             // {kind, info, data}

  typedef enum logic [1:0] {
    CF_DATA = 2'd0,                         // info[1:0] slice
    CF_FS   = 2'd1,                         // info[0] request
    CF_DESC = 2'd2,                         // info[1:0] tag, data descriptor
    CF_EOF  = 2'd3                          // info[1:0] tag, data[23:0] word count
  } cf_kind_t;

  typedef struct packed {
    cf_kind_t    kind;
    logic [3:0]  info;
    logic [63:0] data;
  } cf_word_t;

  // CAPTURE FAULTS
  localparam int FAULT_LENGTH   = 0;
  localparam int FAULT_COUNT    = 1;
  localparam int FAULT_ORDER    = 2;
  localparam int FAULT_OVERFLOW = 3;

  // SLOT LAYOUT
  // Slice s of a frame lives in bank s. Row bit 12 selects the slot, so a slot
  // is 2^21 words per bank and the largest frame uses 648,000 of them.
  localparam int SLOT_WORD_BITS = 21;
  localparam int COL_BITS       = 9;

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_FREE, SLOT_WRITING, SLOT_COMMITTED, SLOT_READING, SLOT_READ_DONE
  } slot_state_t;

endpackage
