// Testbench of the clock generator simulation view and the reset controller.
`timescale 1ps / 1ps

module tb_clock_reset #(
  parameter int STRETCH = 16
);

  logic       clk_osc = 1'b0;
  logic       rst_n = 1'b0;
  logic       clk_vid = 1'b0;
  logic       clk_usb = 1'b0;
  logic       clk_mem, clk_sdram, clk_core, clk_link_e, clk_link;
  logic       link_gear_rst, locked;
  logic [4:0] soft_reset = '0;
  logic       rst_osc_n, rst_vid_n, rst_mem_n, rst_core_n, rst_link_n, rst_usb_n, rst_por_core_n;

  clock_gen u_clock_gen (
    .clk_osc, .rst_osc_n, .clk_mem, .clk_sdram, .clk_core, .clk_link_e, .clk_link,
    .link_gear_rst, .locked);

  reset_ctrl #(.POR_CYCLES(32), .STRETCH_CYCLES(STRETCH)) u_reset_ctrl (
    .rst_n, .clk_osc, .clk_vid, .clk_mem, .clk_core, .clk_link, .clk_usb, .locked, .soft_reset,
    .rst_osc_n, .rst_vid_n, .rst_mem_n, .rst_core_n, .rst_link_n, .rst_usb_n, .rst_por_core_n);

  // SOURCES
  realtime osc_half = 20000;
  bit      osc_run = 1'b1;

  always begin
    #(osc_half);
    if (osc_run) clk_osc = ~clk_osc;
  end
  always #3367 clk_vid = ~clk_vid;
  always #8333 clk_usb = ~clk_usb;

  // MEASUREMENT
  // Mean period over n rising edges, in ps.
  task automatic period(input string name, input int n, output realtime value);
    realtime start;
    case (name)
      "mem":    begin @(posedge clk_mem);    start = $realtime; repeat (n) @(posedge clk_mem);    end
      "core":   begin @(posedge clk_core);   start = $realtime; repeat (n) @(posedge clk_core);   end
      "link_e": begin @(posedge clk_link_e); start = $realtime; repeat (n) @(posedge clk_link_e); end
      "link":   begin @(posedge clk_link);   start = $realtime; repeat (n) @(posedge clk_link);   end
      default:  begin @(posedge clk_sdram);  start = $realtime; repeat (n) @(posedge clk_sdram);  end
    endcase
    value = ($realtime - start) / n;
  endtask

  int    errors = 0;
  int    failed = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
  endtask

  task automatic check_period(input string name, input realtime expected);
    realtime value;
    period(name, 200, value);
    if (value < expected * 0.999 || value > expected * 1.001)
      fail($sformatf("%s period %0.1f ps, expected %0.1f", name, value, expected));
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

  // Pulse one or more SOFT_RESET bits for one core cycle.
  task automatic pulse_soft(input logic [4:0] bits);
    @(posedge clk_core);
    soft_reset <= bits;
    @(posedge clk_core);
    soft_reset <= '0;
  endtask

  // Reset low time of each domain, in cycles of its own clock
  int low_cycles [5];
  logic [4:0] domain_rst_n;
  assign domain_rst_n = {rst_usb_n, rst_link_n, rst_core_n, rst_mem_n, rst_vid_n};

  always @(posedge clk_vid)  if (!rst_vid_n)  low_cycles[0]++;
  always @(posedge clk_mem)  if (!rst_mem_n)  low_cycles[1]++;
  always @(posedge clk_core) if (!rst_core_n) low_cycles[2]++;
  always @(posedge clk_link) if (!rst_link_n) low_cycles[3]++;
  always @(posedge clk_usb)  if (!rst_usb_n)  low_cycles[4]++;

  // CASES
  initial begin
    realtime mem_edge;

    #100000 rst_n = 1'b1;

    // Power-on
    fork
      begin wait (locked && &domain_rst_n && rst_por_core_n); end
      begin #200us; end
    join_any
    if (!locked) fail("not locked after 200 us");
    if (!(&domain_rst_n)) fail($sformatf("domain resets still low: %b", domain_rst_n));
    if (!rst_por_core_n) fail("rst_por_core_n still low");
    if (link_gear_rst) fail("gearbox reset still high");
    report("clock_power_on");

    // Frequencies from a 25 MHz reference
    check_period("mem", 15000.0);
    check_period("sdram", 7500.0);
    check_period("core", 200000.0 / 11.0);
    check_period("link_e", 40000.0 / 12.0);
    check_period("link", 40000.0 / 6.0);
    report("clock_frequencies");

    // clk_sdram 3.0 ns after both clk_mem edges, clk_link rising with clk_link_e
    @(posedge clk_mem);
    mem_edge = $realtime;
    @(posedge clk_sdram);
    if ($realtime - mem_edge < 2999 || $realtime - mem_edge > 3001)
      fail($sformatf("clk_sdram %0.1f ps after the rising clk_mem edge", $realtime - mem_edge));
    @(negedge clk_mem);
    mem_edge = $realtime;
    @(posedge clk_sdram);
    if ($realtime - mem_edge < 2999 || $realtime - mem_edge > 3001)
      fail($sformatf("clk_sdram %0.1f ps after the falling clk_mem edge", $realtime - mem_edge));
    @(posedge clk_link);
    if (!clk_link_e) fail("clk_link rose while clk_link_e was low");
    report("clock_phases");

    // A 2 % slower reference slows every clock by 2 %
    osc_half = 20400;
    #10us;
    check_period("core", 200000.0 / 11.0 * 1.02);
    check_period("mem", 15000.0 * 1.02);
    report("clock_follow_reference");
    osc_half = 20000;
    #10us;

    // Each soft reset alone holds its own domain only, for at least 16 cycles
    for (int k = 0; k < 5; k++) begin
      for (int d = 0; d < 5; d++) low_cycles[d] = 0;
      pulse_soft(5'(1 << k));
      #4us;
      for (int d = 0; d < 5; d++) begin
        if (d == k && low_cycles[d] < 16)
          fail($sformatf("soft reset %0d held its domain %0d cycles", k, low_cycles[d]));
        if (d != k && low_cycles[d] != 0)
          fail($sformatf("soft reset %0d reset domain %0d", k, d));
      end
      if (!rst_por_core_n) fail("soft reset cleared the power-on reset");
    end
    report("soft_reset_each_domain");

    // All five together overlap in time
    fork
      pulse_soft(5'b11111);
      begin
        fork
          wait (domain_rst_n == 5'b00000);
          #2us;
        join_any
        if (domain_rst_n != 5'b00000) fail("resets of one write never all low at once");
      end
    join
    #4us;
    if (!(&domain_rst_n)) fail("resets did not end");
    report("soft_reset_together");

    // A stopped reference stops the PLL clocks, and on its return the gearbox
    // start runs again. Nothing is reset.
    osc_run = 1'b0;
    #2us;
    fork
      begin @(posedge clk_core); fail("clk_core runs with the reference stopped"); end
      #2us;
    join_any
    disable fork;
    osc_run = 1'b1;
    fork
      wait (link_gear_rst);
      #20us;
    join_any
    if (!link_gear_rst) fail("no gearbox restart after the reference returned");
    fork
      wait (locked && !link_gear_rst);
      #40us;
    join_any
    if (!locked) fail("no lock after the reference returned");
    if (!rst_por_core_n || !(&domain_rst_n)) fail("a loss of lock reset a domain");
    report("clock_reference_stop");

    if (failed != 0) $fatal(1, "%0d cases failed", failed);
    $finish;
  end

endmodule
