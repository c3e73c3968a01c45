// Register file testbench on the bus: map, commit rules and collision rules.
`timescale 1ns / 1ps

module tb_reg_file;
  import dsc_pkg::*;

  logic clk = 1'b0;
  logic rst_por_n = 1'b0;
  always #9 clk = !clk;

  // DUT AND TRACE UNIT
  logic        reg_req = 0, reg_we = 0, reg_ack, reg_err;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        capture_enable, trace_enable, published_valid, peak_clear;
  logic [4:0]  soft_reset;
  desc_t       published;
  logic [31:0] freq_window;
  logic [15:0] bridge_status = 0;
  logic [5:0]  bridge_fault_set = 0;
  logic        bridge_frame_dropped = 0;
  logic [9:0]  cf_peak = 0;
  logic [31:0] frames_committed = 32'h1234_5678;
  logic [15:0] freq_measured = 16'd6083;
  logic        core_frame_done = 0, core_fault_request_short = 0, core_fault_ebuf_overflow = 0;
  logic [3:0][15:0] bal_peak = {16'd4, 16'd3, 16'd2, 16'd1};
  logic [3:0][15:0] ebuf_peak = {16'd40, 16'd30, 16'd20, 16'd10};
  logic        link_idle = 1, link_fault_overflow = 0, pll_locked = 1;
  logic        host_fault_crc = 0, host_fault_timeout = 0;
  logic        trace_req, trace_we, trace_ack;
  logic [7:0]  trace_addr;
  logic [31:0] trace_wdata, trace_rdata;

  reg_file dut (.*);

  trace_capture u_trace (
    .clk(clk), .rst_n(rst_por_n), .enable(trace_enable), .probes(64'd0),
    .req(trace_req), .we(trace_we), .addr(trace_addr), .wdata(trace_wdata),
    .ack(trace_ack), .rdata(trace_rdata));

  // BAD-INPUT SWITCH
  // +break_rules makes the reference accept odd heights in 4:2:0 and count
  // the increment of a colliding FAULT_COUNT read in the value read.
  bit break_rules;
  initial break_rules = $test$plusargs("break_rules");

  // BUS
  int slow_acks = 0;
  logic last_err;

  // Places the request in the current cycle, at a falling edge
  task automatic access_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int cycles = 1;
    reg_req = 1; reg_we = write; reg_addr = address; reg_wdata = data;
    @(negedge clk);
    reg_req = 0;
    while (!reg_ack) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > 4) slow_acks++;
    value = reg_rdata;
    last_err = reg_err;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    access_now(write, address, data, value);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused_value;
    access(1, address, data, unused_value);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    access(0, address, 0, value);
  endtask

  task automatic fault_pulse(input logic [5:0] bits);
    @(negedge clk);
    bridge_fault_set = bits;
    @(negedge clk);
    bridge_fault_set = 0;
  endtask

  task automatic capture(input bit active);
    @(negedge clk);
    bridge_status[2] = active;
    repeat (2) @(negedge clk);
  endtask

  task automatic drop_pulse();
    @(negedge clk);
    bridge_frame_dropped = 1;
    @(negedge clk);
    bridge_frame_dropped = 0;
  endtask

  // BACK-TO-BACK REQUESTS
  // One request per clock from a list, placed without waiting for answers. A
  // local read is answered at the falling edge after its request clock.
  typedef struct {
    bit          valid;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  request_t    schedule[int];
  logic [31:0] answers[int];
  logic        clear_seen[int];

  task automatic place(input int clock, input bit write, input logic [15:0] address, input logic [31:0] data);
    schedule[clock] = '{valid: 1'b1, write: write, address: address, data: data};
  endtask

  task automatic run_schedule(input int clocks);
    answers.delete();
    clear_seen.delete();
    @(negedge clk);
    for (int k = 0; k < clocks; k++) begin
      reg_req = schedule.exists(k);
      if (schedule.exists(k)) begin
        reg_we = schedule[k].write;
        reg_addr = schedule[k].address;
        reg_wdata = schedule[k].data;
      end
      @(negedge clk);
      answers[k] = reg_rdata;
      clear_seen[k + 1] = peak_clear;
    end
    reg_req = 0;
    schedule.delete();
    repeat (2) @(negedge clk);
  endtask

  task automatic shadow_set(input int width, input int height);
    write_reg(16'h0010, width);
    write_reg(16'h0014, height);
    write_reg(16'h0018, 12'h800);
    write_reg(16'h001C, 0);
    write_reg(16'h0020, 0);
  endtask

  int failures = 0;

  task automatic result(input string name, input bit pass, input string why);
    if (pass) $display("RESULT PASS %s", name);
    else begin
      $display("RESULT FAIL %s %s", name, why);
      failures++;
    end
  endtask

  // SETTINGS REFERENCE
  typedef struct {
    int w, h, c, bpp, sh, set;
  } settings_t;

  function automatic logic [3:0] reference_flags(input settings_t s, output bit width_legal);
    int shr = (s.sh == 0) ? s.h : s.sh;
    bit w_ok = s.w % 192 == 0 && s.w >= 384 && s.w <= 3840;
    bit h_ok = s.h >= 2 && s.h <= 2160 && !(s.c == 1 && s.h % 2 == 1 && !break_rules);
    bit sh_ok = shr != 0 && s.h % shr == 0 && !(s.c == 1 && shr % 2 == 1) && shr * (s.w / 24) >= 24;
    bit b_ok = (s.bpp == 8 && s.set == 0) || (s.bpp == 6 && s.set == 1);
    width_legal = w_ok;
    return {!b_ok, !sh_ok, !h_ok, !w_ok};
  endfunction

  function automatic settings_t random_settings();
    settings_t s;
    int pick = $urandom_range(0, 9);
    s.w = (pick < 7) ? 192 * $urandom_range(1, 21) : $urandom_range(0, 4095);
    s.h = (pick < 5) ? 2 * $urandom_range(1, 1080) : $urandom_range(0, 4095);
    s.c = $urandom_range(0, 1);
    case ($urandom_range(0, 3))
      0: s.sh = 0;
      1: s.sh = $urandom_range(0, 4095);
      default: begin
        int d = $urandom_range(1, 64);
        s.sh = (s.h % d == 0) ? s.h / d : $urandom_range(1, 300);
      end
    endcase
    s.bpp = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 15) : (($urandom_range(0, 1) == 1) ? 8 : 6);
    s.set = ($urandom_range(0, 4) == 0) ? $urandom_range(2, 3) : ((s.bpp == 6) ? 1 : 0);
    if ($urandom_range(0, 6) == 0) s.set = 1 - (s.bpp == 6 ? 1 : 0);
    return s;
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] value, low, high;
    string why;

    repeat (3) @(posedge clk);
    rst_por_n = 1'b1;
    repeat (3) @(posedge clk);

    // power-on values
    begin
      desc_t expected = '{frame_number: 0, width: 3840, height: 2160, slice_height: 2160,
                          chroma: 0, bpp: 8, rc_set: 0, reserved: 0};
      logic [31:0] id, version, status, window;
      read_reg(16'h0000, id);
      read_reg(16'h0004, version);
      read_reg(16'h002C, low);
      read_reg(16'h0030, high);
      read_reg(16'h0028, status);
      read_reg(16'h0048, window);
      why = "";
      if (id != 32'h5342_4453 || version != 32'h0001_0000) why = "ID or VERSION";
      else if ({high, low} != 64'(expected) || published != expected || !published_valid)
        why = $sformatf("published %h", {high, low});
      else if (status != 32'h1) why = $sformatf("SETTINGS_STATUS %h", status);
      else if (window != {16'd6182, 16'd5900} || freq_window != window) why = "FREQ_WINDOW";
      result("reg_power_on", why == "", why);
    end

    // commit rules against the reference, random and directed sets
    begin
      settings_t list[$];
      settings_t s;
      int accepted;
      desc_t expected;
      accepted = 0;
      expected = published;
      why = "";
      list.push_back('{w: 384, h: 2, c: 0, bpp: 8, sh: 0, set: 0});
      list.push_back('{w: 384, h: 2, c: 1, bpp: 6, sh: 1, set: 1});
      list.push_back('{w: 576, h: 7, c: 0, bpp: 8, sh: 1, set: 0});
      list.push_back('{w: 3840, h: 2160, c: 1, bpp: 8, sh: 108, set: 0});
      list.push_back('{w: 3840, h: 2159, c: 1, bpp: 8, sh: 0, set: 0});
      list.push_back('{w: 4032, h: 2160, c: 0, bpp: 8, sh: 0, set: 0});
      list.push_back('{w: 3648, h: 2161, c: 0, bpp: 6, sh: 0, set: 1});
      list.push_back('{w: 1920, h: 1080, c: 0, bpp: 6, sh: 7, set: 1});
      list.push_back('{w: 1920, h: 1080, c: 0, bpp: 6, sh: 0, set: 0});
      list.push_back('{w: 1920, h: 1080, c: 0, bpp: 7, sh: 0, set: 2});
      list.push_back('{w: 768, h: 1, c: 0, bpp: 8, sh: 0, set: 0});
      repeat (400) list.push_back(random_settings());
      foreach (list[i]) begin
        logic [3:0] flags;
        bit width_legal;
        s = list[i];
        flags = reference_flags(s, width_legal);
        write_reg(16'h0010, s.w);
        write_reg(16'h0014, s.h);
        write_reg(16'h0018, (s.bpp << 8) | s.c);
        write_reg(16'h001C, s.sh);
        write_reg(16'h0020, s.set);
        write_reg(16'h0024, 1);
        repeat (16) @(negedge clk);
        if (flags == 0) begin
          accepted++;
          expected = '{frame_number: 0, width: 12'(s.w), height: 12'(s.h),
                       slice_height: 12'(s.sh == 0 ? s.h : s.sh), chroma: s.c[0], bpp: 4'(s.bpp),
                       rc_set: 2'(s.set), reserved: 0};
        end
        read_reg(16'h0028, value);
        read_reg(16'h002C, low);
        read_reg(16'h0030, high);
        if (!width_legal) begin
          value[4] = 1'b0;
          flags[2] = 1'b0;
        end
        if (value != {16'(accepted), 10'd0, flags, flags != 0, 1'b1}
            || {high, low} != 64'(expected) || published != expected) begin
          why = $sformatf("set %0d (%0d %0d %0d %0d %0d %0d): status %h published %h",
                          i, s.w, s.h, s.c, s.bpp, s.sh, s.set, value, {high, low});
          break;
        end
      end
      result("reg_commit_rules", why == "", why);
    end

    // a commit takes effect after the check, never in its own cycle
    begin
      desc_t previous;
      int changed_at;
      changed_at = -1;
      write_reg(16'h0010, 768);
      write_reg(16'h0014, 8);
      write_reg(16'h0018, 12'h800);
      write_reg(16'h001C, 0);
      write_reg(16'h0020, 0);
      previous = published;
      @(negedge clk);
      reg_req = 1; reg_we = 1; reg_addr = 16'h0024; reg_wdata = 1;
      @(negedge clk);
      reg_req = 0;
      for (int k = 0; k < 30 && changed_at < 0; k++) begin
        if (published != previous) changed_at = k;
        @(negedge clk);
      end
      result("reg_commit_after_arm", changed_at > 0 && published.width == 768,
             $sformatf("published changed %0d cycles after the commit", changed_at));
    end

    // sticky bit set by hardware in the cycle of its clearing write stays set
    begin
      logic [31:0] after_clear, after_collision;
      @(negedge clk);
      bridge_fault_set = 6'b000100;
      @(negedge clk);
      bridge_fault_set = 0;
      write_reg(16'h0038, 32'h4);
      read_reg(16'h0038, after_clear);
      @(negedge clk);
      reg_req = 1; reg_we = 1; reg_addr = 16'h0038; reg_wdata = 32'h4;
      bridge_fault_set = 6'b000100;
      @(negedge clk);
      reg_req = 0;
      bridge_fault_set = 0;
      repeat (3) @(negedge clk);
      read_reg(16'h0038, after_collision);
      result("reg_sticky_collision", after_clear == 0 && after_collision == 32'h4,
             $sformatf("after clear %h, after collision %h", after_clear, after_collision));
    end

    // every fault input reaches its sticky bit
    begin
      logic [31:0] sticky;
      write_reg(16'h0038, 32'h7FF);
      @(negedge clk);
      bridge_fault_set = 6'b101010;
      core_fault_ebuf_overflow = 1;
      host_fault_crc = 1;
      @(negedge clk);
      bridge_fault_set = 0;
      core_fault_ebuf_overflow = 0;
      host_fault_crc = 0;
      read_reg(16'h0038, sticky);
      result("reg_sticky_inputs", sticky == 32'h2AA, $sformatf("sticky %h", sticky));
      write_reg(16'h0038, 32'h7FF);
    end

    // FAULT_COUNT counts dropped frames only
    begin
      logic [31:0] first, second, third, faults_only, counted;
      read_reg(16'h003C, first);

      // fault bits alone, inside and outside a capture
      fault_pulse(6'b000001);
      capture(1'b1);
      fault_pulse(6'b000100);
      fault_pulse(6'b100000);
      capture(1'b0);
      fault_pulse(6'b111111);
      read_reg(16'h003C, faults_only);

      // three drops, then a read in the cycle of a fourth
      repeat (3) begin
        capture(1'b1);
        fault_pulse(6'b001000);
        drop_pulse();
        capture(1'b0);
      end
      @(negedge clk);
      reg_req = 1; reg_we = 0; reg_addr = 16'h003C;
      bridge_frame_dropped = 1;
      @(negedge clk);
      reg_req = 0;
      bridge_frame_dropped = 0;
      while (!reg_ack) @(negedge clk);
      counted = reg_rdata;
      read_reg(16'h003C, second);
      read_reg(16'h003C, third);
      result("reg_fault_count",
             first == 0 && faults_only == 0 && counted == (break_rules ? 4 : 3) && second == 1 && third == 0,
             $sformatf("reads %0d %0d, then %0d %0d %0d", first, faults_only, counted, second, third));
    end

    // FAULT_COUNT stops at 0xFFFF
    begin
      logic [31:0] full, after_full, cleared;
      repeat (65535) drop_pulse();
      read_reg(16'h003C, full);
      repeat (65540) drop_pulse();
      read_reg(16'h003C, after_full);
      read_reg(16'h003C, cleared);
      result("reg_fault_count_limit", full == 16'hFFFF && after_full == 16'hFFFF && cleared == 0,
             $sformatf("reads %h after 65535 pulses, %h after 65540, then %h", full, after_full, cleared));
    end

    // soft resets written together leave together, after the reply
    begin
      int pulses = 0;
      logic [4:0] seen = 0;
      int first_at = -1;
      write_reg(16'h000C, 32'b01001);
      for (int k = 0; k < 400; k++) begin
        @(negedge clk);
        if (soft_reset != 0) begin
          pulses++;
          seen = soft_reset;
          if (first_at < 0) first_at = k;
        end
      end
      result("reg_soft_reset_together", pulses == 1 && seen == 5'b01001 && first_at > 200,
             $sformatf("%0d pulses, bits %b, at %0d", pulses, seen, first_at));
    end

    // counters, status, peaks and control
    begin
      logic [31:0] encoded, committed, status, bal, ebuf, measured, control;
      int clears = 0;
      repeat (5) begin
        @(negedge clk);
        core_frame_done = 1;
        @(negedge clk);
        core_frame_done = 0;
      end
      bridge_status = 16'b1111_1110_1010_1010;
      link_idle = 1;
      pll_locked = 1;
      write_reg(16'h0008, 3);
      read_reg(16'h0044, encoded);
      read_reg(16'h0040, committed);
      read_reg(16'h0034, status);
      read_reg(16'h0050, bal);
      read_reg(16'h005C, ebuf);
      read_reg(16'h004C, measured);
      read_reg(16'h0008, control);
      fork
        write_reg(16'h0060, 1);
        repeat (6) begin
          @(negedge clk);
          if (peak_clear) clears++;
        end
      join
      why = "";
      if (encoded != 5) why = $sformatf("FRAMES_ENCODED %0d", encoded);
      else if (committed != frames_committed) why = "FRAMES_COMMITTED";
      else if (status != 32'h6AB) why = $sformatf("STATUS %h", status);
      else if (bal != 32'h0002_0001 || ebuf != 32'h0028_001E) why = "peaks";
      else if (measured != 6083) why = "FREQ_MEASURED";
      else if (control != 3 || !capture_enable || !trace_enable) why = "CONTROL";
      else if (clears != 1) why = $sformatf("%0d peak clear pulses", clears);
      result("reg_counters_status", why == "", why);
    end

    // CF_PEAK follows its input
    begin
      logic [31:0] low_value, high_value;
      logic err_peak;
      cf_peak = 10'h2A5;
      read_reg(16'h0064, low_value);
      err_peak = last_err;
      cf_peak = 10'h3FF;
      read_reg(16'h0064, high_value);
      err_peak |= last_err;
      cf_peak = 0;
      result("reg_cf_peak", low_value == 32'h2A5 && high_value == 32'h3FF && !err_peak,
             $sformatf("reads %h %h, error %0d", low_value, high_value, err_peak));
    end

    // trace window is passed through; unmapped addresses answer with an error
    begin
      logic [31:0] pre, depth, unmapped;
      logic err_trace, err_unmapped, err_misaligned;
      write_reg(16'h0108, 123);
      read_reg(16'h0108, pre);
      err_trace = last_err;
      read_reg(16'h0120, depth);
      read_reg(16'h0068, unmapped);
      err_unmapped = last_err;
      read_reg(16'h0002, value);
      err_misaligned = last_err;
      result("reg_trace_window", pre == 123 && depth == 10240 && !err_trace,
             $sformatf("pre %0d depth %0d", pre, depth));
      result("reg_unmapped", unmapped == 0 && err_unmapped && err_misaligned && value == 0,
             "unmapped answer");
    end

    // a commit written during the check of another is ignored and flagged, the first set is published
    begin
      logic [31:0] earlier, after;
      read_reg(16'h0028, earlier);
      write_reg(16'h0010, 1920);
      write_reg(16'h0014, 1080);
      write_reg(16'h0018, 12'h800);
      write_reg(16'h001C, 0);
      write_reg(16'h0020, 0);
      write_reg(16'h0024, 1);
      write_reg(16'h0010, 3840);
      write_reg(16'h0024, 1);
      repeat (20) @(negedge clk);
      read_reg(16'h0028, after);
      result("reg_commit_during_check",
             after[31:16] == earlier[31:16] + 1 && after[1] == 0 && after[6] == 1 && published.width == 1920 &&
             published.height == 1080,
             $sformatf("count %0d to %0d, status %h, published width %0d", earlier[31:16], after[31:16], after,
                       published.width));
    end

    // a shadow write during the check leaves the set being checked alone
    begin
      logic [31:0] status;
      write_reg(16'h0010, 1536);
      write_reg(16'h0024, 1);
      write_reg(16'h0010, 100);
      repeat (20) @(negedge clk);
      read_reg(16'h0028, status);
      result("reg_shadow_during_check", published.width == 1536 && !status[1],
             $sformatf("published width %0d, status %h", published.width, status));
      write_reg(16'h0010, 3840);
    end

    // a read in the cycle the check ends returns the state before it
    begin
      logic [31:0] at_done, after_done, high_at_done;
      write_reg(16'h0010, 768);
      write_reg(16'h0024, 1);
      while (!dut.check_done) @(negedge clk);
      access_now(0, 16'h0028, 0, at_done);
      read_reg(16'h0028, after_done);
      write_reg(16'h0010, 1152);
      write_reg(16'h0024, 1);
      while (!dut.check_done) @(negedge clk);
      access_now(0, 16'h0030, 0, high_at_done);
      result("reg_read_at_check_done",
             after_done[31:16] == at_done[31:16] + 1 && high_at_done[15:4] == 768 && published.width == 1152,
             $sformatf("count %0d then %0d, published width %0d in the done cycle", at_done[31:16],
                       after_done[31:16], high_at_done[15:4]));
    end

    // a second write in the cycle the pending pulse leaves postpones it, and both writes' bits leave together
    begin
      int pulses = 0;
      int first_at = -1;
      logic [4:0] seen = 0;
      logic [31:0] unused_value;
      write_reg(16'h000C, 32'b00010);
      while (dut.reset_wait != 9'd1) @(negedge clk);
      reg_req = 1; reg_we = 1; reg_addr = 16'h000C; reg_wdata = 32'b00100;
      @(negedge clk);
      reg_req = 0;
      for (int k = 0; k < 400; k++) begin
        if (soft_reset != 0) begin
          pulses++;
          seen = soft_reset;
          if (first_at < 0) first_at = k;
        end
        @(negedge clk);
      end
      result("reg_soft_reset_rewrite", pulses == 1 && seen == 5'b00110 && first_at == 256,
             $sformatf("%0d pulses, bits %b, at clock %0d after the second write", pulses, seen, first_at));
    end

    // an access in the cycle a soft reset pulse leaves completes as usual
    begin
      logic [31:0] width;
      logic [4:0]  pulse;
      int answer_cycles;
      write_reg(16'h000C, 32'b11111);
      while (dut.reset_wait != 9'd1) @(negedge clk);
      fork
        access_now(0, 16'h0010, 0, width);
        begin
          @(negedge clk);
          pulse = soft_reset;
        end
      join
      result("reg_access_at_soft_reset", width == 1152 && pulse == 5'b11111 && !last_err,
             $sformatf("FRAME_WIDTH %0d, pulse %b", width, pulse));
    end

    // a counter read in the cycle of an increment returns the count before it
    begin
      logic [31:0] earlier, at_event, after;
      read_reg(16'h0044, earlier);
      @(negedge clk);
      core_frame_done = 1;
      fork
        access_now(0, 16'h0044, 0, at_event);
        begin
          @(negedge clk);
          core_frame_done = 0;
        end
      join
      read_reg(16'h0044, after);
      result("reg_frames_encoded_read", at_event == earlier && after == earlier + 1,
             $sformatf("reads %0d, %0d in the increment cycle, then %0d", earlier, at_event, after));
    end

    // a read returns an input as it is in the request cycle
    begin
      logic [31:0] committed, measured, peak, status;
      @(negedge clk);
      frames_committed = 32'hAAAA_0001;
      fork
        access_now(0, 16'h0040, 0, committed);
        begin
          @(negedge clk);
          frames_committed = 32'hAAAA_0002;
        end
      join
      @(negedge clk);
      freq_measured = 16'd6001;
      fork
        access_now(0, 16'h004C, 0, measured);
        begin
          @(negedge clk);
          freq_measured = 16'd6002;
        end
      join
      @(negedge clk);
      cf_peak = 10'd301;
      fork
        access_now(0, 16'h0064, 0, peak);
        begin
          @(negedge clk);
          cf_peak = 10'd302;
        end
      join
      @(negedge clk);
      bridge_status = 16'h0004;
      fork
        access_now(0, 16'h0034, 0, status);
        begin
          @(negedge clk);
          bridge_status = 16'h0000;
        end
      join
      cf_peak = 0;
      result("reg_read_request_cycle",
             committed == 32'hAAAA_0001 && measured == 6001 && peak == 301 && status[2] == 1'b1,
             $sformatf("FRAMES_COMMITTED %h FREQ_MEASURED %0d CF_PEAK %0d STATUS %h", committed, measured, peak,
                       status));
    end

    // COMMITS DURING THE CHECK
    // Clock 0 is the request clock of the commit that starts a check. A commit
    // in clocks 1 to 13 is ignored and sets bit 6, one in clock 14 starts a new
    // check. +break_rules expects the old restart with the later set instead.

    // commits in clocks 0 and 1, the second ignored
    begin
      logic [31:0] earlier;
      shadow_set(1920, 1080);
      read_reg(16'h0028, earlier);
      place(0, 1, 16'h0024, 1);
      place(1, 1, 16'h0024, 1);
      place(2, 0, 16'h0028, 0);
      place(13, 0, 16'h0028, 0);
      place(14, 0, 16'h0028, 0);
      place(40, 0, 16'h0028, 0);
      run_schedule(41);
      why = "";
      if (!answers[2][6]) why = "bit 6 clear in the clock after the second commit";
      else if (answers[13][31:16] != earlier[31:16]) why = "count changed before clock 14";
      else if (answers[14][31:16] != earlier[31:16] + 1 || answers[14][1])
        why = "first set not counted in clock 14";
      else if (answers[40][31:16] != earlier[31:16] + (break_rules ? 2 : 1))
        why = "second commit counted as a check of its own";
      else if (published.width != 1920) why = "published width not 1920";
      result("reg_commit_back_to_back", why == "",
             $sformatf("%s: status %h, %h, %h, %h", why, answers[2], answers[13], answers[14], answers[40]));
    end

    // commit, shadow change in clock 1, commit in clock 2: the first set is published
    begin
      logic [31:0] earlier;
      shadow_set(1536, 1080);
      read_reg(16'h0028, earlier);
      place(0, 1, 16'h0024, 1);
      place(1, 1, 16'h0010, 100);
      place(2, 1, 16'h0024, 1);
      place(3, 0, 16'h0028, 0);
      place(14, 0, 16'h0028, 0);
      place(15, 0, 16'h0030, 0);
      place(40, 0, 16'h0028, 0);
      run_schedule(41);
      why = "";
      if (!answers[3][6]) why = "bit 6 clear after the ignored commit";
      else if (answers[14][5:1] != (break_rules ? 5'b00011 : 5'b00000)) why = "refusal flags of the wrong set";
      else if (answers[14][31:16] != earlier[31:16] + (break_rules ? 0 : 1)) why = "accepted count";
      else if (answers[15][15:4] != (break_rules ? 100 : 1536)) why = "published width";
      else if (answers[40] != answers[14]) why = "status changed after clock 14";
      result("reg_commit_second_set", why == "",
             $sformatf("%s: status %h, %h, %h, PUBLISHED_HI %h", why, answers[3], answers[14], answers[40],
                       answers[15]));
      write_reg(16'h0010, 1536);
    end

    // a commit in the last clock of the check, clock 13, is ignored
    begin
      logic [31:0] earlier;
      shadow_set(1152, 1080);
      read_reg(16'h0028, earlier);
      place(0, 1, 16'h0024, 1);
      place(1, 1, 16'h0010, 100);
      place(2, 0, 16'h0028, 0);
      place(13, 1, 16'h0024, 1);
      place(14, 0, 16'h0028, 0);
      place(40, 0, 16'h0028, 0);
      run_schedule(41);
      why = "";
      if (answers[2][6]) why = "bit 6 still set after a commit that starts a check";
      else if (!answers[14][6]) why = "bit 6 clear after the commit in clock 13";
      else if (answers[14][31:16] != earlier[31:16] + 1 || answers[14][5:1] != 0) why = "first set not accepted";
      else if (answers[40][5:1] != (break_rules ? 5'b00011 : 5'b00000)) why = "a check ran on the later set";
      else if (published.width != (break_rules ? 100 : 1152)) why = "published width";
      result("reg_commit_last_clock", why == "",
             $sformatf("%s: status %h, %h, %h, published width %0d", why, answers[2], answers[14], answers[40],
                       published.width));
      write_reg(16'h0010, 1152);
    end

    // a commit in clock 14 starts a check of its own and clears bit 6
    begin
      logic [31:0] earlier;
      place(0, 1, 16'h0024, 1);
      place(1, 1, 16'h0024, 1);
      place(2, 0, 16'h0028, 0);
      run_schedule(3);
      repeat (16) @(negedge clk);
      shadow_set(768, 1080);
      read_reg(16'h0028, earlier);
      place(0, 1, 16'h0024, 1);
      place(1, 1, 16'h0010, 100);
      place(2, 0, 16'h0028, 0);
      place(14, 1, 16'h0024, 1);
      place(15, 0, 16'h0028, 0);
      place(27, 0, 16'h0028, 0);
      place(28, 0, 16'h0028, 0);
      run_schedule(29);
      why = "";
      if (!earlier[6]) why = "bit 6 not set before the case";
      else if (answers[2][6]) why = "bit 6 set after the commit that starts the first check";
      else if (answers[15][6] || answers[15][31:16] != earlier[31:16] + 1 || answers[15][5:1] != 0)
        why = "first check result or bit 6 in clock 15";
      else if (answers[27] != answers[15]) why = "status changed before the end of clock 13 of the second check";
      else if (answers[28][5:1] != 5'b00011 || answers[28][31:16] != earlier[31:16] + 1)
        why = "second set not refused in clock 28";
      else if (published.width != 768) why = "published width";
      result("reg_commit_after_check", why == "",
             $sformatf("%s: status %h, %h, %h, %h, %h", why, earlier, answers[2], answers[15], answers[27],
                       answers[28]));
      write_reg(16'h0010, 768);
    end

    // PEAK_CLEAR leaves in the clock after its request clock, for one clock
    begin
      int first_clear;
      int clears;
      first_clear = -1;
      clears = 0;
      place(0, 1, 16'h0060, 1);
      run_schedule(4);
      foreach (clear_seen[k])
        if (clear_seen[k]) begin
          clears++;
          if (first_clear < 0) first_clear = k;
        end
      result("reg_peak_clear_clock", first_clear == 1 && clears == 1,
             $sformatf("%0d clear clocks, the first in clock %0d", clears, first_clear));
    end

    result("reg_ack_latency", slow_acks == 0, $sformatf("%0d answers after more than 4 cycles", slow_acks));

    if (failures != 0) $fatal(1, "%0d register cases failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT FAIL reg_timeout simulation did not finish");
    $fatal(1, "time-out");
  end

endmodule
