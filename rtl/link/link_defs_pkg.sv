// Word kinds and constants shared by the link framer and lane stage.
package link_defs_pkg;

  typedef enum logic [2:0] {
    K_IDLE,
    K_SYNC,
    K_BODY,
    K_CRC_HIGH,
    K_CRC_LOW
  } kind_t;

  localparam logic [15:0] SYNC_FIRST  = 16'h1111;
  localparam logic [15:0] SYNC_SECOND = 16'hBBBB;
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;

  // CRC-32 over one 16-bit link word, most significant bit first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--) begin
      if (next[31] ^ data[i]) next = {next[30:0], 1'b0} ^ CRC_POLY;
      else                    next = {next[30:0], 1'b0};
    end
    return next;
  endfunction

endpackage
