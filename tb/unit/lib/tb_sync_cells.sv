// Randomized testbench of pulse_sync and handshake_reg with resets of either side.
`timescale 1ps / 1ps

module tb_sync_cells;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst_n = 1'b0;
  logic dst_rst_n = 1'b0;

  int src_half = 3300;
  int dst_half = 9100;

  always #(src_half) src_clk = ~src_clk;
  always #(dst_half) dst_clk = ~dst_clk;

  // DEVICES
  logic        src_pulse = 1'b0;
  logic        dst_pulse;
  logic        src_load = 1'b0;
  logic [31:0] src_data = '0;
  logic        src_busy;
  logic [31:0] dst_data;
  logic        dst_valid;
  logic        dst_update;

  pulse_sync u_pulse (.src_clk, .src_rst_n, .src_pulse, .dst_clk, .dst_rst_n, .dst_pulse);

  handshake_reg #(.WIDTH(32)) u_hold (
    .src_clk, .src_rst_n, .src_load, .src_data, .src_busy,
    .dst_clk, .dst_rst_n, .dst_data, .dst_valid, .dst_update);

  int    errors = 0;
  int    failed = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
  endtask

  task automatic report(input string name);
    if (errors == 0) $display("RESULT PASS %s", name);
    else begin
      $display("RESULT FAIL %s %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
  endtask

  // PULSE COUNTS
  int sent = 0;
  int received = 0;

  always @(posedge dst_clk) if (dst_pulse) received++;

  // Pulses at least four destination cycles apart.
  task automatic send_pulses(input int count);
    repeat (count) begin
      @(posedge src_clk);
      src_pulse <= 1'b1;
      sent++;
      @(posedge src_clk);
      src_pulse <= 1'b0;
      repeat ((4 * dst_half) / src_half + $urandom_range(3)) @(posedge src_clk);
      repeat (4) @(posedge dst_clk);
    end
  endtask

  // HELD VALUES
  // Every update carries a value that was loaded, in load order, and the
  // copy settles to the last value loaded since the last source reset.
  logic [31:0] loaded [$];
  int          next_index = 0;

  always @(posedge dst_clk) begin
    if (dst_update) begin
      int found;
      found = -1;
      for (int i = next_index; i < loaded.size(); i++)
        if (loaded[i] == dst_data) begin found = i; break; end
      if (found < 0) fail($sformatf("update %h was not loaded after the last update", dst_data));
      else next_index = found;
    end
  end

  task automatic load_values(input int count);
    repeat (count) begin
      @(posedge src_clk);
      src_load <= 1'b1;
      src_data <= $urandom;
      @(posedge src_clk);
      src_load <= 1'b0;
      loaded.push_back(src_data);
      repeat ($urandom_range(30)) @(posedge src_clk);
    end
  endtask

  task automatic settle_and_check(input string context_name);
    repeat (40) @(posedge dst_clk);
    if (loaded.size() == 0) begin
      if (dst_valid) fail($sformatf("%s: copy valid with nothing loaded", context_name));
    end else if (!dst_valid || dst_data != loaded[$]) begin
      fail($sformatf("%s: copy %h valid %b, last loaded %h", context_name, dst_data, dst_valid, loaded[$]));
    end
  endtask

  task automatic reset_source;
    #($urandom_range(src_half) + 1) src_rst_n = 1'b0;
    repeat (16) @(posedge src_clk);
    #1 src_rst_n = 1'b1;
  endtask

  task automatic reset_destination;
    #($urandom_range(dst_half) + 1) dst_rst_n = 1'b0;
    repeat (16) @(posedge dst_clk);
    #1 dst_rst_n = 1'b1;
  endtask

  // CASES
  initial begin
    #50000;
    fork
      begin @(posedge src_clk); #1 src_rst_n = 1'b1; end
      begin @(posedge dst_clk); #1 dst_rst_n = 1'b1; end
    join
    repeat (10) @(posedge dst_clk);

    // Pulses, fast source and then fast destination
    send_pulses(200);
    src_half = 9700;
    dst_half = 2900;
    send_pulses(200);
    repeat (10) @(posedge dst_clk);
    if (received != sent) fail($sformatf("%0d pulses sent, %0d received", sent, received));
    report("pulse_sync_count");

    // A source reset never makes a pulse, and pulses after it arrive
    src_half = 3300;
    dst_half = 9100;
    for (int i = 0; i < 40; i++) begin
      int before_sent, before_received;
      if (i == 20) begin src_half = 9700; dst_half = 2900; end
      send_pulses(i % 2 + 1);
      repeat (10) @(posedge dst_clk);
      before_received = received;
      reset_source();
      repeat (12) @(posedge dst_clk);
      if (received != before_received) fail("pulse from a source reset");
      before_sent = sent;
      before_received = received;
      send_pulses(3);
      repeat (10) @(posedge dst_clk);
      if (received - before_received != sent - before_sent)
        fail($sformatf("%0d pulses after reset, %0d received", sent - before_sent, received - before_received));
    end
    report("pulse_sync_source_reset");

    // A destination reset never makes a pulse
    for (int i = 0; i < 40; i++) begin
      int before_sent, before_received;
      if (i == 20) begin src_half = 3300; dst_half = 9100; end
      send_pulses(i % 2 + 1);
      repeat (10) @(posedge dst_clk);
      before_received = received;
      reset_destination();
      repeat (12) @(posedge dst_clk);
      if (received != before_received) fail("pulse from a destination reset");
      before_sent = sent;
      before_received = received;
      send_pulses(3);
      repeat (10) @(posedge dst_clk);
      if (received - before_received != sent - before_sent) fail("pulse lost after a destination reset");
    end
    report("pulse_sync_destination_reset");

    // Held register, both clock ratios
    load_values(100);
    settle_and_check("after loads");
    src_half = 9700;
    dst_half = 2900;
    load_values(100);
    settle_and_check("after loads, fast destination");
    report("handshake_reg_loads");

    // A destination reset marks the copy stale and the value is sent again
    for (int i = 0; i < 20; i++) begin
      if (i == 10) begin src_half = 3300; dst_half = 9100; end
      fork
        load_values(3);
        begin repeat ($urandom_range(20)) @(posedge dst_clk); reset_destination(); end
      join
      if (dst_valid && !dst_rst_n) fail("copy valid during reset");
      settle_and_check("after a destination reset");
    end
    report("handshake_reg_destination_reset");

    // A source reset marks the copy stale until the next load
    for (int i = 0; i < 20; i++) begin
      if (i == 10) begin src_half = 9700; dst_half = 2900; end
      load_values(2);
      reset_source();
      loaded.delete();
      next_index = 0;
      settle_and_check("after a source reset");
      load_values(2);
      settle_and_check("after a source reset and loads");
    end
    report("handshake_reg_source_reset");

    if (failed != 0) $fatal(1, "%0d cases failed", failed);
    $finish;
  end

endmodule
