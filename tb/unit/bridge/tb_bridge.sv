// Unit testbench of the speed bridge with a small raster and a behavioural SDRAM.
`timescale 1ps/1ps
module tb_bridge;
  import dsc_pkg::*;
  import tb_pkg::*;

  // RASTER
  // +width and +height pick the frame, the blanking stays short.
  localparam int DE_START     = 24;
  localparam int HS_CLOCKS    = 8;
  localparam int BLANK_LINES  = 4;
  localparam int INIT_CYCLES  = 2_000;

  int WIDTH       = 384;
  int HEIGHT      = 8;
  int LINE_CLOCKS = 232;
  int SLICE_WIDTH = 96;

  initial begin
    void'($value$plusargs("width=%d", WIDTH));
    void'($value$plusargs("height=%d", HEIGHT));
    LINE_CLOCKS = WIDTH / 2 + 40;
    SLICE_WIDTH = WIDTH / 4;
  end

  // CLOCKS
  logic clk_vid = 0, clk_mem = 0, clk_sdram = 0, clk_osc = 0, clk_core = 0;
  bit   vid_running = 1;
  int   vid_half_ps = 3367;               // 148.5 MHz

  always begin
    #(vid_half_ps);
    if (vid_running) clk_vid = !clk_vid;
    else             clk_vid = 1'b0;
  end

  // clk_sdram trails clk_mem by +sdram_lag_ps (5 ns by default, close to the
  // edge pairing of 117 degrees with the assumed pad delays)
  int sdram_lag_ps = 5000;

  initial begin
    #1000;
    forever begin
      clk_mem = 1; #3750; clk_mem = 0; #3750;
    end
  end

  initial begin
    void'($value$plusargs("sdram_lag_ps=%d", sdram_lag_ps));
    #(1000 + sdram_lag_ps);
    forever begin
      clk_sdram = 1; #3750; clk_sdram = 0; #3750;
    end
  end

  always #9091  clk_core = !clk_core;     // 55 MHz
  always #20000 clk_osc  = !clk_osc;      // 25 MHz

  // RESETS
  logic rst_vid_n = 0, rst_mem_n = 0, rst_osc_n = 0, rst_core_n = 0;

  initial begin
    #200_000;
    @(posedge clk_vid)  rst_vid_n  <= 1;
    @(posedge clk_mem)  rst_mem_n  <= 1;
    @(posedge clk_osc)  rst_osc_n  <= 1;
    @(posedge clk_core) rst_core_n <= 1;
  end

  // DUT
  logic [39:0]      vid_data = '0;
  logic             vid_hs = 0, vid_vs = 0, vid_de = 0;
  wire  [1:0]       sd_clk;
  wire              sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]       sd_ba;
  wire  [12:0]      sd_a;
  wire  [7:0]       sd_dqm;
  wire  [63:0]      sd_dq;
  logic [3:0]       rd_valid;
  logic [3:0][21:0] rd_data;
  logic [3:0]       rd_pop;
  logic             desc_req;
  desc_t            desc;
  logic             desc_ack = 0, frame_done = 0, abort;
  desc_t            published;
  logic [15:0]      status;
  logic [5:0]       fault_set;
  logic [31:0]      frames_committed;
  logic [15:0]      freq_measured;

  always_comb begin
    published              = '0;
    published.width        = 12'(WIDTH);
    published.height       = 12'(HEIGHT);
    published.slice_height = 12'd0;
    published.bpp          = 4'd8;
  end

  speed_bridge #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_CYCLES(1_000), .READ_LATENCY(4)) dut (
    .clk_vid, .rst_vid_n, .clk_mem, .rst_mem_n, .clk_sdram, .clk_osc, .rst_osc_n, .clk_core, .rst_core_n,
    .vid_data, .vid_hs, .vid_vs, .vid_de,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq,
    .rd_valid, .rd_data, .rd_pop,
    .desc_req, .desc, .desc_ack, .frame_done, .abort,
    .capture_enable (1'b1), .published, .published_valid (1'b1),
    .freq_window ({16'd6300, 16'd5900}),
    .status, .fault_set, .frames_committed, .freq_measured
  );

  // The power-up wait is checked against INIT_CYCLES, not the 200 us of the full design
  logic mem_in_reset = 1'b0;

  sdram_model #(.POWERUP(INIT_CYCLES * 7500.0)) u_sdram (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq,
    .expect_deselect (mem_in_reset)
  );

  // Reads and writes may follow each other closely here, because the frames are short
  initial u_sdram.set_share_gap(0.0);

  // A word flipped in the SDRAM on +corrupt: bit 0 of the first word written to bank 2
  initial begin
    if ($test$plusargs("corrupt")) begin
      int row, column;
      forever begin
        @(posedge sd_clk[0]);
        if (sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b100 && sd_ba == 2'd2) break;
      end
      row = u_sdram.part[0].device.bank_row[2];
      column = int'(sd_a[8:0]);
      repeat (2) @(posedge sd_clk[0]);
      u_sdram.part[0].device.flip_bit(2, row, column, 0);
    end
  end

  // PIXEL PATTERN
  // Y of pixel (0, 0) is 97 f mod 1024, which names the source frame f.
  function automatic logic [9:0] pattern_y(input int f, input int x, input int y);
    return 10'((f * 97 + x * 3 + y * 7) % 1024);
  endfunction

  function automatic logic [9:0] pattern_c(input int f, input int x, input int y);
    return 10'((f * 13 + x + y * 5 + (x % 2) * 512) % 1024);
  endfunction

  function automatic int frame_of(input logic [9:0] y00);
    for (int f = 0; f < 1024; f++)
      if (pattern_y(f, 0, 0) == y00) return f;
    return -1;
  endfunction

  // SOURCE
  // Frames listed in frame_lines are sent with that many active lines.
  int  source_frame = 0;
  int  frame_lines [int];
  bit  source_bad [int];

  function automatic int lines_of(input int f);
    return frame_lines.exists(f) ? frame_lines[f] : HEIGHT;
  endfunction

  // The line count is looked up on every line, so a scenario can still cut
  // the frame that capture has just armed for.
  initial begin
    forever begin
      for (int l = 0; l < BLANK_LINES + lines_of(source_frame); l++) begin
        for (int c = 0; c < LINE_CLOCKS; c++) begin
          @(posedge clk_vid);
          vid_vs <= (l < 2);
          vid_hs <= (c < HS_CLOCKS);
          if (l >= BLANK_LINES && c >= DE_START && c < DE_START + WIDTH / 2) begin
            int x, y;
            x = (c - DE_START) * 2;
            y = l - BLANK_LINES;
            vid_de   <= 1'b1;
            vid_data <= {pattern_c(source_frame, x + 1, y), pattern_y(source_frame, x + 1, y),
                         pattern_c(source_frame, x, y),     pattern_y(source_frame, x, y)};
          end else begin
            vid_de   <= 1'b0;
            vid_data <= '0;
          end
        end
      end
      if (lines_of(source_frame) != HEIGHT) source_bad[source_frame] = 1;
      source_frame++;
    end
  end

  // CORE SIDE
  typedef struct {
    int    frame;
    int    number;
    int    errors;
    desc_t desc;
    real   rate;            // pops per core clock from the first pixel
  } delivered_t;

  typedef enum {CORE_IDLE, CORE_RUN, CORE_HOLD} core_state_t;

  delivered_t  delivered [$];
  core_state_t core_state = CORE_IDLE;
  int          pixel_x = 0, pixel_y = 0;
  int          current_frame, current_errors, run_clocks;
  desc_t       current_desc;
  int          aborts = 0;
  bit          core_stall;
  int          stall_permille = 0;
  bit          withhold_done = 0;
  bit          release_done = 0;
  logic [5:0]  faults_seen = '0;
  int          fault_count [6];

  assign rd_pop = {4{core_state == CORE_RUN && rd_valid == 4'hF && !core_stall}};

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      desc_ack   <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      desc_ack    <= 1'b0;
      frame_done  <= 1'b0;
      core_stall  <= stall_permille > 0 && $urandom_range(999) < stall_permille;
      faults_seen <= faults_seen | fault_set;
      for (int f = 0; f < 6; f++) fault_count[f] += int'(fault_set[f]);

      if (abort) begin
        core_state <= CORE_IDLE;
        aborts++;
      end else if (core_state == CORE_IDLE && desc_req && !desc_ack) begin
        desc_ack       <= 1'b1;
        core_state     <= CORE_RUN;
        current_desc   = desc;
        current_errors = 0;
        current_frame  = -1;
        pixel_x        = 0;
        pixel_y        = 0;
        run_clocks     = 0;
      end else if (core_state == CORE_HOLD) begin
        if (release_done) begin
          core_state <= CORE_IDLE;
          frame_done <= 1'b1;
        end
      end else if (core_state == CORE_RUN) begin
        if (pixel_x != 0 || pixel_y != 0) run_clocks++;
        if (rd_pop[0]) begin
          if (pixel_x == 0 && pixel_y == 0)
            current_frame = frame_of(rd_data[0][19:10]);
          for (int s = 0; s < 4; s++) begin
            logic [21:0] expect_word;
            int x;
            x = s * SLICE_WIDTH + pixel_x;
            expect_word = {pixel_x == 0 && pixel_y == 0, pixel_x == 0,
                           pattern_y(current_frame, x, pixel_y), pattern_c(current_frame, x, pixel_y)};
            if (rd_data[s] !== expect_word) begin
              if (current_errors < 4)
                $display("pixel mismatch frame %0d slice %0d x %0d y %0d: %h, expected %h",
                         current_frame, s, pixel_x, pixel_y, rd_data[s], expect_word);
              current_errors++;
            end
          end
          pixel_x++;
          if (pixel_x == SLICE_WIDTH) begin
            pixel_x = 0;
            pixel_y++;
            if (pixel_y == HEIGHT) begin
              delivered.push_back('{current_frame, int'(current_desc.frame_number), current_errors,
                                    current_desc, real'(SLICE_WIDTH * HEIGHT - 1) / real'(run_clocks)});
              if (withhold_done) begin
                core_state <= CORE_HOLD;
              end else begin
                core_state <= CORE_IDLE;
                frame_done <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // RESULTS
  int    failures = 0;
  string run_name = "base";

  task automatic result(input string check, input bit pass, input string reason);
    if (pass) $display("RESULT PASS bridge_%s_%s", run_name, check);
    else begin
      $display("RESULT FAIL bridge_%s_%s %s", run_name, check, reason);
      failures++;
    end
  endtask

  // Waits at most limit_frames source frames
  task automatic wait_delivered(input int count, input int limit_frames);
    int start, last_frame;
    start = delivered.size();
    last_frame = source_frame + limit_frames;
    wait (delivered.size() >= start + count || source_frame >= last_frame);
  endtask

  task automatic wait_frame_start();
    int now;
    now = source_frame;
    wait (source_frame != now);
  endtask

  function automatic string listing(input int from);
    string text;
    text = "";
    for (int i = from; i < delivered.size(); i++)
      text = {text, $sformatf(" %0d/%0d", delivered[i].frame, delivered[i].number)};
    return text;
  endfunction

  // SCENARIO
  initial begin
    int  mark, count_mark, stopped_frame, extra_first, extra_last, cut_first, cut_frame;
    int  reset_frame, reset_number, aborts_mark, first_ok, limit_frame;
    bit  ok, ok_after;
    real rate;

    void'($value$plusargs("core_stall_permille=%d", stall_permille));
    void'($value$plusargs("run=%s", run_name));

    // clean frames
    wait_delivered(4, 30);
    first_ok = delivered.size() >= 4 && delivered[0].errors == 0 &&
               delivered[0].desc.width == 12'(WIDTH) && delivered[0].desc.height == 12'(HEIGHT) &&
               delivered[0].desc.slice_height == 12'(HEIGHT) && delivered[0].desc.bpp == 4'd8 &&
               delivered[0].number == 0;
    result("frame_exact", first_ok, {"delivered source/number:", listing(0)});

    ok = delivered.size() >= 4;
    for (int i = 1; i < delivered.size(); i++)
      if (delivered[i].frame != delivered[i-1].frame + 3 || delivered[i].number != delivered[i-1].number + 1)
        ok = 0;
    result("cadence", ok, {"source/number:", listing(0)});

    rate = 1.0;
    foreach (delivered[i]) if (delivered[i].rate < rate) rate = delivered[i].rate;
    $display("bridge: lowest readout rate %0.3f pixels per core clock and slice", rate);
    if (stall_permille == 0)
      result("readout_rate", rate > 0.99, $sformatf("%0.3f pixels per core clock", rate));

    // source clock stopped in a captured frame
    mark = delivered.size();
    count_mark = fault_count[0];
    wait (status[2] == 1'b1);
    repeat (LINE_CLOCKS * HEIGHT / 2) @(posedge clk_vid);
    stopped_frame = source_frame;
    source_bad[stopped_frame] = 1;
    vid_running = 0;
    #3_000_000;
    vid_running = 1;
    wait_delivered(2, 30);
    result("clock_stop",
           fault_count[0] > count_mark && delivered.size() >= mark + 2 && delivered[mark].frame > stopped_frame,
           $sformatf("lost flags %0d, stopped frame %0d, after:%s", fault_count[0] - count_mark,
                     stopped_frame, listing(mark)));

    // two extra lines on four frames in a row
    mark = delivered.size();
    count_mark = fault_count[3];
    extra_first = source_frame + 1;
    extra_last  = source_frame + 4;
    for (int f = extra_first; f <= extra_last; f++) frame_lines[f] = HEIGHT + 2;
    wait (source_frame > extra_last);
    wait_delivered(2, 30);
    result("extra_lines",
           fault_count[3] > count_mark && delivered.size() >= mark + 2 && delivered[mark].frame > extra_last,
           $sformatf("count flags %0d, extra frames %0d..%0d, after:%s", fault_count[3] - count_mark,
                     extra_first, extra_last, listing(mark)));

    // the armed frame has no active line, the next three stop after one line
    mark = delivered.size();
    count_mark = fault_count[3];
    wait (dut.u_capture.state == 2'd2);
    cut_first = source_frame;
    frame_lines[cut_first] = 0;
    for (int f = cut_first + 1; f <= cut_first + 3; f++) frame_lines[f] = 1;
    wait (source_frame > cut_first + 3);
    wait_delivered(2, 30);
    result("stale_words",
           fault_count[3] > count_mark && delivered.size() >= mark + 2 && delivered[mark].frame > cut_first + 3,
           $sformatf("count flags %0d, cut frames %0d..%0d, after:%s", fault_count[3] - count_mark,
                     cut_first, cut_first + 3, listing(mark)));

    // frame_done held back until the next frame is committed
    mark = delivered.size();
    withhold_done = 1;
    wait (core_state == CORE_HOLD);
    withhold_done = 0;
    count_mark = frames_committed;
    limit_frame = source_frame + 20;
    wait (frames_committed != count_mark || source_frame > limit_frame);
    wait_frame_start();
    ok = frames_committed == count_mark + 1 && status[5:4] == 2'b11;
    @(posedge clk_core) release_done <= 1;
    @(posedge clk_core) release_done <= 0;
    #1_000_000;
    ok_after = status[5:4] != 2'b11 && status[5:4] != 2'b00;
    wait_delivered(2, 30);
    result("done_order", ok && ok_after && delivered.size() >= mark + 3 && delivered[mark + 1].errors == 0,
           $sformatf("both held %0d, one held after release %0d, after:%s", ok, ok_after, listing(mark)));

    // core reset in mid-readout
    wait (core_state == CORE_RUN && pixel_y == HEIGHT / 2);
    reset_frame  = current_frame;
    reset_number = current_desc.frame_number;
    mark = delivered.size();
    @(posedge clk_core) rst_core_n <= 0;
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1;
    @(posedge clk_core);
    ok = !desc_req && rd_valid == '0;
    wait_delivered(1, 15);
    result("core_reset",
           ok && delivered.size() > mark && delivered[mark].frame == reset_frame &&
           delivered[mark].number == reset_number && delivered[mark].errors == 0,
           $sformatf("ports closed after release %0d, frame %0d/%0d, after:%s", ok, reset_frame,
                     reset_number, listing(mark)));

    // memory reset in mid-readout
    wait (core_state == CORE_RUN && pixel_y == HEIGHT / 2);
    source_bad[current_frame] = 1;
    aborts_mark = aborts;
    mark = delivered.size();
    @(posedge clk_mem) rst_mem_n <= 0;
    u_sdram.expect_reinit_now();
    repeat (3) @(posedge clk_mem);
    mem_in_reset = 1'b1;
    repeat (5) @(posedge clk_mem);
    mem_in_reset = 1'b0;
    rst_mem_n <= 1;
    @(posedge clk_mem);
    ok = dut.u_slots.is_free == 2'b11 && !dut.mem_ready;
    wait_delivered(2, 30);
    result("mem_reset",
           ok && aborts == aborts_mark + 1 && delivered.size() >= mark + 2,
           $sformatf("table cleared %0d, aborts %0d, after:%s", ok, aborts - aborts_mark, listing(mark)));

    // capture reset in mid-frame
    wait (status[2] == 1'b1);
    repeat (LINE_CLOCKS * HEIGHT / 2) @(posedge clk_vid);
    cut_frame = source_frame;
    source_bad[cut_frame] = 1;
    mark = delivered.size();
    rst_vid_n <= 0;
    repeat (8) @(posedge clk_vid);
    rst_vid_n <= 1;
    wait_delivered(2, 30);
    result("vid_reset", delivered.size() >= mark + 2 && delivered[mark].frame > cut_frame,
           $sformatf("reset in frame %0d, after:%s", cut_frame, listing(mark)));

    // a 297 MHz source for six frames
    mark = delivered.size();
    count_mark = fault_count[1];
    wait_frame_start();
    vid_half_ps = 1684;
    repeat (6) wait_frame_start();
    vid_half_ps = 3367;
    wait_delivered(2, 30);
    result("fast_source", fault_count[1] > count_mark && delivered.size() >= mark + 2,
           $sformatf("window flags %0d, after:%s", fault_count[1] - count_mark, listing(mark)));

    // every frame whole and from a clean source frame, numbers in commit order
    ok = 1;
    foreach (delivered[i]) begin
      if (delivered[i].errors != 0 || delivered[i].frame < 0 || source_bad.exists(delivered[i].frame))
        ok = 0;
      if (i > 0 && delivered[i].number < delivered[i-1].number)
        ok = 0;
    end
    result("no_bad_frame", ok, {"source/number:", listing(0)});

    result("sdram_protocol", error_count == 0 && u_sdram.refreshes() > 0,
           $sformatf("%0d errors, %0d refreshes, first: %s", error_count, u_sdram.refreshes(), first_error));

    $display("bridge: %0d frames delivered, %0d committed, %0d aborts, max refresh gap %0.1f clocks",
             delivered.size(), frames_committed, aborts, u_sdram.max_refresh_gap() / 7500.0);
    $finish;
  end

`ifdef BRIDGE_TRACE
  // EVENT TRACE
  logic vs_last;

  always @(posedge clk_mem) begin
    if (dut.u_slots.marker_take)
      $display("%0t marker eof %0d tag %0d request %0d ok %0d cadence %0d slots %0d %0d", $time,
               dut.u_slots.marker_eof, dut.u_slots.marker_tag, dut.u_slots.marker_request,
               dut.u_slots.marker_ok, dut.u_slots.cadence, dut.u_slots.state[0], dut.u_slots.state[1]);
    if (dut.u_slots.arm)
      $display("%0t ARM tag %0d number %0d", $time, dut.u_slots.arm_tag, dut.u_slots.arm_frame_number);
    if (dut.u_slots.take_abort)  $display("%0t ABORT", $time);
    if (dut.u_slots.take_ack)    $display("%0t ACK", $time);
    if (dut.u_slots.take_done)   $display("%0t DONE", $time);
    if (dut.u_slots.take_read_done) $display("%0t READ DONE", $time);
    if (dut.u_slots.count_update) $display("%0t count copy %0d", $time, dut.u_slots.count_copy);
  end

  always @(posedge clk_vid) begin
    vs_last <= vid_vs;
    if (vid_vs && !vs_last) $display("%0t VS source %0d", $time, source_frame);
    if (dut.u_capture.abort)
      $display("%0t capture abort tag %0d state %0d fault %b", $time, dut.u_capture.abort_tag,
               dut.u_capture.state, dut.u_capture.fault);
    if (dut.u_capture.arm)
      $display("%0t capture ARM in state %0d", $time, dut.u_capture.state);
  end
`endif

  // WATCHDOG ON THE TESTBENCH
  initial begin
    #20_000_000_000;
    $display("RESULT FAIL bridge_%s_timeout simulation did not finish", run_name);
    $finish;
  end

endmodule
