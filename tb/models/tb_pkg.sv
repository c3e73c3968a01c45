`timescale 1ps/1fs
package tb_pkg;

  int error_count = 0;
  int error_limit = 50;
  string first_error = "";

  // Every checker reports here
  function automatic void tb_error(string source, string message);
    error_count++;
    if (error_count == 1) first_error = {source, ": ", message};
    if (error_count <= error_limit)
      $display("TB ERROR %0.3f ns %s: %s", $realtime / 1000.0, source, message);
    else if (error_count == error_limit + 1)
      $display("TB ERROR further errors not printed");
  endfunction

  function automatic void tb_note(string source, string message);
    $display("TB NOTE %0.3f ns %s: %s", $realtime / 1000.0, source, message);
  endfunction

  // CRC-8, polynomial 0x07, initial 0, no reflection
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  // CRC-32 register update over one 16-bit link word, MSB first, no reflection
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [15:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--)
      value = (value[31] ^ data[i]) ? {value[30:0], 1'b0} ^ 32'h04C1_1DB7 : {value[30:0], 1'b0};
    return value;
  endfunction

  // CRC-16 register update over one 48-bit mux word, polynomial 0x1021, bit 47 first, no reflection
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [47:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 47; i >= 0; i--)
      value = (value[15] ^ data[i]) ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  // One source frame: raster, clock and planted faults
  typedef struct {
    string path;
    int    h_total, h_active, h_sync, h_back;
    int    v_total, v_active, v_sync, v_back;
    real   mhz;                  // 0 keeps the running frequency
    real   ppm;
    int    extra_lines;
    int    short_line, short_clocks;
    int    long_line, long_clocks;
    logic  stuck_vs;
    int    stop_line, stop_clock_index;
    int    cut_lines;            // the next frame starts after this many active lines, -1 for none
    real   stop_us;
    int    vs_lead;              // clocks from a one-clock vid_vs to the first active line, 0 for whole sync lines
  } video_frame_t;

  // Packets from the link receiver to the scoreboard
  class rx_packet;
    logic [63:0] words[$];
    realtime     done_time;
  endclass

  rx_packet packet_queue[$];

  function automatic logic contains(string text, string part);
    if (part.len() == 0) return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage
