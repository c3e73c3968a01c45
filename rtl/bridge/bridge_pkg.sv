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
  // is 2^21 words per bank and the largest frame uses 648,000 of them. Every
  // slice line starts on a burst of four words.
  localparam int SLOT_WORD_BITS  = 21;
  localparam int COL_BITS        = 9;
  localparam int BURST_WORDS     = 4;
  localparam int SLOT_BURST_BITS = SLOT_WORD_BITS - 2;
  localparam int ROW_BURST_BITS  = COL_BITS - 2;

  // Words of a slice line, W/4 pixels of 20 bits
  function automatic logic [8:0] line_words(input logic [11:0] width);
    return 9'(({1'b0, width, 2'b00} + {3'b000, width}) >> 6);
  endfunction

  // Bursts of a slice line, the pitch in bursts
  function automatic logic [6:0] line_bursts(input logic [8:0] words);
    return 7'((10'(words) + 10'd3) >> 2);
  endfunction

  // Words of the last burst of a slice line, 1 to 4
  function automatic logic [2:0] tail_words(input logic [8:0] words);
    return {1'b0, 2'(words - 9'd1)} + 3'd1;
  endfunction

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_FREE, SLOT_WRITING, SLOT_COMMITTED, SLOT_READING, SLOT_READ_DONE
  } slot_state_t;

endpackage
