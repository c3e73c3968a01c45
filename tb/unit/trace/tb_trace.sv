// Trace capture testbench: triggers, pre-trigger depth and untorn reads.
`timescale 1ns / 1ps

module tb_trace;

  localparam int DEPTH = 10240;

  // REGISTER INDICES
  localparam logic [7:0] R_CONTROL = 0, R_STATUS = 1, R_PRE = 2, R_COUNT = 3, R_TRIGGER = 4,
                         R_INDEX = 5, R_DATA_LO = 6, R_DATA_HI = 7, R_DEPTH = 8,
                         R_L1 = 16, R_L2 = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #9 clk = !clk;

  // PROBES
  // The probe word is the cycle number in the low half and its complement in
  // the high half, so every sample names its own cycle.
  localparam logic [63:0] PATTERN = 64'hA5A5_5A5A_0F0F_F0F0;   // never a cycle word

  logic [31:0] cycle = '0;
  logic        enable = 1'b1;
  logic        pattern_on = 1'b0;
  logic [63:0] probes;
  always @(posedge clk) cycle <= cycle + 1;
  assign probes = pattern_on ? PATTERN : {~cycle, cycle};

  logic        req = 0, we = 0, ack;
  logic [7:0]  addr = 0;
  logic [31:0] wdata = 0, rdata;

  trace_capture dut (.*);

  // BAD-INPUT SWITCH
  // +break_sample makes the checker expect the wrong cycle in every sample.
  bit break_sample;
  initial break_sample = $test$plusargs("break_sample");

  // BUS
  int slow_acks = 0;

  task automatic access(input bit write, input logic [7:0] index, input logic [31:0] data,
                        output logic [31:0] value, output logic [31:0] issued);
    int wait_cycles = 0;
    @(negedge clk);
    req = 1; we = write; addr = index; wdata = data;
    issued = cycle;
    @(negedge clk);
    req = 0;
    while (!ack) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles > 3) slow_acks++;
    value = rdata;
  endtask

  task automatic write_reg(input logic [7:0] index, input logic [31:0] data);
    logic [31:0] unused_value, unused_cycle;
    access(1, index, data, unused_value, unused_cycle);
  endtask

  task automatic read_reg(input logic [7:0] index, output logic [31:0] value);
    logic [31:0] unused_cycle;
    access(0, index, 0, value, unused_cycle);
  endtask

  task automatic arm(output logic [31:0] arm_cycle);
    logic [31:0] unused_value;
    access(1, R_CONTROL, 1, unused_value, arm_cycle);
  endtask

  task automatic set_level(input logic [7:0] base, input logic [63:0] mask, input logic [63:0] value,
                           input int count);
    write_reg(base, mask[31:0]);
    write_reg(base + 1, mask[63:32]);
    write_reg(base + 2, value[31:0]);
    write_reg(base + 3, value[63:32]);
    write_reg(base + 4, count);
  endtask

  task automatic wait_done();
    logic [31:0] status;
    do read_reg(R_STATUS, status); while (!status[3]);
  endtask

  // Reads every sample and checks it is the cycle first + i, with an untorn high half.
  task automatic check_samples(input logic [31:0] first, input int count, output string why);
    logic [31:0] low, high, expect_cycle;
    why = "";
    write_reg(R_INDEX, 0);
    for (int i = 0; i < count; i++) begin
      read_reg(R_DATA_LO, low);
      read_reg(R_DATA_HI, high);
      expect_cycle = first + i + (break_sample ? 1 : 0);
      if (low != expect_cycle || high != ~low) begin
        why = $sformatf("sample %0d is %h_%h, expected cycle %h", i, high, low, expect_cycle);
        return;
      end
    end
  endtask

  int failures = 0;

  task automatic result(input string name, input bit pass, input string why);
    if (pass) $display("RESULT PASS %s", name);
    else begin
      $display("RESULT FAIL %s %s", name, why);
      failures++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] arm_cycle, value, count, trigger, trigger_cycle;
    string why;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    read_reg(R_DEPTH, value);
    result("trace_depth_register", value == DEPTH, $sformatf("depth %0d", value));

    // two levels: level 1 on a cycle value, level 2 on its third match of a pattern
    set_level(R_L1, 64'h0000_0000_FFFF_FFFF, 64'(32'(4000)), 1);
    set_level(R_L2, 64'h0000_0000_0000_000F, 64'h5, 3);
    write_reg(R_PRE, 1000);
    arm(arm_cycle);
    wait_done();
    read_reg(R_COUNT, count);
    read_reg(R_TRIGGER, trigger);
    // level 2 is armed from cycle 4001; its third match of low nibble 5 is cycle 4037
    trigger_cycle = 32'd4037;
    check_samples(trigger_cycle - 1000, DEPTH, why);
    if (why == "" && (count != DEPTH || trigger != 1000))
      why = $sformatf("count %0d trigger index %0d", count, trigger);
    result("trace_two_levels_pre_trigger", why == "", why);

    // a match among the first PRE samples is ignored
    set_level(R_L1, '1, '0, 1);
    set_level(R_L2, '0, '0, 1);
    write_reg(R_PRE, 3000);
    arm(arm_cycle);
    set_level(R_L1, 64'h0000_0000_FFFF_FFFF, 64'(arm_cycle + 50), 1);
    repeat (5000) @(negedge clk);
    read_reg(R_STATUS, value);
    why = value[3:0] == 4'b0001 ? "" : $sformatf("status %h after an early match", value);
    write_reg(R_CONTROL, 2);

    // with both levels matching every sample, the trigger is the sample after PRE
    if (why == "") begin
      set_level(R_L1, '0, '0, 1);
      arm(arm_cycle);
      wait_done();
      read_reg(R_COUNT, count);
      read_reg(R_TRIGGER, trigger);
      check_samples(arm_cycle + 1, 3002, why);
      if (why == "" && (trigger != 3000 || count != DEPTH))
        why = $sformatf("count %0d trigger index %0d", count, trigger);
    end
    result("trace_pre_trigger_wait", why == "", why);

    // a level 1 match on the probe word of the arming cycle counts with PRE 0
    set_level(R_L1, '1, PATTERN, 1);
    set_level(R_L2, '0, '0, 1);
    write_reg(R_PRE, 0);
    @(negedge clk);
    req = 1; we = 1; addr = R_CONTROL; wdata = 1;
    pattern_on = 1'b1;
    arm_cycle = cycle;
    @(negedge clk);
    req = 0;
    pattern_on = 1'b0;
    while (!ack) @(negedge clk);
    wait_done();
    read_reg(R_COUNT, count);
    read_reg(R_TRIGGER, trigger);
    check_samples(arm_cycle + 1, 4, why);
    if (why == "" && (trigger != 0 || count != DEPTH))
      why = $sformatf("count %0d trigger index %0d", count, trigger);
    result("trace_trigger_at_arm", why == "", why);

    // a low-half read latches the high half even when a re-arm overwrites the sample
    begin
      logic [31:0] low, high, status;
      set_level(R_L1, '0, '0, 1);
      write_reg(R_INDEX, 7);
      read_reg(R_DATA_LO, low);
      write_reg(R_PRE, 0);
      arm(arm_cycle);
      read_reg(R_DATA_HI, high);
      read_reg(R_STATUS, status);
      read_reg(R_COUNT, count);
      read_reg(R_DATA_LO, value);
      why = "";
      if (high != ~low) why = $sformatf("torn read %h_%h", high, low);
      else if (status[3] || count != 0 || value != 0)
        why = $sformatf("after re-arm status %h count %0d data %h", status, count, value);
      wait_done();
      result("trace_untorn_rearm", why == "", why);
    end

    // with enable low nothing is sampled; the capture resumes with enable
    set_level(R_L1, 64'h0000_0000_FFFF_FFFF, 64'h0, 1);
    write_reg(R_PRE, 100);
    @(negedge clk);
    enable = 1'b0;
    arm(arm_cycle);
    repeat (200) @(negedge clk);
    read_reg(R_STATUS, value);
    why = value[0] && !value[3] ? "" : $sformatf("status %h while disabled", value);
    set_level(R_L1, 64'h0000_0000_FFFF_FFFF, 64'(cycle + 400), 1);
    @(negedge clk);
    enable = 1'b1;
    wait_done();
    read_reg(R_TRIGGER, trigger);
    begin
      logic [31:0] low;
      write_reg(R_INDEX, 0);
      read_reg(R_DATA_LO, low);
      if (why == "" && low <= arm_cycle + 200) why = $sformatf("first sample from cycle %h", low);
    end
    result("trace_enable_gates_capture", why == "", why);

    // reset in the middle of a capture, with an access in the first cycle after it
    set_level(R_L1, 64'h0000_0000_FFFF_FFFF, 64'h0, 1);
    arm(arm_cycle);
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    req = 1; we = 0; addr = R_STATUS;
    @(negedge clk);
    req = 0;
    while (!ack) @(negedge clk);
    value = rdata;
    read_reg(R_L1 + 4, count);
    why = (value == 0 && count == 1) ? "" : $sformatf("status %h level 1 count %0d after reset", value, count);
    if (why == "") begin
      set_level(R_L1, '0, '0, 1);
      set_level(R_L2, '0, '0, 1);
      write_reg(R_PRE, 10);
      arm(arm_cycle);
      wait_done();
      check_samples(arm_cycle + 1, 20, why);
    end
    result("trace_reset_mid_capture", why == "", why);

    // arm and stop in one write: the arm wins; stop and force in one write: the stop wins
    begin
      logic [31:0] armed_status, stopped_status;
      set_level(R_L1, '1, PATTERN, 1);
      write_reg(R_PRE, 0);
      write_reg(R_CONTROL, 3);
      read_reg(R_STATUS, armed_status);
      write_reg(R_CONTROL, 6);
      repeat (20) @(negedge clk);
      read_reg(R_STATUS, stopped_status);
      result("trace_control_bits_together", armed_status[3:0] == 4'b0001 && stopped_status[3:0] == 4'b0000,
             $sformatf("status %h after arm with stop, %h after stop with force", armed_status, stopped_status));
    end

    // a DATA_LO read in the clock that completes a capture reads 0 and keeps READ_INDEX
    begin
      logic [31:0] low, index, first_low;
      set_level(R_L1, '0, '0, 1);
      set_level(R_L2, '0, '0, 1);
      write_reg(R_PRE, 10);
      arm(arm_cycle);
      while (!(dut.take && dut.triggered && dut.post_left == 14'd1)) @(negedge clk);
      req = 1; we = 0; addr = R_DATA_LO;
      @(negedge clk);
      req = 0;
      while (!ack) @(negedge clk);
      low = rdata;
      read_reg(R_INDEX, index);
      read_reg(R_DATA_LO, first_low);
      why = (low == 0 && index == 0) ? "" : $sformatf("read %h in the done clock, READ_INDEX %0d", low, index);
      if (why == "" && first_low != arm_cycle + 1 + (break_sample ? 1 : 0))
        why = $sformatf("first sample from cycle %h", first_low);
      result("trace_read_at_done", why == "", why);
    end

    // TRACE_COUNT read in the clock that completes a capture returns the count before it
    begin
      logic [31:0] at_done, after_done;
      arm(arm_cycle);
      while (!(dut.take && dut.triggered && dut.post_left == 14'd1)) @(negedge clk);
      req = 1; we = 0; addr = R_COUNT;
      @(negedge clk);
      req = 0;
      while (!ack) @(negedge clk);
      at_done = rdata;
      read_reg(R_COUNT, after_done);
      result("trace_count_at_done", at_done == 0 && after_done == DEPTH,
             $sformatf("TRACE_COUNT %0d in the done clock, then %0d", at_done, after_done));
    end

    // an arm in the clock that completes a capture starts a new one, and done is never set
    begin
      logic [31:0] status;
      arm(arm_cycle);
      while (!(dut.take && dut.triggered && dut.post_left == 14'd1)) @(negedge clk);
      req = 1; we = 1; addr = R_CONTROL; wdata = 1;
      arm_cycle = cycle;
      @(negedge clk);
      req = 0;
      while (!ack) @(negedge clk);
      read_reg(R_STATUS, status);
      why = (status[3:0] == 4'b0001) ? "" : $sformatf("status %h after an arm in the done clock", status);
      if (why == "") begin
        wait_done();
        check_samples(arm_cycle + 1, 20, why);
      end
      result("trace_arm_at_done", why == "", why);
    end

    // force trigger in the clock a level fires leaves the level's trigger
    begin
      logic [31:0] level_cycle, sample;
      write_reg(R_PRE, 100);
      set_level(R_L2, '0, '0, 1);
      arm(arm_cycle);
      level_cycle = arm_cycle + 500;
      set_level(R_L1, 64'h0000_0000_FFFF_FFFF, 64'(level_cycle), 1);
      while (!(dut.take && dut.fire)) @(negedge clk);
      req = 1; we = 1; addr = R_CONTROL; wdata = 4;
      @(negedge clk);
      req = 0;
      while (!ack) @(negedge clk);
      wait_done();
      read_reg(R_TRIGGER, trigger);
      write_reg(R_INDEX, trigger);
      read_reg(R_DATA_LO, sample);
      why = (trigger == 100 && sample == level_cycle + 1 + (break_sample ? 1 : 0)) ? ""
          : $sformatf("trigger index %0d holds cycle %h, level matched cycle %h", trigger, sample, level_cycle);
      result("trace_force_at_fire", why == "", why);
    end

    result("trace_ack_latency", slow_acks == 0, $sformatf("%0d answers later than 4 cycles", slow_acks));

    if (failures != 0) $fatal(1, "%0d trace cases failed", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("RESULT FAIL trace_timeout simulation did not finish");
    $fatal(1, "time-out");
  end

endmodule
