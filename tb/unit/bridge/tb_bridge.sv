// Unit testbench of the speed bridge with a small raster and a behavioural SDRAM.
`timescale 1ps/1ps
module tb_bridge #(
  parameter int SLOT_BASE      = 0,
  parameter int REFRESH_FIRST  = 500,      // clk_mem cycles
  parameter int REFRESH_CYCLES = 500,      // clk_mem cycles
  parameter int CAS_LATENCY    = 3,
  parameter int READ_LATENCY   = CAS_LATENCY + 1   // bus cycles
);
  import dsc_pkg::*;
  import tb_pkg::*;

  // RASTER
  // +width and +height pick the frame, the blanking stays short.
  localparam int DE_START     = 24;
  localparam int HS_CLOCKS    = 8;
  localparam int BLANK_LINES  = 4;
  localparam int INIT_CYCLES  = 2_000;
  localparam realtime BUS_PS  = 7500.0;

  int WIDTH       = 384;
  int HEIGHT      = 8;
  int LINE_CLOCKS = 232;
  int SLICE_WIDTH = 96;
  int LINE_WORDS  = 30;                   // words of one slice line
  int PITCH       = 32;                   // line pitch in a bank, whole bursts

  initial begin
    void'($value$plusargs("width=%d", WIDTH));
    void'($value$plusargs("height=%d", HEIGHT));
    LINE_CLOCKS = WIDTH / 2 + 40;
    SLICE_WIDTH = WIDTH / 4;
    LINE_WORDS  = WIDTH * 5 / 64;
    PITCH       = (LINE_WORDS + 3) / 4 * 4;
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

  // clk_mem runs at 66.67 MHz and clk_sdram at twice that. Every clk_sdram rising edge comes
  // +sdram_phase_ps after a clk_mem edge. The pads have no delay here, so READ_LATENCY = CAS_LATENCY + 1
  // needs a phase from 4.8 to 6.7 ns, and READ_LATENCY = CAS_LATENCY one from 1.5 to 2.1 ns.
  int sdram_phase_ps = 5000;

  initial begin
    #1000;
    forever begin
      clk_mem = 1; #7500; clk_mem = 0; #7500;
    end
  end

  initial begin
    void'($value$plusargs("sdram_phase_ps=%d", sdram_phase_ps));
    #(1000 + sdram_phase_ps);
    forever begin
      clk_sdram = 1; #3750; clk_sdram = 0; #3750;
    end
  end

  always #9091  clk_core = !clk_core;     // 55 MHz
  always #20000 clk_osc  = !clk_osc;      // 25 MHz

  // RESETS
  // The memory resets fall at 1 ps, so the pin registers are preset before
  // the first clk_mem edge loads the DDR cells, as the asynchronous preset
  // does in the device.
  logic rst_vid_n = 0, rst_mem_n = 1, rst_osc_n = 0, rst_core_n = 0;
  logic rst_por_mem_n = 1, rst_por_vid_n = 0, rst_por_core_n = 0;

  initial begin
    #1;
    rst_mem_n     = 0;
    rst_por_mem_n = 0;
    #199_999;
    @(posedge clk_vid)  begin rst_vid_n <= 1; rst_por_vid_n <= 1; end
    @(posedge clk_mem)  begin rst_mem_n <= 1; rst_por_mem_n <= 1; end
    @(posedge clk_osc)  rst_osc_n  <= 1;
    @(posedge clk_core) begin rst_core_n <= 1; rst_por_core_n <= 1; end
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
  logic             frame_dropped;
  logic [9:0]       cf_peak;
  logic             peak_clear = 0;

  always_comb begin
    published              = '0;
    published.width        = 12'(WIDTH);
    published.height       = 12'(HEIGHT);
    published.slice_height = 12'd0;
    published.bpp          = 4'd8;
  end

  speed_bridge #(
    .INIT_CYCLES (INIT_CYCLES), .REFRESH_CYCLES (REFRESH_CYCLES), .REFRESH_FIRST (REFRESH_FIRST),
    .CAS_LATENCY (CAS_LATENCY), .READ_LATENCY (READ_LATENCY), .SLOT_BASE (SLOT_BASE)
  ) dut (
    .clk_vid, .rst_vid_n, .rst_por_vid_n, .clk_mem, .rst_mem_n, .rst_por_mem_n, .clk_sdram, .clk_osc, .rst_osc_n,
    .clk_core, .rst_core_n, .rst_por_core_n,
    .vid_data, .vid_hs, .vid_vs, .vid_de,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq,
    .rd_valid, .rd_data, .rd_pop,
    .desc_req, .desc, .desc_ack, .frame_done, .abort,
    .capture_enable (1'b1), .published, .published_valid (1'b1),
    .freq_window ({16'd6182, 16'd5900}),
    .status, .fault_set, .frames_committed, .freq_measured,
    .frame_dropped, .cf_peak, .peak_clear
  );

  // The power-up wait is checked against INIT_CYCLES, not the 200 us of the full design
  logic mem_in_reset = 1'b0;

  sdram_model #(.POWERUP(INIT_CYCLES * 2.0 * BUS_PS), .DQ_OE_PROBE(1'b1)) u_sdram (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq,
    .dq_oe (dut.u_sdram.u_dq.oe_q), .expect_deselect (mem_in_reset)
  );

  // A phase change leaves at least 16 clocks between a READ and a WRITE
  initial begin
    #1;
    u_sdram.set_share_gap(16 * BUS_PS);
    u_sdram.set_geometry(WIDTH, HEIGHT, SLOT_BASE);
  end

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

  function automatic int frame_of(input logic [9:0] y, input int x);
    for (int f = 0; f < 1024; f++)
      if (pattern_y(f, x, 0) == y) return f;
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
  int          pixel_x [4], pixel_y [4];
  int          pops [4];                  // pixels taken from each slice since time zero
  logic [3:0]  slice_done = '0;
  logic [3:0]  slice_hold = '0;
  bit          independent = 0;           // slices popped on their own, not in step
  bit          independent_run = 0;       // the run pops slices on their own throughout
  logic [3:0]  slice_stall = '0;
  int          slice_stall_permille = 0;
  int          current_frame, current_errors, run_clocks;
  desc_t       current_desc;
  int          aborts = 0;
  bit          core_stall;
  int          stall_permille = 0;
  bit          withhold_done = 0;
  bit          release_done = 0;
  logic [5:0]  faults_seen = '0;
  int          fault_count [6];

  always_comb
    for (int s = 0; s < 4; s++)
      rd_pop[s] = core_state == CORE_RUN && !core_stall &&
                  (independent ? rd_valid[s] && !slice_hold[s] && !slice_done[s] && !slice_stall[s] :
                                 rd_valid == 4'hF);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      desc_ack   <= 1'b0;
      frame_done <= 1'b0;
      slice_done <= '0;
    end else begin
      desc_ack    <= 1'b0;
      frame_done  <= 1'b0;
      core_stall  <= stall_permille > 0 && $urandom_range(999) < stall_permille;
      for (int s = 0; s < 4; s++)
        slice_stall[s] <= slice_stall_permille > 0 && $urandom_range(999) < slice_stall_permille;
      faults_seen <= faults_seen | fault_set;
      for (int f = 0; f < 6; f++) fault_count[f] += int'(fault_set[f]);

      if (abort) begin
        core_state <= CORE_IDLE;
        aborts++;
      end else if (core_state == CORE_IDLE && desc_req && !desc_ack) begin
        desc_ack       <= 1'b1;
        core_state     <= CORE_RUN;
        slice_done     <= '0;
        current_desc   = desc;
        current_errors = 0;
        current_frame  = -1;
        run_clocks     = 0;
        for (int s = 0; s < 4; s++) begin
          pixel_x[s] = 0;
          pixel_y[s] = 0;
        end
      end else if (core_state == CORE_HOLD) begin
        if (release_done) begin
          core_state <= CORE_IDLE;
          frame_done <= 1'b1;
        end
      end else if (core_state == CORE_RUN) begin
        logic [3:0] done_now;
        if (current_frame >= 0) run_clocks++;
        done_now = slice_done;
        for (int s = 0; s < 4; s++) begin
          if (rd_pop[s]) begin
            logic [21:0] expect_word;
            int x;
            x = s * SLICE_WIDTH + pixel_x[s];
            if (current_frame < 0 && pixel_x[s] == 0 && pixel_y[s] == 0)
              current_frame = frame_of(rd_data[s][19:10], x);
            expect_word = {pixel_x[s] == 0 && pixel_y[s] == 0, pixel_x[s] == 0,
                           pattern_y(current_frame, x, pixel_y[s]), pattern_c(current_frame, x, pixel_y[s])};
            if (rd_data[s] !== expect_word) begin
              if (current_errors < 4)
                $display("pixel mismatch frame %0d slice %0d x %0d y %0d: %h, expected %h",
                         current_frame, s, pixel_x[s], pixel_y[s], rd_data[s], expect_word);
              current_errors++;
            end
            pops[s]++;
            pixel_x[s]++;
            if (pixel_x[s] == SLICE_WIDTH) begin
              pixel_x[s] = 0;
              pixel_y[s]++;
              if (pixel_y[s] == HEIGHT) done_now[s] = 1'b1;
            end
          end
        end
        slice_done <= done_now;
        if (done_now == 4'hF) begin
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

  // COMMAND MONITOR
  // Commands are taken at the SDRAM clock. Slot positions count from the first command after
  // LOAD MODE, since the opening of the DMA ports is not visible at the pins.
  typedef enum {KIND_NONE, KIND_READ, KIND_WRITE} column_kind_t;

  typedef struct {
    longint clock;
    bit     active;
    int     bank;
  } bank_command_t;

  longint        pin_clock = 0;
  longint        mode_clock = -1;           // last LOAD MODE
  longint        slot_origin = -1;          // clock 0 of some slot
  int            rotation = -1;             // (slot - bank) mod 4 of every READ
  int            schedule_errors = 0;
  string         schedule_first = "";
  longint        commands_checked = 0;
  int            open_row [4];
  int            column_row [4];            // row of the bank's last column command
  bank_command_t bank_commands [$];         // ACTIVE and PRECHARGE since the last column command

  longint        last_write_clock = -100, last_active_clock = -100, last_column_clock = -100;
  longint        last_pre_all_clock = -100;
  bit            last_column_line_end = 0;
  int            write_offset = 0;          // word offset of the last WRITE in its slot
  int            dqm_errors = 0;
  string         dqm_first_error = "";
  longint        dqm_masked = 0;
  int            reset_pin_errors = 0;
  int            reset_pin_samples = 0;
  column_kind_t  last_column_kind = KIND_NONE;
  bit            pre_all_since_column = 0;

  longint        last_refresh_clock = -1;
  int            refreshes_since_mode = 0;
  bit            first_refresh_pending = 0;
  int            refresh_errors = 0;
  string         refresh_first_error = "";
  int            first_refresh_gaps [$];
  string         first_commands [$];        // first command after each LOAD MODE and its distance
  bit            first_command_pending = 0;
  int            phase_errors = 0;
  string         phase_first_error = "";
  int            phase_changes = 0;
  int            write_after_read_least = 1 << 30;  // bus cycles from the last READ to the first WRITE
  int            read_after_write_least = 1 << 30;  // and from the last WRITE to the first READ

  // Refresh placement and row changes seen
  longint        refresh_for_phase = -1;    // AUTO REFRESH just after a PRECHARGE ALL
  int            counts [string];

  function automatic void count(input string name);
    counts[name] = counts.exists(name) ? counts[name] + 1 : 1;
  endfunction

  function automatic void schedule_error(input string message);
    schedule_errors++;
    if (schedule_first == "") schedule_first = $sformatf("clock %0d: %s", pin_clock, message);
    if (schedule_errors <= 5) $display("schedule: clock %0d: %s", pin_clock, message);
  endfunction

  function automatic void refresh_error(input string message);
    refresh_errors++;
    if (refresh_first_error == "") refresh_first_error = $sformatf("clock %0d: %s", pin_clock, message);
    if (refresh_errors <= 5) $display("refresh: clock %0d: %s", pin_clock, message);
  endfunction

  function automatic void phase_error(input string message);
    phase_errors++;
    if (phase_first_error == "") phase_first_error = $sformatf("clock %0d: %s", pin_clock, message);
    if (phase_errors <= 5) $display("phase: clock %0d: %s", pin_clock, message);
  endfunction

  function automatic int modulo(input longint value, input int base);
    return int'(((value % base) + base) % base);
  endfunction

  // Slot clock: 0 READ or WRITE, 1 ACTIVE, 2 PRECHARGE, 3 PRECHARGE ALL or AUTO REFRESH
  function automatic void check_position(input string name, input int position);
    commands_checked++;
    if (slot_origin < 0) slot_origin = pin_clock - position;
    else if (modulo(pin_clock - slot_origin, 4) != position)
      schedule_error($sformatf("%s at slot clock %0d, %0d expected", name, modulo(pin_clock - slot_origin, 4),
                               position));
  endfunction

  function automatic int slot_bank();
    return modulo((pin_clock - slot_origin) / 4 - rotation, 4);
  endfunction

  // In readout the slot of bank k carries ACTIVE of bank k+1 and PRECHARGE of bank k+2
  function automatic void check_readout_bank_commands();
    foreach (bank_commands[i]) begin
      int bank;
      bank = modulo((bank_commands[i].clock - slot_origin) / 4 - rotation, 4);
      if (bank_commands[i].active && bank_commands[i].bank != (bank + 1) % 4)
        schedule_error($sformatf("ACTIVE of bank %0d at clock %0d in the readout slot of bank %0d",
                                 bank_commands[i].bank, bank_commands[i].clock, bank));
      if (!bank_commands[i].active && bank_commands[i].bank != (bank + 2) % 4)
        schedule_error($sformatf("PRECHARGE of bank %0d at clock %0d in the readout slot of bank %0d",
                                 bank_commands[i].bank, bank_commands[i].clock, bank));
    end
  endfunction

  // Command pair halves. The sd_clk edge after a rising clk_mem edge samples D0 (even bus cycle), the
  // one after a falling edge D1. In the slots READ, WRITE and PRECHARGE belong in D0, ACTIVE, PRECHARGE
  // ALL and AUTO REFRESH in D1, and every initialization command up to LOAD MODE in D0.
  int    half_errors = 0;
  string half_first = "";
  int    half_counts [string];

  function automatic void check_half(input string name, input bit odd_expected);
    bit odd;
    odd = clk_mem == 1'b0;
    half_counts[{name, odd ? "_d1" : "_d0"}] = half_counts.exists({name, odd ? "_d1" : "_d0"}) ?
                                               half_counts[{name, odd ? "_d1" : "_d0"}] + 1 : 1;
    if (odd != odd_expected) begin
      half_errors++;
      if (half_first == "") half_first = $sformatf("bus cycle %0d: %s in D%0d", pin_clock, name, odd);
    end
  endfunction

  always @(posedge sd_clk[0]) begin
    pin_clock++;
    if (sd_cke !== 1'b1 || !rst_mem_n) mode_clock = -1;
    if (sd_cke === 1'b1 && sd_cs_n === 1'b0 && rst_mem_n) begin
      case ({sd_ras_n, sd_cas_n, sd_we_n})
        3'b000:       check_half("LOAD_MODE", 1'b0);
        3'b001:       check_half(mode_clock >= 0 ? "AUTO_REFRESH" : "INIT_REFRESH", mode_clock >= 0);
        3'b010:       check_half(!sd_a[10] ? "PRECHARGE" : mode_clock >= 0 ? "PRECHARGE_ALL" : "INIT_PRECHARGE_ALL",
                                 sd_a[10] && mode_clock >= 0);
        3'b011:       check_half("ACTIVE", 1'b1);
        3'b101:       check_half("READ", 1'b0);
        3'b100:       check_half("WRITE", 1'b0);
        default: ;
      endcase
    end
    if (sd_cke === 1'b1 && sd_cs_n === 1'b0) begin
      if (first_command_pending && {sd_ras_n, sd_cas_n, sd_we_n} != 3'b111) begin
        string name;
        if ({sd_ras_n, sd_cas_n, sd_we_n} == 3'b010 && sd_a[10]) name = "PRECHARGE_ALL";
        else name = $sformatf("command_%b", {sd_ras_n, sd_cas_n, sd_we_n});
        first_commands.push_back($sformatf("%s+%0d", name, pin_clock - mode_clock));
        first_command_pending = 0;
      end
      case ({sd_ras_n, sd_cas_n, sd_we_n})
        3'b000: begin  // LOAD MODE
          mode_clock = pin_clock;
          slot_origin = -1;
          rotation = -1;
          last_refresh_clock = -1;
          refreshes_since_mode = 0;
          first_refresh_pending = 1;
          first_command_pending = 1;
          last_column_kind = KIND_NONE;
          bank_commands.delete();
          for (int b = 0; b < 4; b++) column_row[b] = -1;
        end

        3'b001: if (mode_clock >= 0) begin  // AUTO REFRESH
          check_position("AUTO REFRESH", 3);
          if (first_refresh_pending) begin
            first_refresh_gaps.push_back(int'(pin_clock - mode_clock));
            if (pin_clock - mode_clock < 2 * REFRESH_FIRST + 11 || pin_clock - mode_clock > 2 * REFRESH_FIRST + 17)
              refresh_error($sformatf("first AUTO REFRESH %0d bus cycles after LOAD MODE, %0d to %0d expected",
                                      pin_clock - mode_clock, 2 * REFRESH_FIRST + 11, 2 * REFRESH_FIRST + 17));
          end else if (last_refresh_clock >= 0 &&
                       (pin_clock - last_refresh_clock > 2 * REFRESH_CYCLES + 6 ||
                        pin_clock - last_refresh_clock < 2 * REFRESH_CYCLES - 6)) begin
            refresh_error($sformatf("AUTO REFRESH %0d bus cycles after the last, %0d to %0d expected",
                                    pin_clock - last_refresh_clock, 2 * REFRESH_CYCLES - 6, 2 * REFRESH_CYCLES + 6));
          end

          // Refresh k after LOAD MODE fell due REFRESH_FIRST + k REFRESH_CYCLES clk_mem cycles after the
          // ports opened, which is slot cycle A or B by its parity
          count(((REFRESH_FIRST + refreshes_since_mode * REFRESH_CYCLES) % 2 == 0) ? "refresh_due_cycle_a"
                                                                                 : "refresh_due_cycle_b");
          refreshes_since_mode++;
          first_refresh_pending = 0;
          last_refresh_clock = pin_clock;

          // what the refresh followed, judged from its PRECHARGE ALL
          if (pin_clock - last_pre_all_clock <= 8) begin
            if (last_write_clock == last_pre_all_clock - 7) count("refresh_after_write");
            if (last_active_clock == last_pre_all_clock - 6) count("refresh_after_active");
            if (last_column_clock == last_pre_all_clock - 7 && last_column_line_end) count("refresh_line_end");
            refresh_for_phase = pin_clock;
          end
        end

        3'b010: if (mode_clock >= 0) begin  // PRECHARGE
          if (sd_a[10]) begin
            check_position("PRECHARGE ALL", 3);
            last_pre_all_clock = pin_clock;
            pre_all_since_column = 1;
            bank_commands.delete();
          end else begin
            check_position("PRECHARGE", 2);
            bank_commands.push_back('{pin_clock, 1'b0, int'(sd_ba)});
          end
        end

        3'b011: if (mode_clock >= 0) begin  // ACTIVE
          check_position("ACTIVE", 1);
          open_row[sd_ba] = int'(sd_a);
          last_active_clock = pin_clock;
          bank_commands.push_back('{pin_clock, 1'b1, int'(sd_ba)});
        end

        3'b101, 3'b100: if (mode_clock >= 0) begin  // READ, WRITE
          column_kind_t kind;
          int offset;
          string name, last_name;
          kind = sd_we_n ? KIND_READ : KIND_WRITE;
          name = sd_we_n ? "READ" : "WRITE";
          last_name = sd_we_n ? "WRITE" : "READ";
          check_position(name, 0);
          offset = (((open_row[sd_ba] & 4095) << 9) | int'(sd_a[8:0])) - SLOT_BASE;

          if (kind == KIND_READ) begin
            if (rotation < 0) rotation = modulo((pin_clock - slot_origin) / 4 - int'(sd_ba), 4);
            else if (slot_bank() != int'(sd_ba))
              schedule_error($sformatf("READ of bank %0d in the slot of bank %0d", sd_ba, slot_bank()));
            check_readout_bank_commands();
          end
          bank_commands.delete();

          // a phase change closes every bank first
          if (last_column_kind != KIND_NONE && kind != last_column_kind) begin
            phase_changes++;
            if (kind == KIND_WRITE) begin
              if (pin_clock - last_column_clock < write_after_read_least)
                write_after_read_least = int'(pin_clock - last_column_clock);
            end else begin
              if (pin_clock - last_column_clock < read_after_write_least)
                read_after_write_least = int'(pin_clock - last_column_clock);
            end
            if (!pre_all_since_column)
              phase_error($sformatf("%s after %s without PRECHARGE ALL", name, last_name));
            if (refresh_for_phase >= 0 && pin_clock - refresh_for_phase <= 24) count("refresh_phase_change");
          end
          refresh_for_phase = -1;

          // row changes, at a line start (segment boundary) or inside a line
          if (column_row[sd_ba] >= 0 && column_row[sd_ba] != open_row[sd_ba] &&
              last_column_kind == kind && offset != 0) begin
            string place;
            if (modulo(offset, PITCH) == 0) place = "line_start";
            else place = "in_line";
            count({"row_change_", kind == KIND_READ ? "readout" : "capture", "_", place});
          end
          column_row[sd_ba] = open_row[sd_ba];

          last_column_kind = kind;
          last_column_clock = pin_clock;
          last_column_line_end = modulo(offset, PITCH) == PITCH - 4;
          if (kind == KIND_WRITE) begin
            last_write_clock = pin_clock;
            write_offset = offset;
          end
          pre_all_since_column = 0;
        end

        default: ;
      endcase
    end

    // DQM is high only on the padding words of a write burst, on every lane
    if (sd_cke === 1'b1 && sd_dqm !== 8'h00) begin
      if (sd_dqm !== 8'hFF || pin_clock - last_write_clock > 3 ||
          modulo(write_offset + int'(pin_clock - last_write_clock), PITCH) < LINE_WORDS) begin
        dqm_errors++;
        if (dqm_first_error == "")
          dqm_first_error = $sformatf("clock %0d: DQM %h, %0d clocks after a WRITE at word offset %0d", pin_clock,
                                      sd_dqm, pin_clock - last_write_clock, write_offset);
      end else begin
        dqm_masked++;
      end
    end
  end

  // CKE high and the command pins at DESELECT while the memory domain is in a soft reset
  always @(posedge clk_mem)
    if (mem_in_reset) begin
      reset_pin_samples++;
      if (sd_cke !== 1'b1 || sd_cs_n !== 1'b1) reset_pin_errors++;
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

  task automatic wait_command(input logic [2:0] code);
    forever begin
      @(posedge sd_clk[0]);
      if (sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == code) break;
    end
  endtask

  // The pair registered at the edge that asserts the reset still leaves through the command cells, so
  // the model restarts its initialization one clk_mem edge later and checks the pins after that
  task automatic pulse_mem_reset();
    @(posedge clk_mem) rst_mem_n <= 0;
    u_sdram.expect_reset_cut();
    @(posedge clk_mem) u_sdram.expect_reinit_now();
    repeat (2) @(posedge clk_mem);
    mem_in_reset = 1'b1;
    repeat (5) @(posedge clk_mem);
    mem_in_reset = 1'b0;
    rst_mem_n <= 1;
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
    int  reset_frame, reset_number, aborts_mark, first_ok, limit_frame, held_pops, ran, inits_mark;
    int  others_mark [4];
    bit  ok, ok_after;
    real rate;

    void'($value$plusargs("core_stall_permille=%d", stall_permille));
    if ($value$plusargs("slice_stall_permille=%d", slice_stall_permille)) independent_run = 1;
    independent = independent_run;
    void'($value$plusargs("run=%s", run_name));

    // A frame that passes the end of its slot must fail its commit and write nothing beyond the slot
    if ($test$plusargs("slot_overflow")) begin
      wait (status[2] == 1'b1);
      repeat (12) wait_frame_start();
      check_drops_and_peak();
      result("slot_overflow", frames_committed == 0 && delivered.size() == 0 && u_sdram.slot_words_checked() > 0,
             $sformatf("%0d committed, %0d delivered, %0d words checked", frames_committed, delivered.size(),
                       u_sdram.slot_words_checked()));
      result("sdram_protocol", error_count == 0 && u_sdram.refreshes() > 0,
             $sformatf("%0d errors, %0d refreshes, first: %s", error_count, u_sdram.refreshes(), first_error));
      $finish;
    end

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
    $display("bridge: lowest readout rate %0.4f pixels per core clock and slice", rate);
    if (stall_permille == 0 && slice_stall_permille == 0)
      result("readout_rate", rate > 0.99, $sformatf("%0.4f pixels per core clock", rate));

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
    wait (core_state == CORE_RUN && pixel_y[0] == HEIGHT / 2);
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

    // core reset 0 to 6 memory clocks after a READ, so the flush meets words still on their way
    ok = 1;
    for (int delay = 0; delay < 8; delay += 2) begin
      forever begin
        wait_command(3'b101);
        if (core_state == CORE_RUN && current_frame >= 0 &&
            pixel_y[0] * SLICE_WIDTH + pixel_x[0] >= SLICE_WIDTH / 2 &&
            pixel_y[0] * SLICE_WIDTH + pixel_x[0] < SLICE_WIDTH * HEIGHT - SLICE_WIDTH / 2) break;
      end
      repeat (delay) @(posedge clk_mem);
      reset_frame  = current_frame;
      reset_number = current_desc.frame_number;
      mark = delivered.size();
      rst_core_n <= 0;
      repeat (8) @(posedge clk_core);
      rst_core_n <= 1;
      wait_delivered(1, 15);
      if (!(delivered.size() > mark && delivered[mark].frame == reset_frame &&
            delivered[mark].number == reset_number && delivered[mark].errors == 0)) begin
        ok = 0;
        $display("core_reset_burst: delay %0d, frame %0d/%0d, after:%s", delay, reset_frame, reset_number,
                 listing(mark));
      end
    end
    result("core_reset_burst", ok, "a frame read again after the reset was not whole, see above");

    // memory reset in mid-readout
    wait (core_state == CORE_RUN && pixel_y[0] == HEIGHT / 2);
    source_bad[current_frame] = 1;
    aborts_mark = aborts;
    mark = delivered.size();
    pulse_mem_reset();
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

    // one slice held back while the other three run on
    mark = delivered.size();
    wait (core_state == CORE_RUN && current_frame >= 0 && pixel_y[2] == 0 && pixel_x[2] >= SLICE_WIDTH / 2);
    @(negedge clk_core);
    independent = 1;
    slice_hold[2] = 1'b1;
    held_pops = pops[2];
    for (int s = 0; s < 4; s++) others_mark[s] = pops[s];
    for (int i = 0; i < 40_000 && (slice_done | 4'b0100) != 4'hF; i++) @(posedge clk_core);
    ran = 1 << 30;
    for (int s = 0; s < 4; s++) if (s != 2 && pops[s] - others_mark[s] < ran) ran = pops[s] - others_mark[s];
    ok = rd_valid[2] && pops[2] == held_pops;
    @(negedge clk_core) slice_hold[2] = 1'b0;
    wait (core_state != CORE_RUN);
    @(negedge clk_core) independent = independent_run;
    result("slice_hold",
           ok && ran >= 600 && delivered.size() > mark && delivered[mark].errors == 0,
           $sformatf("others ran %0d pixels while slice 2 held (600 needed), slice 2 still valid %0d, after:%s",
                     ran, ok, listing(mark)));

    // source clock stopped right after a WRITE during an active line
    mark = delivered.size();
    count_mark = fault_count[0];
    wait (status[2] == 1'b1);
    do wait_command(3'b100); while (!vid_de);
    stopped_frame = source_frame;
    source_bad[stopped_frame] = 1;
    vid_running = 0;
    #3_000_000;
    vid_running = 1;
    wait_delivered(2, 30);
    result("vid_stop_burst",
           fault_count[0] > count_mark && delivered.size() >= mark + 2 && delivered[mark].frame > stopped_frame,
           $sformatf("lost flags %0d, stopped frame %0d, after:%s", fault_count[0] - count_mark,
                     stopped_frame, listing(mark)));

    // memory reset inside a write burst
    wait (status[2] == 1'b1);
    wait_command(3'b100);
    reset_frame = source_frame;
    source_bad[reset_frame] = 1;
    inits_mark = u_sdram.initializations();
    mark = delivered.size();
    pulse_mem_reset();
    wait_delivered(2, 30);
    result("mem_reset_write",
           u_sdram.initializations() == inits_mark + 1 && delivered.size() >= mark + 2 &&
           delivered[mark].frame > reset_frame,
           $sformatf("initializations %0d, reset in source frame %0d, after:%s",
                     u_sdram.initializations() - inits_mark, reset_frame, listing(mark)));

    // memory reset inside a read burst
    wait (core_state == CORE_RUN && current_frame >= 0);
    wait_command(3'b101);
    reset_frame = source_frame;
    source_bad[current_frame] = 1;
    inits_mark = u_sdram.initializations();
    aborts_mark = aborts;
    mark = delivered.size();
    pulse_mem_reset();
    wait_delivered(2, 30);
    result("mem_reset_read",
           u_sdram.initializations() == inits_mark + 1 && aborts == aborts_mark + 1 &&
           delivered.size() >= mark + 2 && delivered[mark].frame > reset_frame,
           $sformatf("initializations %0d, aborts %0d, reset in source frame %0d, after:%s",
                     u_sdram.initializations() - inits_mark, aborts - aborts_mark, reset_frame, listing(mark)));

    // memory reset again during the initialization that follows a memory reset
    reset_frame = source_frame;
    inits_mark = u_sdram.initializations();
    mark = delivered.size();
    pulse_mem_reset();
    do @(posedge sd_clk[0]); while (!(sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b001));
    pulse_mem_reset();
    wait_delivered(2, 30);
    result("mem_reset_init",
           u_sdram.initializations() == inits_mark + 1 && delivered.size() >= mark + 2 &&
           delivered[mark].frame > reset_frame,
           $sformatf("initializations %0d, reset in source frame %0d, after:%s",
                     u_sdram.initializations() - inits_mark, reset_frame, listing(mark)));

    check_drops_and_peak();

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

    result("slot_bounds", u_sdram.slot_errors() == 0 && u_sdram.slot_words_checked() > 0,
           $sformatf("%0d slot errors in %0d words", u_sdram.slot_errors(), u_sdram.slot_words_checked()));

    if (LINE_WORDS % 4 != 0)
      result("partial_burst", u_sdram.slot_words_masked() > 0 && u_sdram.slot_errors() == 0,
             $sformatf("%0d masked words, %0d slot errors", u_sdram.slot_words_masked(), u_sdram.slot_errors()));

    result("dqm_use", dqm_errors == 0 && (LINE_WORDS % 4 == 0 || dqm_masked > 0),
           $sformatf("%0d errors, %0d masked words, first: %s", dqm_errors, dqm_masked, dqm_first_error));

    result("reset_pins", reset_pin_errors == 0 && reset_pin_samples > 0,
           $sformatf("%0d of %0d samples in reset with CKE low or CS_n low", reset_pin_errors, reset_pin_samples));

    result("slot_schedule", schedule_errors == 0 && commands_checked > 0 && rotation >= 0,
           $sformatf("%0d errors in %0d commands, first: %s", schedule_errors, commands_checked, schedule_first));

    result("phase_change", phase_errors == 0 && phase_changes > 0,
           $sformatf("%0d errors in %0d changes, first: %s", phase_errors, phase_changes, phase_first_error));

    // Both turns of the bus, each at least 16 bus cycles after the other kind, and the model saw no DQ
    // driven from both sides
    result("turnaround",
           write_after_read_least >= 16 && write_after_read_least < (1 << 30) &&
           read_after_write_least >= 16 && read_after_write_least < (1 << 30) && u_sdram.contentions() == 0,
           $sformatf("closest WRITE %0d bus cycles after a READ, READ %0d after a WRITE, %0d DQ contentions",
                     write_after_read_least, read_after_write_least, u_sdram.contentions()));

    result("pair_halves", half_errors == 0 && half_counts.exists("ACTIVE_d1") && half_counts.exists("PRECHARGE_ALL_d1"),
           $sformatf("%0d commands in the wrong half of their pair, first: %s, seen %p", half_errors, half_first,
                     half_counts));

    result("refresh_timing", refresh_errors == 0 && first_refresh_gaps.size() >= 4,
           $sformatf("%0d errors, %0d initializations with a refresh, first: %s", refresh_errors,
                     first_refresh_gaps.size(), refresh_first_error));

    // With the first refresh due at the opening of the DMA ports, the refresh is the first access
    if (REFRESH_FIRST < 2) begin
      ok = first_commands.size() >= 4;
      foreach (first_commands[i]) if (first_commands[i].substr(0, 12) != "PRECHARGE_ALL") ok = 0;
      result("first_access", ok && refresh_errors == 0,
             $sformatf("first commands after LOAD MODE: %p, refresh errors %0d", first_commands, refresh_errors));
    end

    $display("bridge: first AUTO REFRESH after LOAD MODE at %p bus cycles", first_refresh_gaps);
    $display("bridge: commands by pair half %p", half_counts);
    $display("bridge: closest phase changes, WRITE %0d bus cycles after a READ, READ %0d after a WRITE",
             write_after_read_least, read_after_write_least);
    $display("bridge: first commands after LOAD MODE %p", first_commands);
    foreach (counts[name]) $display("COUNT %s %0d", name, counts[name]);

    $display("bridge: %0d frames delivered, %0d committed, %0d aborts, max refresh gap %0.1f clocks",
             delivered.size(), frames_committed, aborts, u_sdram.max_refresh_gap() / 7500.0);
    $finish;
  end

  // DROPS AND CF_PEAK
  // Captures are rising edges of STATUS bit 2 and drops are frame_dropped pulses, both seen in clk_core.
  // A drop pulse is counted during a core reset too, as it leaves on power-on reset logic.
  // +skip_drop leaves the first drop uncounted as a self-test.
  int   captures = 0, drops = 0;
  int   cf_peak_max = 0, cf_peak_first = -1;
  bit   skip_drop, drop_skipped = 0;
  logic capture_last = 1'b0;
  int   status_settle = 0;
  int   core_resets_in_capture = 0;

  initial skip_drop = $test$plusargs("skip_drop");

  // STATUS is cleared by a core reset and comes back through its synchronizer,
  // so the edge detector keeps its last value until three clocks after the release.
  always @(posedge clk_core) begin
    if (!rst_core_n) status_settle <= 3;
    else if (status_settle > 0) status_settle <= status_settle - 1;
    else begin
      if (status[2] && !capture_last) captures++;
      capture_last <= status[2];
    end

    if (frame_dropped) begin
      if (skip_drop && !drop_skipped) drop_skipped = 1;
      else drops++;
    end
    if (rst_core_n && int'(cf_peak) > cf_peak_max) cf_peak_max = int'(cf_peak);
  end

  always @(negedge rst_core_n) if (capture_last) core_resets_in_capture++;

  // first captured frame, committed or not
  initial begin
    wait (captures > 0);
    wait (status[2] == 1'b0);
    #1_000_000;
    cf_peak_first = int'(cf_peak);
  end

  // The source is held idle after the vid_vs that ends a captured frame, so
  // the last capture ends with its EOF and no new one starts.
  task automatic check_drops_and_peak();
    int peak_before, peak_after;

    wait (status[2] == 1'b1);
    wait_frame_start();
    @(posedge vid_vs);
    repeat (4) @(posedge clk_vid);
    force vid_vs = 1'b0;
    force vid_hs = 1'b0;
    force vid_de = 1'b0;
    #200_000_000;

    result("drops",
           drops > 0 && drops == captures - int'(frames_committed) && status[2] == 1'b0,
           $sformatf("%0d captures, %0d committed, %0d drops, capture active %0d",
                     captures, frames_committed, drops, status[2]));

    // clear with the source idle
    peak_before = int'(cf_peak);
    @(posedge clk_core) peak_clear <= 1'b1;
    @(posedge clk_core) peak_clear <= 1'b0;
    repeat (4) @(posedge clk_core);
    peak_after = 0;
    repeat (1000) begin
      @(posedge clk_core);
      if (int'(cf_peak) > peak_after) peak_after = int'(cf_peak);
    end
    result("cf_peak", cf_peak_first > 0 && cf_peak_max <= 1018 && peak_before > 0 && peak_after == 0,
           $sformatf("%0d after the first capture, highest %0d, %0d before the clear, %0d after",
                     cf_peak_first, cf_peak_max, peak_before, peak_after));

    $display("bridge: drops %0d, captures %0d, committed %0d", drops, captures, frames_committed);
    $display("bridge: core resets in a capture %0d, CF_PEAK highest %0d", core_resets_in_capture, cf_peak_max);
  endtask

  // EOF WORDS BY CAPTURE FIFO
  // The stream index of an EOF decides whether it enters the even or the odd FIFO
  always @(posedge clk_vid)
    for (int f = 0; f < 2; f++)
      if (dut.cf_wr[f] && dut.cf_wr_data[69:68] == 2'd3) count(f == 0 ? "eof_even" : "eof_odd");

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
  // +limit_ms gives tall frames more time
  initial begin
    longint limit_ms = 20;
    void'($value$plusargs("limit_ms=%d", limit_ms));
    #(limit_ms * 1_000_000_000);
    $display("RESULT FAIL bridge_%s_timeout simulation did not finish", run_name);
    $finish;
  end

endmodule
