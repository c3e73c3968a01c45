`timescale 1ps/1fs
module scoreboard;
  import tb_pkg::*;

  // EXPECTED FRAMES
  typedef logic [63:0] word_queue_t[$];

  class candidate_t;
    string       name;
    int          lines;
    word_queue_t packets[$];
  endclass

  class received_frame_t;
    int       frame_number;
    int       lines;
    int       total_lines;
    logic     complete;
    realtime  start_time;
    realtime  end_time;
    longint   payload_bits;
    string    matching[$];
  endclass

  candidate_t      candidates[$];
  received_frame_t frames[$];
  received_frame_t current;

  string expected_names[$];
  int    expected_numbers[$];      // -1 takes any number above the previous one
  string forbidden[$];
  logic  allow_partial = 1'b0;
  realtime mark_time = 0.0;
  int    complete_after_mark = 0;
  int    packets_checked = 0;

  function automatic logic add_candidate(string name, string path);
    candidate_t candidate;
    int file;
    string line;
    logic [63:0] value;
    word_queue_t words;
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error("scoreboard", {"cannot read ", path});
      return 1'b0;
    end
    void'($fgets(line, file));
    if (line.substr(0, 3) != "SBP1") begin
      tb_error("scoreboard", {"not a packet file: ", path});
      $fclose(file);
      return 1'b0;
    end
    while ($fscanf(file, "%h", value) == 1) words.push_back(value);
    $fclose(file);
    candidate = new();
    candidate.name = name;
    while (words.size() >= 2) begin
      word_queue_t packet;
      int payload;
      payload = 4 * int'(words[1][51:40]) / 8;
      if (words.size() < 2 + payload) begin
        tb_error("scoreboard", {"truncated packet file ", path});
        return 1'b0;
      end
      for (int w = 0; w < 2 + payload; w++) packet.push_back(words.pop_front());
      candidate.packets.push_back(packet);
    end
    candidate.lines = candidate.packets.size();
    if (candidate.lines == 0) begin
      tb_error("scoreboard", {"no packets in ", path});
      return 1'b0;
    end
    candidates.push_back(candidate);
    return 1'b1;
  endfunction

  function automatic void expect_frame(string name, int frame_number);
    expected_names.push_back(name);
    expected_numbers.push_back(frame_number);
  endfunction

  // A name ending in * stands for every source frame of a stream
  function automatic logic name_matches(string pattern, string name);
    if (pattern.len() > 0 && pattern.substr(pattern.len() - 1, pattern.len() - 1) == "*")
      return pattern.len() == 1 || (name.len() >= pattern.len() - 1 &&
                                    name.substr(0, pattern.len() - 2) == pattern.substr(0, pattern.len() - 2));
    return name == pattern;
  endfunction

  function automatic candidate_t find(string name);
    foreach (candidates[i]) if (candidates[i].name == name) return candidates[i];
    return null;
  endfunction

  // Compare with the frame number of the received header, which is checked on its own
  function automatic int first_difference(logic [63:0] received[$], word_queue_t expected);
    if (received.size() != expected.size()) return -2;
    foreach (received[w]) begin
      logic [63:0] reference;
      reference = expected[w];
      if (w == 0) reference[63:48] = received[0][63:48];
      if (received[w] !== reference) return w;
    end
    return -1;
  endfunction

  // CHECK ONE PACKET
  function automatic void check(rx_packet packet);
    int frame_number;
    int line;
    logic first;
    logic new_frame;
    logic stopped;
    string kept[$];
    frame_number = packet.words[0][63:48];
    line = packet.words[0][47:36];
    first = packet.words[0][34];
    stopped = 1'b0;
    packets_checked++;

    new_frame = first || current == null;
    if (!new_frame) new_frame = current.complete || frame_number != current.frame_number;
    if (new_frame) begin
      if (current != null) stopped = !current.complete;
      if (stopped && !allow_partial)
        tb_error("scoreboard", $sformatf("frame %0d stopped after %0d of %0d lines", current.frame_number,
                                         current.lines, current.total_lines));
      current = new();
      current.frame_number = frame_number;
      current.lines = 0;
      current.total_lines = packet.words[0][19:8];
      current.complete = 1'b0;
      current.start_time = packet.done_time;
      current.payload_bits = 0;
      foreach (candidates[i]) current.matching.push_back(candidates[i].name);
      frames.push_back(current);
      if (line != 0)
        tb_error("scoreboard", $sformatf("frame %0d starts at line %0d", frame_number, line));
    end

    if (line != current.lines) begin
      tb_error("scoreboard", $sformatf("frame %0d line %0d received, line %0d expected", frame_number, line,
                                       current.lines));
      current.lines = line;
    end

    foreach (current.matching[i]) begin
      candidate_t candidate;
      candidate = find(current.matching[i]);
      if (line < candidate.lines && first_difference(packet.words, candidate.packets[line]) == -1)
        kept.push_back(current.matching[i]);
    end
    if (kept.size() == 0) begin
      if (current.matching.size() > 0) begin
        candidate_t candidate;
        int difference;
        candidate = find(current.matching[0]);
        difference = (line < candidate.lines) ? first_difference(packet.words, candidate.packets[line]) : -3;
        if (difference >= 0)
          tb_error("scoreboard", $sformatf("frame %0d line %0d word %0d is %016h, %s has %016h", frame_number, line,
                                           difference, packet.words[difference], candidate.name,
                                           candidate.packets[line][difference]));
        else
          tb_error("scoreboard", $sformatf("frame %0d line %0d has %0d words, %s has %0d", frame_number, line,
                                           packet.words.size(), candidate.name,
                                           line < candidate.lines ? candidate.packets[line].size() : 0));
      end
      current.matching.delete();
    end else
      current.matching = kept;

    current.lines = line + 1;
    current.end_time = packet.done_time;
    current.payload_bits += 64 * (packet.words.size() - 2);
    if (packet.words[0][35]) begin
      current.complete = 1'b1;
      if (current.lines != current.total_lines)
        tb_error("scoreboard", $sformatf("frame %0d ends at line %0d of %0d", frame_number, line, current.total_lines));
    end
  endfunction

  always #(100.0e3) while (packet_queue.size() > 0) check(packet_queue.pop_front());

  // RESULTS
  function automatic int complete_frames();
    int count;
    count = 0;
    foreach (frames[i]) if (frames[i].complete && frames[i].matching.size() > 0) count++;
    return count;
  endfunction

  function automatic void drain();
    while (packet_queue.size() > 0) check(packet_queue.pop_front());
  endfunction

  function automatic string frame_text(received_frame_t frame);
    string text;
    text = $sformatf("#%0d ", frame.frame_number);
    if (!frame.complete) text = {text, "partial "};
    foreach (frame.matching[i]) begin
      if (i > 0) text = {text, "|"};
      text = {text, frame.matching[i]};
    end
    if (frame.matching.size() == 0) text = {text, "none"};
    return text;
  endfunction

  function automatic string summary();
    string text;
    text = "";
    foreach (frames[i]) begin
      if (i > 0) text = {text, ", "};
      text = {text, frame_text(frames[i])};
    end
    return text;
  endfunction

  function automatic void report_rates();
    foreach (frames[i])
      if (frames[i].complete && frames[i].end_time > frames[i].start_time)
        $display("TB MEASURE frame #%0d packets from %0.1f to %0.1f us, payload %0.3f Gb/s over that time",
                 frames[i].frame_number, frames[i].start_time / 1.0e6, frames[i].end_time / 1.0e6,
                 real'(frames[i].payload_bits) / ((frames[i].end_time - frames[i].start_time) / 1.0e3));
  endfunction

  // Complete frames must be exactly the expected list, in order
  function automatic void final_check();
    int next;
    int after_mark;
    int last_number;
    drain();
    next = 0;
    after_mark = 0;
    last_number = -1;
    foreach (frames[i]) begin
      received_frame_t frame;
      frame = frames[i];
      foreach (forbidden[f])
        if (frame.matching.size() == 1 && frame.matching[0] == forbidden[f])
          tb_error("scoreboard", {"frame from a dropped source frame reached the link: ", frame_text(frame)});
      if (frame.frame_number < last_number || (frame.frame_number == last_number && !allow_partial))
        tb_error("scoreboard", $sformatf("frame number %0d after %0d", frame.frame_number, last_number));
      last_number = frame.frame_number;
      if (!frame.complete) begin
        if (!allow_partial) tb_error("scoreboard", {"partial frame ", frame_text(frame)});
        continue;
      end
      if (frame.matching.size() == 0) continue;
      if (frame.start_time >= mark_time) after_mark++;
      if (expected_names.size() == 0) continue;
      if (next >= expected_names.size()) begin
        tb_error("scoreboard", {"frame not expected: ", frame_text(frame)});
        continue;
      end
      begin
        logic found;
        found = 1'b0;
        foreach (frame.matching[m]) if (name_matches(expected_names[next], frame.matching[m])) found = 1'b1;
        if (!found || (expected_numbers[next] >= 0 && frame.frame_number != expected_numbers[next]))
          tb_error("scoreboard", $sformatf("received %s, expected #%0d %s", frame_text(frame), expected_numbers[next],
                                           expected_names[next]));
      end
      next++;
    end
    if (next < expected_names.size())
      tb_error("scoreboard", $sformatf("%0d of %0d expected frames received complete: %s", next,
                                       expected_names.size(), summary()));
    if (after_mark < complete_after_mark)
      tb_error("scoreboard", $sformatf("%0d complete frames after the marked event, %0d required: %s", after_mark,
                                       complete_after_mark, summary()));
  endfunction

endmodule
