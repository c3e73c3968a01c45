// Link transmitter testbench: lanes deserialized back to packets and checked.
`timescale 1ps / 1ps

module tb_link;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_link_e = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic link_gear_rst = 1'b1;

  always #9091 clk_core = !clk_core;              // 55 MHz
  always #1667 clk_link_e = !clk_link_e;          // 300 MHz
  always @(posedge clk_link_e) clk_link <= !clk_link;

  // DUT
  logic        lf_wr = 1'b0;
  logic [63:0] lf_data = '0;
  logic        lf_sop = 1'b0, lf_eop = 1'b0, lf_drop = 1'b0;
  logic        lf_full, lf_drained;
  logic [3:0]  lvds_data;
  logic        lvds_clk;
  logic        link_idle, link_fault_overflow, link_sending;

  link_tx dut (.*);

  // BAD-INPUT SWITCHES
  // +break_crc makes the receiver expect a wrong CRC, to show the check fails.
  // +break_drained makes the lf_drained check expect the flag one clock early.
  bit break_crc;
  bit break_drained;
  initial break_crc = $test$plusargs("break_crc");
  initial break_drained = $test$plusargs("break_drained");

  // RECEIVER
  // Each lane is sampled in the middle of its four bit times per link clock.
  logic [15:0] stream[$];
  int          clock_errors = 0;
  bit          recording = 0;

  always @(posedge clk_link) begin
    logic [3:0] lane_bits[5];
    for (int t = 3; t >= 0; t--) begin
      #(t == 3 ? 834 : 1667);
      for (int l = 0; l < 4; l++) lane_bits[l][t] = lvds_data[l];
      lane_bits[4][t] = lvds_clk;
    end
    if (recording) begin
      if (lane_bits[4] !== 4'b1100) clock_errors++;
      stream.push_back({lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]});
    end
  end

  // DRAINED FLAG CHECK
  // Words and end marks are counted in at the push and out when the framer takes
  // them, and a flush clears the count. lf_drained may be high only in a clock
  // after which nothing is left, and must be high once nothing has been left for
  // DRAIN_CLOCKS clocks, which covers the read pointer's three synchronizer
  // stages, its two decode stages, the flag flop and the sampling clock.
  localparam int DRAIN_CLOCKS = 7;

  int words_in = 0;
  int marks_in = 0;
  int clocks_out = 0;                // core clocks with nothing in the FIFO
  int drained_falls = 0;
  int drained_rises = 0;
  int latest_rise = 0;
  int flushes_held = 0;              // flushes with words or marks in the FIFO
  int drained_errors = 0;
  string drained_notes[$];
  logic drained_before = 1'b0;

  function automatic void drained_error(input string why);
    drained_notes.push_back($sformatf("%s at %0t", why, $time));
    drained_errors++;
  endfunction

  always @(posedge clk_link) begin
    if (dut.data_pop && !dut.data_empty) words_in--;
    if (dut.mark_pop && !dut.mark_empty) marks_in--;
    if (words_in < 0 || marks_in < 0) drained_error("framer took a word or mark that was flushed");
  end

  always @(negedge rst_link_n or posedge link_gear_rst or negedge rst_core_n) begin
    if (words_in != 0 || marks_in != 0) flushes_held++;
    words_in = 0;
    marks_in = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      clocks_out = 0;
      drained_before = 1'b0;
    end else begin
      int bound;
      bound = break_drained ? DRAIN_CLOCKS - 1 : DRAIN_CLOCKS;

      // the push of this clock counts from the next one
      if (break_drained && dut.data_push) begin
        words_in++;
        if (lf_eop) marks_in++;
      end
      clocks_out = (words_in == 0 && marks_in == 0) ? clocks_out + 1 : 0;
      if (lf_drained && clocks_out == 0)
        drained_error($sformatf("lf_drained high with %0d words and %0d marks in the FIFO", words_in, marks_in));
      if (!lf_drained && clocks_out >= bound)
        drained_error($sformatf("lf_drained low %0d clocks after the FIFO emptied", clocks_out));
      if (!break_drained && dut.data_push) begin
        words_in++;
        if (lf_eop) marks_in++;
      end

      if (lf_drained && !drained_before) begin
        drained_rises++;
        if (clocks_out > latest_rise) latest_rise = clocks_out;
      end
      if (!lf_drained && drained_before) drained_falls++;
      drained_before = lf_drained;
    end
  end

  // CRC-32 MODEL
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] data);
    for (int i = 15; i >= 0; i--) begin
      if (crc[31] ^ data[i]) crc = {crc[30:0], 1'b0} ^ 32'h04C11DB7;
      else                   crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // PACKETS
  typedef logic [63:0] packet_t[$];

  function automatic packet_t make_packet(input int line, input int chunk_bytes);
    packet_t p;
    p.push_back({16'h0042, 12'(line), 4'b0000, 12'd384, 12'd8, 8'hD5});
    p.push_back({12'd8, 12'(chunk_bytes), 1'b0, 4'd8, 2'd0, 33'd0});
    for (int i = 0; i < chunk_bytes / 2; i++) p.push_back({$urandom, $urandom});
    return p;
  endfunction

  task automatic put_word(input logic [63:0] data, input bit sop, input bit eop, input bit drop);
    @(negedge clk_core);
    while (lf_full) begin
      lf_wr = 1'b0;
      @(negedge clk_core);
    end
    lf_wr   = 1'b1;
    lf_data = data;
    lf_sop  = sop;
    lf_eop  = eop;
    lf_drop = drop;
  endtask

  task automatic put_end();
    @(negedge clk_core);
    lf_wr = 1'b0;
  endtask

  task automatic send_packet(input packet_t p, input bit drop);
    for (int i = 0; i < p.size(); i++)
      put_word(p[i], i == 0, i == p.size() - 1, drop && i == p.size() - 1);
    put_end();
  endtask

  // STREAM CHECK
  // Splits the recorded words into idle runs and packets. A packet is read with
  // the length from its header, and the two words after it are its CRC.
  typedef struct {
    packet_t words;
    bit      crc_good;
    int      idle_before;
  } received_t;

  received_t received[$];
  int        stream_errors;
  string     stream_note;

  function automatic void parse_stream(input int start);
    int idle_run = 0;
    logic [15:0] last_idle = 16'h0000;
    bit have_idle = 0;
    int i = start;
    received.delete();
    stream_errors = 0;
    stream_note = "";
    while (i < stream.size()) begin
      logic [15:0] w = stream[i];
      if (w == 16'hFFFF || w == 16'h0000) begin
        if (have_idle && w == last_idle) begin
          stream_errors++;
          stream_note = $sformatf("idle not alternating at word %0d", i);
        end
        last_idle = w;
        have_idle = 1;
        idle_run++;
        i++;
      end else if (w == 16'h1111 && i + 10 < stream.size() && stream[i+1] == 16'hBBBB) begin
        received_t r;
        logic [31:0] crc = '1;
        int words;
        if (last_idle != 16'h0000) begin
          stream_errors++;
          stream_note = $sformatf("packet at word %0d not after 0x0000", i);
        end
        i += 2;
        for (int k = 0; k < 2; k++) begin
          r.words.push_back({stream[i], stream[i+1], stream[i+2], stream[i+3]});
          i += 4;
        end
        words = int'(r.words[1][51:40]) / 2;
        for (int k = 0; k < words && i + 3 < stream.size(); k++) begin
          r.words.push_back({stream[i], stream[i+1], stream[i+2], stream[i+3]});
          i += 4;
        end
        foreach (r.words[k])
          for (int h = 3; h >= 0; h--) crc = crc_step(crc, r.words[k][16*h +: 16]);
        if (break_crc) crc = crc ^ 32'h1;
        r.crc_good = i + 1 < stream.size() && {stream[i], stream[i+1]} == ~crc;
        r.idle_before = idle_run;
        received.push_back(r);
        i += 2;
        idle_run = 0;
        have_idle = 0;
        last_idle = 16'h0000;
      end else begin
        stream_errors++;
        stream_note = $sformatf("unexpected word %h at %0d", w, i);
        i++;
      end
    end
  endfunction

  // RESULTS
  int failures = 0;

  task automatic result(input string name, input bit pass, input string why);
    if (pass) $display("RESULT PASS %s", name);
    else begin
      $display("RESULT FAIL %s %s", name, why);
      failures++;
    end
  endtask

  function automatic string compare(input packet_t sent[$], input int first_idle);
    if (stream_errors != 0) return stream_note;
    if (received.size() != sent.size())
      return $sformatf("%0d packets received, %0d expected", received.size(), sent.size());
    foreach (sent[p]) begin
      if (received[p].words != sent[p]) return $sformatf("packet %0d words differ", p);
      if (!received[p].crc_good) return $sformatf("packet %0d bad CRC", p);
      if (received[p].idle_before < (p == 0 ? first_idle : 4))
        return $sformatf("packet %0d after only %0d idle words", p, received[p].idle_before);
    end
    return "";
  endfunction

  task automatic wait_link_quiet();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet = (link_idle && !link_sending) ? quiet + 1 : 0;
    end
    repeat (40) @(posedge clk_link);
  endtask

  int cut_end;                     // first word after the closing CRC

  // Checks the words after the first sync against the sent packet up to the cut,
  // then the two closing words and the idle words after them.
  function automatic string check_cut(input packet_t sent, input int start);
    int i = -1;
    int n = 0;
    logic [15:0] body[$];
    logic [31:0] crc = '1;
    for (int k = start; k + 1 < stream.size() && i < 0; k++)
      if (stream[k] == 16'h1111 && stream[k+1] == 16'hBBBB) i = k + 2;
    if (i < 0) return "no packet start seen";
    foreach (sent[w]) for (int h = 3; h >= 0; h--) body.push_back(sent[w][16*h +: 16]);
    while (n < body.size() && i + n < stream.size() && stream[i+n] == body[n]) begin
      crc = crc_step(crc, body[n]);
      n++;
    end
    if (n == 0 || n == body.size()) return $sformatf("cut not seen (%0d words matched)", n);
    if (i + n + 6 > stream.size()) return "stream ends after the cut";
    if ($test$plusargs("dump_cut"))
      for (int k = -3; k < 8; k++) $display("cut %0d: %h %s", k, stream[i+n+k], (n + k < body.size() && n + k >= 0) ? $sformatf("(sent %h)", body[n+k]) : "");
    if ({stream[i+n], stream[i+n+1]} != crc)
      return $sformatf("closing words %h %h, expected %h", stream[i+n], stream[i+n+1], crc);
    for (int k = 2; k < 6; k++)
      if (stream[i+n+k] != 16'hFFFF && stream[i+n+k] != 16'h0000)
        return $sformatf("word %h after the closing CRC", stream[i+n+k]);
    cut_end = i + n + 2;
    return "";
  endfunction

  // SEQUENCE
  initial begin
    packet_t sent[$];
    packet_t big;
    string why;
    int mark;
    int fault_seen;

    repeat (4) @(posedge clk_link);
    link_gear_rst = 1'b0;
    repeat (3) @(posedge clk_link);
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    recording  = 1'b1;
    repeat (20) @(posedge clk_core);

    // several packets, first one after power-on
    sent.delete();
    sent.push_back(make_packet(0, 8));
    sent.push_back(make_packet(1, 2));
    sent.push_back(make_packet(2, 96));
    sent.push_back(make_packet(3, 16));
    foreach (sent[p]) send_packet(sent[p], 0);
    wait_link_quiet();
    parse_stream(0);
    why = compare(sent, 64);
    result("link_packets_crc", why == "" && clock_errors == 0,
           why != "" ? why : $sformatf("%0d clock lane errors", clock_errors));

    // three full 8 bpp lines back to back: the FIFO holds two, lf_full holds the third
    mark = stream.size();
    sent.delete();
    for (int p = 0; p < 3; p++) sent.push_back(make_packet(10 + p, 960));
    fault_seen = 0;
    fork
      foreach (sent[p]) send_packet(sent[p], 0);
      begin
        repeat (6000) begin
          @(posedge clk_core);
          if (link_fault_overflow) fault_seen++;
        end
      end
    join
    wait_link_quiet();
    parse_stream(mark);
    why = compare(sent, 4);
    // the second and third lines wait whole in the FIFO, so the gap is the minimum
    for (int p = 1; p < 3 && why == "" && p < received.size(); p++)
      if (received[p].idle_before != 4)
        why = $sformatf("packet %0d after %0d idle words, 4 expected", p, received[p].idle_before);
    result("link_full_lines", why == "" && fault_seen == 0,
           why != "" ? why : "overflow fault without an overflow");

    // store and forward: no packet leaves before its eop word is written
    mark = stream.size();
    big = make_packet(20, 96);
    for (int i = 0; i + 1 < big.size(); i++) put_word(big[i], i == 0, 1'b0, 1'b0);
    put_end();
    repeat (600) @(posedge clk_core);
    parse_stream(mark);
    why = received.size() == 0 ? "" : "packet sent before its eop";
    put_word(big[big.size()-1], 1'b0, 1'b1, 1'b0);
    put_end();
    wait_link_quiet();
    parse_stream(mark);
    if (why == "") begin
      sent.delete();
      sent.push_back(big);
      why = compare(sent, 4);
    end
    result("link_store_forward", why == "", why);

    // a dropped packet is never sent, the one after it is
    mark = stream.size();
    sent.delete();
    send_packet(make_packet(30, 16), 1);
    sent.push_back(make_packet(31, 8));
    send_packet(sent[0], 0);
    wait_link_quiet();
    parse_stream(mark);
    why = compare(sent, 4);
    result("link_drop", why == "", why);

    // writing while full is flagged
    begin
      int count = 0;
      @(negedge clk_core);
      force dut.lf_full = 1'b1;
      lf_wr = 1'b1;
      @(negedge clk_core);
      lf_wr = 1'b0;
      release dut.lf_full;
      repeat (3) begin
        @(posedge clk_core);
        if (link_fault_overflow) count++;
      end
      result("link_overflow_flag", count == 1, $sformatf("%0d fault pulses", count));
    end

    // core reset in the middle of a packet; the next packet is written from the
    // first cycle after the reset and waits for the flush to end
    mark = stream.size();
    big = make_packet(40, 960);
    sent.delete();
    sent.push_back(make_packet(41, 8));
    send_packet(big, 0);
    wait (link_sending);
    repeat (150) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    send_packet(sent[0], 0);
    wait_link_quiet();
    why = check_cut(big, mark);
    if (why == "") begin
      parse_stream(cut_end);
      why = compare(sent, 4);
    end
    result("link_core_reset_cut", why == "", why);

    // link reset in the middle of a packet: closed, then 64 idle words at least
    mark = stream.size();
    big = make_packet(50, 960);
    sent.delete();
    sent.push_back(make_packet(51, 8));
    send_packet(big, 0);
    wait (link_sending);
    repeat (150) @(posedge clk_core);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    repeat (20) @(posedge clk_link);
    rst_link_n = 1'b1;
    why = "";
    begin
      int reset_end;
      reset_end = stream.size();
      send_packet(sent[0], 0);
      wait_link_quiet();
      why = check_cut(big, mark);
      if (why == "") begin
        parse_stream(reset_end);
        why = compare(sent, 64);
      end
    end
    result("link_link_reset_cut", why == "", why);

    // random sizes, drops and write gaps
    mark = stream.size();
    sent.delete();
    for (int p = 0; p < 40; p++) begin
      packet_t random_packet;
      bit drop;
      random_packet = make_packet(100 + p, 2 * $urandom_range(1, 480));
      drop = $urandom_range(0, 4) == 0;
      if (!drop) sent.push_back(random_packet);
      for (int i = 0; i < random_packet.size(); i++) begin
        if ($urandom_range(0, 9) == 0) begin
          put_end();
          repeat ($urandom_range(1, 20)) @(negedge clk_core);
        end
        put_word(random_packet[i], i == 0, i == random_packet.size() - 1,
                 drop && i == random_packet.size() - 1);
      end
      put_end();
    end
    wait_link_quiet();
    parse_stream(mark);
    why = compare(sent, 4);
    result("link_random_traffic", why == "", why);

    // link reset while the core writes a packet: its tail is dropped, the next packet goes
    mark = stream.size();
    big = make_packet(60, 960);
    sent.delete();
    sent.push_back(make_packet(61, 16));
    fork
      send_packet(big, 0);
      begin
        repeat (100) @(posedge clk_core);
        @(negedge clk_link);
        rst_link_n = 1'b0;
        repeat (20) @(posedge clk_link);
        rst_link_n = 1'b1;
      end
    join
    send_packet(sent[0], 0);
    wait_link_quiet();
    parse_stream(mark);
    why = compare(sent, 64);
    result("link_reset_during_write", why == "", why);

    // gearbox reset in the middle of a packet: pads at 0, then idle and the next packet
    begin
      int gear_end;
      big = make_packet(70, 960);
      sent.delete();
      sent.push_back(make_packet(71, 8));
      send_packet(big, 0);
      wait (link_sending);
      repeat (150) @(posedge clk_core);
      @(negedge clk_link);
      link_gear_rst = 1'b1;
      repeat (8) @(posedge clk_link);
      link_gear_rst = 1'b0;
      gear_end = stream.size();
      send_packet(sent[0], 0);
      wait_link_quiet();
      // the lane stage leaves reset two clocks after the gearbox
      parse_stream(gear_end + 4);
      why = compare(sent, 60);
      result("link_gear_reset", why == "", why);
    end

    // link reset with two whole lines waiting: the flag rises on the flush, and
    // the flushed words are never taken
    begin
      int held_words, held_marks, flushes_before, errors_before, wait_clocks;
      bit low_before;
      errors_before = drained_errors;
      sent.delete();
      sent.push_back(make_packet(81, 8));
      send_packet(make_packet(80, 960), 0);
      send_packet(make_packet(82, 960), 0);
      wait (link_sending);
      repeat (100) @(posedge clk_core);
      held_words = words_in;
      held_marks = marks_in;
      low_before = !lf_drained;
      flushes_before = flushes_held;
      @(negedge clk_link);
      rst_link_n = 1'b0;
      wait_clocks = 0;
      while (!lf_drained && wait_clocks < 50) begin
        @(posedge clk_core);
        wait_clocks++;
      end
      repeat (20) @(posedge clk_link);
      rst_link_n = 1'b1;
      why = "";
      if (!low_before || held_words < 2 || held_marks < 1)
        why = $sformatf("before the reset lf_drained %0d with %0d words and %0d marks held", !low_before,
                        held_words, held_marks);
      else if (flushes_held != flushes_before + 1)
        why = "flush not counted";
      else if (!lf_drained)
        why = $sformatf("lf_drained low %0d core clocks after the flush", wait_clocks);
      if (why == "") begin
        int reset_end;
        reset_end = stream.size();
        send_packet(sent[0], 0);
        wait_link_quiet();
        parse_stream(reset_end);
        why = compare(sent, 64);
      end
      if (why == "" && drained_errors != errors_before)
        why = $sformatf("%0d clocks of lf_drained wrong, first: %s", drained_errors - errors_before,
                        drained_notes[errors_before]);
      result("link_drained_flush", why == "", why);
    end

    result("link_drained_flag", drained_errors == 0 && drained_falls > 10 && flushes_held >= 5,
           drained_errors != 0 ? $sformatf("%0d clocks wrong, first: %s", drained_errors, drained_notes[0])
                               : $sformatf("%0d falls and %0d flushes with words held", drained_falls, flushes_held));
    $display("tb_link: lf_drained fell %0d times and rose %0d times, at most %0d clocks after the FIFO emptied, %0d flushes held words",
             drained_falls, drained_rises, latest_rise, flushes_held);

    if (failures != 0) $fatal(1, "%0d link cases failed", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("RESULT FAIL link_timeout simulation did not finish");
    $fatal(1, "time-out");
  end

endmodule
