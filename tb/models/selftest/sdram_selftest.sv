`timescale 1ps/1fs
module sdram_selftest;
  import tb_pkg::*;

  localparam realtime PERIOD = 7500.0;

  logic        clk = 1'b0;
  logic        cke = 1'b1;
  logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [7:0]  dqm = '0;
  logic [63:0] dq_out = '0;
  logic        dq_oe = 1'b0;
  logic        in_reset = 1'b0;
  wire  [63:0] dq;

  assign dq = dq_oe ? dq_out : 'z;

  // The planted power-down cases need CKE to fall after initialization
  sdram_model #(.POWER_DOWN(1'b1), .DQ_OE_PROBE(1'b1)) memory (
    .sd_clk({clk, clk}), .sd_cke(cke), .sd_cs_n(cs_n), .sd_ras_n(ras_n), .sd_cas_n(cas_n), .sd_we_n(we_n),
    .sd_ba(ba), .sd_a(a), .sd_dqm(dqm), .sd_dq(dq), .dq_oe(dq_oe), .expect_deselect(in_reset));

  always #(PERIOD / 2) clk = ~clk;

  string test_case;
  string expected;
  int    mismatches = 0;

  // Commands change on the falling edge, mid-way between device edges
  task automatic issue(logic [3:0] command, logic [1:0] bank = 2'b00, logic [12:0] address = '0);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = command;
    ba = bank;
    a = address;
  endtask

  task automatic nop(int count = 1);
    repeat (count) issue(4'b0111);
  endtask

  task automatic initialize(realtime wait_time = 200.0e6, logic [12:0] mode = 13'h033);
    nop(int'(wait_time / PERIOD) + 2);
    issue(4'b0010, 2'b00, 13'h400);
    nop(3);
    repeat (8) begin
      issue(4'b0001);
      nop(9);
    end
    issue(4'b0000, 2'b00, mode);
    nop(2);
  endtask

  task automatic refresh();
    issue(4'b0001);
    nop(9);
  endtask

  task automatic write_burst(logic [1:0] bank, int col, logic [63:0] seed);
    issue(4'b0100, bank, 13'(col));
    dq_oe = 1'b1;
    dq_out = seed;
    for (int i = 1; i < 8; i++) begin
      nop();
      dq_out = seed + 64'(i) * 64'h0101_0101_0101_0101;
    end
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_oe = 1'b0;
  endtask

  // BURST LENGTH 4
  function automatic logic [63:0] pattern(logic [63:0] seed, int i);
    return seed + 64'(i) * 64'h0101_0101_0101_0101;
  endfunction

  // Word i of the burst is masked on all lanes when mask[i] is set
  task automatic write4(logic [1:0] bank, int col, logic [63:0] seed, logic [3:0] mask = 4'b0000,
                        logic drive = 1'b1);
    issue(4'b0100, bank, 13'(col));
    dq_oe = drive;
    for (int i = 0; i < 4; i++) begin
      if (i > 0) nop();
      dq_out = pattern(seed, i);
      dqm = {8{mask[i]}};
    end
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_oe = 1'b0;
    dqm = '0;
  endtask

  // Reads one burst and compares it with want, a masked word must leave DQ undriven
  task automatic read4(logic [1:0] bank, int col, logic [3:0][63:0] want, logic [3:0] mask = 4'b0000);
    issue(4'b0101, bank, 13'(col));
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          @(negedge clk) dqm = {8{mask[i]}};
        end
      end
      begin
        repeat (3) @(posedge clk);
        for (int i = 0; i < 4; i++) begin
          @(posedge clk);
          if (mask[i] ? memory.dq_driven() != '0 : dq !== want[i]) begin
            tb_note("selftest", $sformatf("bank %0d column %0d word %0d read %h", bank, col, i, dq));
            mismatches++;
          end
        end
      end
    join_none
  endtask

  task automatic read_check(logic [1:0] bank, int col, logic [63:0] seed);
    issue(4'b0101, bank, 13'(col));
    @(posedge clk);
    @(negedge clk) {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      if (dq !== seed + 64'(i) * 64'h0101_0101_0101_0101) mismatches++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "good";
    if (!$value$plusargs("expect=%s", expected)) expected = "";

    in_reset = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk) in_reset = 1'b0;

    case (test_case)
      "good": begin
        initialize();
        issue(4'b0011, 2'd1, 13'd77);
        nop(2);
        write_burst(2'd1, 8, 64'h0123_4567_89AB_CDEF);
        nop(2);
        issue(4'b0010, 2'd1);
        nop(int'(1.2e6 / PERIOD));
        issue(4'b0011, 2'd1, 13'd77);
        nop(2);
        read_check(2'd1, 8, 64'h0123_4567_89AB_CDEF);
        nop(4);
        issue(4'b0010, 2'd0, 13'h400);
        nop(3);
        @(negedge clk) begin
          {cs_n, ras_n, cas_n, we_n} = 4'b0111;
          cke = 1'b0;
        end
        nop(20);
        @(negedge clk) cke = 1'b1;
        nop(3);
        repeat (12) begin
          refresh();
          nop(int'(7.0e6 / PERIOD));
        end
      end
      "trcd": begin
        initialize();
        issue(4'b0011, 2'd2, 13'd5);
        nop(1);
        issue(4'b0101, 2'd2, 13'd0);
        nop(12);
      end
      "tras": begin
        initialize();
        issue(4'b0011, 2'd0, 13'd5);
        nop(3);
        issue(4'b0010, 2'd0);
        nop(12);
      end
      "trp": begin
        initialize();
        issue(4'b0011, 2'd3, 13'd5);
        nop(8);
        issue(4'b0010, 2'd3);
        nop(1);
        issue(4'b0011, 2'd3, 13'd6);
        nop(12);
      end
      "noinit": begin
        nop(20);
        issue(4'b0011, 2'd0, 13'd1);
        nop(4);
      end
      "powerup": initialize(100.0e6);
      "refresh": begin
        initialize();
        nop(int'(20.0e6 / PERIOD));
      end
      "deselect": begin
        @(negedge clk) in_reset = 1'b1;
        issue(4'b0111);
        nop(2);
      end
      "cas": begin
        nop(int'(200.0e6 / PERIOD) + 2);
        issue(4'b0010, 2'b00, 13'h400);
        nop(3);
        repeat (8) refresh();
        issue(4'b0000, 2'b00, 13'b000_0_00_001_0_011);
        nop(4);
      end
      "setup": begin
        initialize();
        @(posedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0011;
        nop(4);
      end
      "wrdata": begin
        initialize();
        issue(4'b0011, 2'd1, 13'd77);
        nop(2);
        write_burst(2'd1, 8, 64'h0123_4567_89AB_CDEF);
        nop(2);
        issue(4'b0010, 2'd1);
        nop(int'(1.2e6 / PERIOD));
        issue(4'b0011, 2'd1, 13'd77);
        nop(2);
        read_check(2'd1, 8, 64'h0123_4567_89AB_CDEE);
      end
      "powerdown": begin
        initialize();
        issue(4'b0011, 2'd1, 13'd77);
        nop(2);
        issue(4'b0101, 2'd1, 13'd0);
        @(negedge clk) begin
          {cs_n, ras_n, cas_n, we_n} = 4'b0111;
          cke = 1'b0;
        end
        nop(4);
        @(negedge clk) cke = 1'b1;
        nop(4);
      end
      "burst4": begin
        logic [3:0][63:0] want;
        initialize(200.0e6, 13'h032);
        memory.set_share_gap(0.0);

        // line 0 crosses from row 0 into row 1 of slot 1, the last burst of line 0 is partial
        issue(4'b0011, 2'd1, 13'h1000);
        nop(1);
        issue(4'b0011, 2'd2, 13'h1001);
        nop(2);
        write4(2'd2, 24, 64'h9999_0000_AAAA_0000);
        memory.set_geometry(384, 2, 508);
        write4(2'd1, 508, 64'h1111_0000_2222_0000);
        issue(4'b0011, 2'd3, 13'h1001);
        nop(2);
        write4(2'd2, 0, 64'h3333_0000_4444_0000);
        write4(2'd2, 24, 64'h5555_0000_6666_0000, 4'b1100);
        write4(2'd3, 28, 64'h7777_0000_8888_0000);
        nop(2);

        // reads in rotation with a PRECHARGE of bank 1 inside a read burst of bank 2
        for (int i = 0; i < 4; i++) want[i] = pattern(64'h1111_0000_2222_0000, i);
        read4(2'd1, 508, want);
        for (int i = 0; i < 4; i++) want[i] = pattern(64'h3333_0000_4444_0000, i);
        nop(3);
        read4(2'd2, 0, want);
        nop(1);
        issue(4'b0010, 2'd1);
        nop(1);
        for (int i = 0; i < 4; i++) want[i] = pattern(64'h5555_0000_6666_0000, i);
        want[3] = pattern(64'h9999_0000_AAAA_0000, 3);
        read4(2'd2, 24, want, 4'b0100);
        nop(3);
        for (int i = 0; i < 4; i++) want[i] = pattern(64'h7777_0000_8888_0000, i);
        read4(2'd3, 28, want);
        nop(8);
        issue(4'b0010, 2'd0, 13'h400);
        nop(4);
        if (memory.slot_words_checked() == 0) tb_error("selftest", "no word went through the slot check");
      end
      "twr": begin
        initialize(200.0e6, 13'h032);
        issue(4'b0011, 2'd1, 13'd9);
        nop(4);
        issue(4'b0100, 2'd1, 13'd0);
        dq_oe = 1'b1;
        nop(3);
        issue(4'b0010, 2'd1);
        dq_oe = 1'b0;
        nop(4);
      end
      "trrd": begin
        initialize(200.0e6, 13'h032);
        issue(4'b0011, 2'd0, 13'd9);
        issue(4'b0011, 2'd1, 13'd9);
        nop(4);
      end
      "trfc": begin
        initialize(200.0e6, 13'h032);
        issue(4'b0001);
        nop(5);
        issue(4'b0011, 2'd0, 13'd9);
        nop(4);
      end
      "tmrd": begin
        nop(int'(200.0e6 / PERIOD) + 2);
        issue(4'b0010, 2'b00, 13'h400);
        nop(3);
        repeat (8) refresh();
        issue(4'b0000, 2'b00, 13'h032);
        issue(4'b0011, 2'd0, 13'd9);
        nop(4);
      end
      "order": begin
        nop(int'(200.0e6 / PERIOD) + 2);
        issue(4'b0010, 2'b00, 13'h400);
        nop(3);
        repeat (7) refresh();
        issue(4'b0000, 2'b00, 13'h032);
        nop(4);
      end
      "slot": begin
        initialize(200.0e6, 13'h032);
        memory.set_geometry(384, 2, 508);
        issue(4'b0011, 2'd0, 13'h0001);
        nop(2);
        write4(2'd0, 60, 64'h1);
        nop(4);
      end
      "padding": begin
        initialize(200.0e6, 13'h032);
        memory.set_geometry(384, 2, 508);
        issue(4'b0011, 2'd0, 13'h0001);
        nop(2);
        write4(2'd0, 24, 64'h1, 4'b1000);
        nop(4);
      end
      "share": begin
        initialize();
        issue(4'b0011, 2'd1, 13'd77);
        nop(2);
        write_burst(2'd1, 8, 64'h0123_4567_89AB_CDEF);
        nop(2);
        read_check(2'd1, 8, 64'h0123_4567_89AB_CDEF);
      end
      "lmr_late": begin
        initialize(200.0e6, 13'h032);
        nop(4);
        issue(4'b0000, 2'b00, 13'h032);
        nop(4);
      end
      "cke_low_pins": begin
        // all-zero command pins, which decode as LOAD MODE, while the board holds CKE low
        @(negedge clk) cke = 1'b0;
        @(negedge clk) {cs_n, ras_n, cas_n, we_n} = 4'b0000;
        repeat (12) @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0111;
        repeat (2) @(negedge clk);
        cke = 1'b1;
        initialize(200.0e6, 13'h032);
        nop(4);
      end
      "contention": begin
        initialize(200.0e6, 13'h032);
        issue(4'b0011, 2'd1, 13'd9);
        nop(3);
        issue(4'b0101, 2'd1, 13'd0);
        nop(3);
        dq_oe = 1'b1;
        nop(1);
        dq_oe = 1'b0;
        nop(6);
      end
      "turnaround": begin
        // WRITE one clock after the last word of a READ, with no idle bus cycle between
        initialize(200.0e6, 13'h032);
        memory.set_share_gap(0.0);
        issue(4'b0011, 2'd1, 13'd9);
        nop(3);
        issue(4'b0101, 2'd1, 13'd0);
        nop(6);
        write4(2'd1, 4, 64'h1, 4'b0000, 1'b0);
        nop(4);
      end
      "gap_cycle": begin
        initialize(200.0e6, 13'h032);
        memory.set_share_gap(0.0);
        issue(4'b0011, 2'd1, 13'd9);
        nop(3);
        issue(4'b0101, 2'd1, 13'd0);
        nop(7);
        write4(2'd1, 4, 64'h1);
        nop(4);
      end
      "write_no_oe": begin
        initialize(200.0e6, 13'h032);
        issue(4'b0011, 2'd1, 13'd9);
        nop(3);
        write4(2'd1, 4, 64'h1, 4'b0000, 1'b0);
        nop(4);
      end
      default: tb_error("selftest", {"unknown case ", test_case});
    endcase

    if (mismatches != 0) tb_error("selftest", $sformatf("%0d read words differ", mismatches));

    if (expected == "") begin
      if (error_count == 0) $display("RESULT PASS sdram_model_%s", test_case);
      else $display("RESULT FAIL sdram_model_%s %s", test_case, first_error);
    end else begin
      if (error_count != 0 && contains(first_error, expected))
        $display("RESULT PASS sdram_model_rejects_%s", test_case);
      else
        $display("RESULT FAIL sdram_model_rejects_%s expected an error on %s, got '%s'", test_case, expected, first_error);
    end
    $finish;
  end

endmodule
