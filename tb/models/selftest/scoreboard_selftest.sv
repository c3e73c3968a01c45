`timescale 1ps/1fs
module scoreboard_selftest;
  import tb_pkg::*;

  scoreboard board ();

  string test_case;
  string packet_path;

  initial begin
    int file;
    string line;
    logic [63:0] value;
    logic [63:0] words[$];
    int packet_count;
    if (!$value$plusargs("case=%s", test_case)) test_case = "good";
    void'($value$plusargs("packets=%s", packet_path));
    void'(board.add_candidate("A_0", packet_path));
    board.expect_frame("A_0", 5);

    file = $fopen(packet_path, "r");
    void'($fgets(line, file));
    while ($fscanf(file, "%h", value) == 1) words.push_back(value);
    $fclose(file);

    // Each packet goes in as the receiver would deliver it, with the planted fault
    packet_count = 0;
    while (words.size() > 0) begin
      rx_packet packet;
      int payload;
      packet = new();
      payload = 4 * int'(words[1][51:40]) / 8;
      for (int w = 0; w < 2 + payload; w++) packet.words.push_back(words.pop_front());
      if (test_case == "bit_flip" && packet_count == 3) packet.words[10][17] = ~packet.words[10][17];
      if (test_case == "frame_number") packet.words[0][48] = ~packet.words[0][48];
      if (!(test_case == "missing_line" && packet_count == 4)) packet_queue.push_back(packet);
      packet_count++;
    end
    #(1.0e6);
    board.final_check();
    if (test_case == "good") begin
      if (error_count == 0 && board.complete_frames() == 1) $display("RESULT PASS scoreboard_good");
      else $display("RESULT FAIL scoreboard_good %s", first_error);
    end else begin
      if (error_count != 0) $display("RESULT PASS scoreboard_rejects_%s", test_case);
      else $display("RESULT FAIL scoreboard_rejects_%s no error reported", test_case);
    end
    $finish;
  end

endmodule
