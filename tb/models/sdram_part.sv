`timescale 1ps/1fs
module sdram_part #(
  parameter int      INDEX        = 0,
  parameter realtime DQ_IN_DELAY  = 0.0,
  parameter realtime DQ_OUT_DELAY = 0.0,
  parameter realtime POWERUP      = 200.0e6,
  parameter bit      POWER_DOWN   = 1'b0,
  parameter bit      DQ_OE_PROBE  = 1'b0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq,
  input  logic        dq_oe,
  input  logic        expect_deselect
);
  import tb_pkg::*;

  // ASSUMED PART TIMING, PS
  realtime t_rcd     = 20000.0;
  realtime t_rp      = 20000.0;
  realtime t_ras     = 45000.0;
  realtime t_ras_max = 100.0e6;
  realtime t_rc      = 67500.0;
  realtime t_rfc     = 67500.0;
  realtime t_rrd     = 15000.0;
  realtime t_wr      = 15000.0;
  realtime t_is      = 1500.0;
  realtime t_ih      = 800.0;
  realtime t_ac      = 5400.0;
  realtime t_oh      = 2700.0;
  realtime t_powerup = POWERUP;
  realtime t_ref_max = 15.6e6;
  realtime t_ref_avg = 7.8125e6;
  localparam realtime TOLERANCE = 10.0;
  localparam int MRD_CLOCKS = 2;
  localparam int INIT_REFRESHES = 8;

  typedef enum logic [3:0] {
    CMD_LMR = 4'b0000, CMD_REF = 4'b0001, CMD_PRE = 4'b0010, CMD_ACT = 4'b0011,
    CMD_WRITE = 4'b0100, CMD_READ = 4'b0101, CMD_BST = 4'b0110, CMD_NOP = 4'b0111
  } command_t;

  typedef enum int {INIT_POWERUP, INIT_PRECHARGED, INIT_DONE} init_t;

  // STORAGE
  logic [15:0] memory [0:(1 << 24) - 1];

  // BANK STATE
  logic    bank_open [4];
  int      bank_row [4];
  realtime bank_act_time [4];
  realtime bank_pre_time [4];
  realtime bank_write_time [4];
  logic    bank_auto_pre [4];
  realtime bank_auto_pre_time [4];

  realtime last_act_time = -1.0e12;
  realtime last_read_time = -1.0e12;
  realtime last_write_time = -1.0e12;
  realtime t_share = 1.0e6;                   // capture and readout never use the memory this close
  realtime last_ref_time = -1.0e12;
  realtime last_edge_time = -1.0;
  realtime last_period = 0.0;
  realtime stable_since = 0.0;
  realtime last_input_change = 0.0;
  realtime last_dq_change = 0.0;
  realtime init_done_time = 0.0;
  logic    last_edge_selected = 1'b0;
  logic    last_edge_write_data = 1'b0;
  longint  edge_index = 0;
  longint  lmr_edge = -100;
  init_t   init_state = INIT_POWERUP;
  logic    reinit = 1'b0;
  int      init_refreshes = 0;
  longint  refreshes = 0;
  realtime max_refresh_gap = 0.0;
  logic    refresh_gap_reported = 1'b0;
  logic    cke_previous = 1'b0;
  logic    powered_down = 1'b0;
  int      power_downs = 0;
  logic    refresh_rate_reported = 1'b0;
  logic    ras_max_reported [4] = '{default: 1'b0};

  // MODE REGISTER
  int   cl = 3;
  int   burst_length = 1;
  logic burst_interleaved = 1'b0;
  logic write_single = 1'b0;
  logic mode_loaded = 1'b0;

  // READ AND WRITE PIPES
  typedef struct {
    longint      data_edge;
    int          bank;
    int          row;
    int          col;
    logic [15:0] value;
  } read_word_t;
  read_word_t read_pipe[$];
  logic [1:0] dqm_history [longint];

  logic    write_active = 1'b0;
  int      write_bank;
  int      write_row;
  int      write_start_col;
  int      write_count;
  int      write_index;
  longint  write_start_edge;

  // DQ DRIVER
  int          drive_epoch = 0;             // a reset cancels the drive already scheduled
  logic [1:0]  dq_drive = 2'b00;
  logic [15:0] dq_value = '0;
  assign dq[7:0]  = dq_drive[0] ? dq_value[7:0] : 'z;
  assign dq[15:8] = dq_drive[1] ? dq_value[15:8] : 'z;

  // BOARD DELAYS
  realtime dq_in_delay  = DQ_IN_DELAY;
  realtime dq_out_delay = DQ_OUT_DELAY;

  // Write data and the controller's enable as they arrive at the part
  logic [15:0] dq_seen;
  logic [1:0]  drive_seen;
  logic        host_seen = 1'b0;
  task automatic delay_dq(logic [15:0] value, logic [1:0] driven, logic host);
    fork begin #(dq_in_delay); dq_seen = value; drive_seen = driven; host_seen = host; end join_none
  endtask

  always @(dq or dq_drive or dq_oe) delay_dq(dq, dq_drive, dq_oe === 1'b1);

  // BUS OWNERSHIP
  // A bus cycle runs from one clock edge to the next. The part and the controller must never drive DQ in
  // the same cycle, and both are judged at the edge that closes it. Without the enable probe (a netlist
  // has no such node) the controller counts as driving in the cycle of every unmasked write word.
  logic   part_drove = 1'b0;
  logic   host_drove = 1'b0;
  logic   word_written = 1'b0;
  logic   word_unowned = 1'b0;         // written with the controller's enable off
  longint contentions = 0;

  always @(dq_drive) if (dq_drive != 2'b00) part_drove = 1'b1;
  always @(host_seen) if (host_seen && DQ_OE_PROBE) host_drove = 1'b1;

  int unsigned random_state = 32'h1234_5678 + INDEX;

  string name;
  initial begin
    name = $sformatf("sdram part %0d", INDEX);
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_act_time[b] = -1.0e12;
      bank_pre_time[b] = -1.0e12;
      bank_write_time[b] = -1.0e12;
      bank_auto_pre[b] = 1'b0;
    end
  end

  function automatic void fail(string message);
    tb_error(name, $sformatf("clock %0d: %s", edge_index, message));
  endfunction

  function automatic void check_gap(realtime since, realtime minimum, string parameter_name);
    realtime gap;
    gap = $realtime - since;
    if (gap + TOLERANCE < minimum)
      fail($sformatf("%s violated, %0.2f ns < %0.2f ns", parameter_name, gap / 1000.0, minimum / 1000.0));
  endfunction

  function automatic int burst_column(int start, int i);
    int base;
    if (burst_length >= 512) return (start + i) % 512;
    base = start & ~(burst_length - 1);
    if (burst_interleaved) return base | ((start & (burst_length - 1)) ^ i);
    return base | ((start + i) & (burst_length - 1));
  endfunction

  function automatic int address(int bank, int row, int col);
    return (bank << 22) | (row << 9) | (col & 511);
  endfunction

  // The testbench cannot see when a memory-domain reset reaches the controller. It tells the model
  // before the reset write and again 20 us later. In between, a PRECHARGE ALL may start the new
  // initialization and a later ACTIVE shows it was ordinary traffic. The confirmation then demands
  // an initialization if none began.
  logic reinit_pending = 1'b0;
  int   initializations = 0;
  logic reinit_seen = 1'b0;

  function automatic void expect_reinit_pending();
    reinit_pending = 1'b1;
    reinit_seen = 1'b0;
  endfunction

  function automatic void expect_reinit_confirm();
    reinit_pending = 1'b0;
    if (reinit_seen) return;
    if (init_state == INIT_DONE) begin
      reinit = 1'b1;
      init_state = INIT_POWERUP;
      init_refreshes = 0;
    end
  endfunction

  // A testbench that drives the memory-domain reset itself restarts the initialization at once. A part
  // that has been initialized before is powered and needs no second power-up wait. Bursts in flight are
  // dropped, since the controller restarts with PRECHARGE ALL.
  // The command cells keep no reset, so the pair the controller registered at the reset edge still
  // reaches the pins while DQ is already released. That pair is ordinary traffic, and its write
  // words need no enable.
  logic reset_cut = 1'b0;

  function automatic void expect_reset_cut();
    reset_cut = 1'b1;
  endfunction

  function automatic void expect_reinit_now();
    reset_cut = 1'b0;
    reinit = initializations > 0;
    init_state = INIT_POWERUP;
    init_refreshes = 0;
    write_active = 1'b0;
    read_pipe.delete();
    drive_epoch++;
    dq_drive = 2'b00;
  endfunction

  // SLOT GEOMETRY
  // Every unmasked word must fall inside the frame of its slot, and a written word must not be line padding.
  logic   geometry_set = 1'b0;
  int     slot_base;
  int     slot_pitch;
  int     line_words;
  int     slot_lines;
  longint slot_words_checked = 0;
  longint slot_words_masked = 0;
  int     slot_errors = 0;

  function automatic void slot_fail(string message);
    slot_errors++;
    fail(message);
  endfunction

  function automatic void set_geometry(int width, int height, int base);
    line_words = width * 5 / 64;
    slot_pitch = (line_words + 3) / 4 * 4;
    slot_lines = height;
    slot_base = base;
    geometry_set = 1'b1;
  endfunction

  function automatic int slot_offset(int row, int col);
    return (((row & 4095) << 9) | col) - slot_base;
  endfunction

  function automatic void check_slot(string access, int bank, int row, int col, logic padding_allowed);
    int offset;
    if (!geometry_set) return;
    offset = slot_offset(row, col);
    slot_words_checked++;
    if (offset < 0 || offset >= slot_lines * slot_pitch)
      slot_fail($sformatf("%s bank %0d slot %0d word %0d outside the frame [%0d, %0d)", access, bank, row >> 12,
                     offset + slot_base, slot_base, slot_base + slot_lines * slot_pitch));
    else if (!padding_allowed && offset % slot_pitch >= line_words)
      slot_fail($sformatf("%s bank %0d slot %0d word %0d is padding after line %0d and not masked", access, bank,
                     row >> 12, offset + slot_base, offset / slot_pitch));
  endfunction

  function automatic void check_burst_start(string access, int bank, int row, int col);
    logic line_word;
    if (burst_length > 1 && burst_length < 512 && col % burst_length != 0)
      slot_fail($sformatf("%s bank %0d column %0d not on a burst boundary", access, bank, col));
    line_word = 1'b0;
    for (int i = 0; i < burst_length && i < 512; i++)
      if (slot_offset(row, burst_column(col, i)) >= 0 &&
          slot_offset(row, burst_column(col, i)) % slot_pitch < line_words) line_word = 1'b1;
    if (!line_word)
      slot_fail($sformatf("%s bank %0d slot %0d column %0d holds no line word", access, bank, row >> 12, col));
  endfunction

  // Write data is taken per byte lane with no DQM latency
  function automatic void write_word(int col);
    if (dqm == 2'b11) begin
      slot_words_masked++;
      return;
    end
    check_slot("WRITE", write_bank, write_row, col, 1'b0);
    if (dq_drive != 2'b00) fail($sformatf("WRITE bank %0d column %0d while the part drives DQ", write_bank, col));
    if (DQ_OE_PROBE && !host_seen && !reset_cut) word_unowned = 1'b1;
    word_written = 1'b1;
    for (int lane = 0; lane < 2; lane++)
      if (!dqm[lane]) begin
        if ($isunknown(dq_seen[8 * lane +: 8]))
          fail($sformatf("WRITE bank %0d column %0d data unknown on byte lane %0d", write_bank, col, lane));
        memory[address(write_bank, write_row, col)][8 * lane +: 8] = dq_seen[8 * lane +: 8];
      end
  endfunction

  // Auto precharge completes on its own
  function automatic void settle_auto_precharge();
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && bank_auto_pre[b] && $realtime + TOLERANCE >= bank_auto_pre_time[b]) begin
        bank_open[b] = 1'b0;
        bank_auto_pre[b] = 1'b0;
        bank_pre_time[b] = bank_auto_pre_time[b];
      end
  endfunction

  function automatic void all_banks_idle(string command_name);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) fail($sformatf("%s with bank %0d open", command_name, b));
      check_gap(bank_pre_time[b], t_rp, $sformatf("tRP (bank %0d before %s)", b, command_name));
    end
  endfunction

  function automatic void precharge_bank(int b);
    if (!bank_open[b]) return;
    if (bank_auto_pre[b]) begin
      fail($sformatf("PRECHARGE to bank %0d during auto precharge", b));
      return;
    end
    check_gap(bank_act_time[b], t_ras, $sformatf("tRAS (bank %0d)", b));
    check_gap(bank_write_time[b], t_wr, $sformatf("tWR (bank %0d)", b));
    bank_open[b] = 1'b0;
    bank_pre_time[b] = $realtime;
  endfunction

  // A write with auto precharge that is cut short starts its precharge tWR after the last data
  function automatic void end_write();
    if (!write_active) return;
    write_active = 1'b0;
    if (bank_auto_pre[write_bank] && bank_auto_pre_time[write_bank] > 1.0e14)
      bank_auto_pre_time[write_bank] = (bank_write_time[write_bank] + t_wr > bank_act_time[write_bank] + t_ras) ?
                                       bank_write_time[write_bank] + t_wr : bank_act_time[write_bank] + t_ras;
  endfunction

  function automatic void stop_read_from(longint from_edge, logic check_mask, logic [3:0] banks = 4'b1111);
    read_word_t kept[$];
    foreach (read_pipe[i]) begin
      if (read_pipe[i].data_edge < from_edge || !banks[read_pipe[i].bank]) kept.push_back(read_pipe[i]);
      else if (check_mask && read_pipe[i].data_edge <= from_edge + 1) begin
        if (!dqm_history.exists(read_pipe[i].data_edge - 2) || dqm_history[read_pipe[i].data_edge - 2] != 2'b11)
          fail($sformatf("WRITE interrupts READ without DQM masking read data at edge %0d", read_pipe[i].data_edge));
      end
    end
    read_pipe = kept;
  endfunction

  // SETUP AND HOLD
  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
    last_input_change = $realtime;
    if (last_edge_selected && $realtime - last_edge_time + TOLERANCE < t_ih && last_edge_time >= 0.0)
      fail($sformatf("command or address hold time %0.3f ns", ($realtime - last_edge_time) / 1000.0));
  end

  always @(dq_seen) begin
    if (drive_seen == 2'b00) begin
      last_dq_change = $realtime;
      if (last_edge_write_data && $realtime - last_edge_time + TOLERANCE < t_ih)
        fail($sformatf("DQ hold time %0.3f ns", ($realtime - last_edge_time) / 1000.0));
    end
  end

  // COMMANDS
  always @(posedge clk) begin
    command_t command;
    realtime period;
    int col;
    logic selected;
    logic suspended;
    realtime quiet_since;

    period = (last_edge_time >= 0.0) ? $realtime - last_edge_time : 0.0;
    edge_index++;
    word_written = 1'b0;
    word_unowned = 1'b0;

    selected = (cs_n == 1'b0);
    command = selected ? command_t'({1'b0, ras_n, cas_n, we_n}) : CMD_NOP;
    dqm_history[edge_index] = dqm;
    if (dqm_history.exists(edge_index - 8)) dqm_history.delete(edge_index - 8);

    if ((selected || cke !== 1'b1) && $realtime - last_input_change + TOLERANCE < t_is && last_edge_time >= 0.0)
      fail($sformatf("command or address setup time %0.3f ns", ($realtime - last_input_change) / 1000.0));

    if (expect_deselect && !(cs_n === 1'b1 && {ras_n, cas_n, we_n} === 3'b111))
      fail("command pins not DESELECT in reset");

    // Power-up wait needs CKE high, NOP or DESELECT and a steady clock
    quiet_since = stable_since;
    if (cke !== 1'b1 || command != CMD_NOP ||
        (last_period > 0.0 && (period > last_period * 1.01 || period < last_period * 0.99)))
      stable_since = $realtime;
    last_period = period;
    last_edge_time = $realtime;
    last_edge_selected = selected;

    // Power-down: entry needs no burst and no refresh running, the exit edge carries no command,
    // and the part decodes nothing in between. The controller never uses it, so CKE low after an
    // initialization is an error of its own, soft resets included.
    if (cke !== 1'b1 && cke_previous === 1'b1 && init_state == INIT_DONE) begin
      if (!POWER_DOWN) fail("CKE low after initialization");
      if (command != CMD_NOP) fail("command on the power-down entry edge");
      if (write_active || read_pipe.size() != 0) fail("power-down entry during a burst");
      check_gap(last_ref_time, t_rfc, "tRFC before power-down entry");
      power_downs++;
    end
    if (cke === 1'b1 && cke_previous !== 1'b1 && init_state == INIT_DONE && command != CMD_NOP)
      fail("command on the power-down exit edge");
    powered_down = (cke !== 1'b1 || cke_previous !== 1'b1) && init_state == INIT_DONE;

    // No command is registered on an edge that follows a low CKE sample. Before the first initialization
    // the board holds CKE low while the command pins are still undefined.
    suspended = powered_down || cke_previous !== 1'b1;
    cke_previous = cke;

    settle_auto_precharge();

    // Write burst data
    last_edge_write_data = 1'b0;
    if (write_active && !(selected && (command == CMD_WRITE || command == CMD_READ || command == CMD_BST ||
                                       (command == CMD_PRE && (a[10] || ba == 2'(write_bank)))))) begin
      col = burst_column(write_start_col, write_index);
      last_edge_write_data = 1'b1;
      if ($realtime - last_dq_change + TOLERANCE < t_is)
        fail($sformatf("DQ setup time %0.3f ns", ($realtime - last_dq_change) / 1000.0));
      write_word(col);
      bank_write_time[write_bank] = $realtime;
      write_index++;
      if (write_index >= write_count) begin
        write_active = 1'b0;
        if (bank_auto_pre[write_bank])
          bank_auto_pre_time[write_bank] = ($realtime + t_wr > bank_act_time[write_bank] + t_ras) ?
                                           $realtime + t_wr : bank_act_time[write_bank] + t_ras;
      end
    end

    if (bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3])
      for (int b = 0; b < 4; b++)
        if (bank_open[b] && $realtime - bank_act_time[b] > t_ras_max && !ras_max_reported[b]) begin
          fail($sformatf("tRAS max exceeded on bank %0d", b));
          ras_max_reported[b] = 1'b1;
        end

    // Refresh interval, not checked while a memory-domain reset is pending
    if (init_state == INIT_DONE && !reinit_pending) begin
      if ($realtime - last_ref_time > t_ref_max + TOLERANCE && !refresh_gap_reported) begin
        fail($sformatf("AUTO REFRESH gap %0.3f us exceeds 15.6 us", ($realtime - last_ref_time) / 1.0e6));
        refresh_gap_reported = 1'b1;
      end
      if (longint'($floor(($realtime - init_done_time) / t_ref_avg)) > refreshes + 1 && !refresh_rate_reported) begin
        fail($sformatf("%0d AUTO REFRESH in %0.3f us after initialization, below one per 7.8 us",
                       refreshes, ($realtime - init_done_time) / 1.0e6));
        refresh_rate_reported = 1'b1;
      end
    end

    if (command != CMD_NOP && init_state == INIT_DONE && edge_index - lmr_edge < MRD_CLOCKS)
      fail("tMRD violated");

    case (suspended ? CMD_NOP : command)
      CMD_NOP: ;

      CMD_LMR: begin
        if (init_state == INIT_DONE)
          fail("LOAD MODE REGISTER outside initialization, the part is already initialized");
        else if (init_state == INIT_POWERUP || init_refreshes < INIT_REFRESHES)
          fail($sformatf("LOAD MODE REGISTER outside initialization, after %0d of %0d initial AUTO REFRESH",
                         init_state == INIT_POWERUP ? 0 : init_refreshes, INIT_REFRESHES));
        all_banks_idle("LOAD MODE REGISTER");
        check_gap(last_ref_time, t_rfc, "tRFC before LOAD MODE REGISTER");
        if (write_active || read_pipe.size() != 0) fail("LOAD MODE REGISTER during a burst");
        if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
          fail($sformatf("LOAD MODE REGISTER reserved bits set, BA %b A %b", ba, a));
        if (a[6:4] != 3'd2 && a[6:4] != 3'd3) fail($sformatf("CAS latency %0d programmed, 2 or 3 required", a[6:4]));
        else cl = int'(a[6:4]);
        case (a[2:0])
          3'b000: burst_length = 1;
          3'b001: burst_length = 2;
          3'b010: burst_length = 4;
          3'b011: burst_length = 8;
          3'b111: burst_length = 512;
          default: fail($sformatf("reserved burst length code %b", a[2:0]));
        endcase
        burst_interleaved = a[3];
        if (burst_length == 512 && a[3]) fail("full-page burst with interleaved type");
        write_single = a[9];
        mode_loaded = 1'b1;
        lmr_edge = edge_index;
        if (reinit_pending) reinit_seen = 1'b1;
        if (init_state != INIT_DONE) begin
          initializations++;
          init_state = INIT_DONE;
          init_done_time = $realtime;
          refreshes = 0;
          reinit = 1'b0;
          refresh_gap_reported = 1'b0;
          refresh_rate_reported = 1'b0;
        end
      end

      CMD_REF: begin
        if (cke !== 1'b1) fail("self refresh entry is not modelled");
        if (init_state == INIT_POWERUP) fail("AUTO REFRESH before the initial PRECHARGE ALL");
        all_banks_idle("AUTO REFRESH");
        check_gap(last_ref_time, t_rfc, "tRFC");
        if (init_state == INIT_DONE && refreshes > 0 && $realtime - last_ref_time > max_refresh_gap)
          max_refresh_gap = $realtime - last_ref_time;
        last_ref_time = $realtime;
        if (init_state == INIT_PRECHARGED) init_refreshes++;
        else refreshes++;
      end

      CMD_PRE: begin
        if (init_state == INIT_DONE) check_gap(last_ref_time, t_rfc, "tRFC before PRECHARGE");
        // Only the first PRECHARGE ALL after the reset starts the new sequence. A warm restart has
        // finished long before the confirmation, and a refresh after it is ordinary traffic.
        if (reinit_pending && !reinit_seen && a[10] && init_state == INIT_DONE) begin
          reinit = 1'b1;
          init_state = INIT_POWERUP;
        end
        if (init_state == INIT_POWERUP) begin
          if (!a[10]) fail("first command after power-up is not PRECHARGE ALL");
          if (!reinit && $realtime - quiet_since + TOLERANCE < t_powerup)
            fail($sformatf("power-up wait %0.3f us with CKE high, NOP and a steady clock, 200 us required",
                           ($realtime - quiet_since) / 1.0e6));
          init_state = INIT_PRECHARGED;
          init_refreshes = 0;
        end
        if (read_pipe.size() != 0) stop_read_from(edge_index + cl, 1'b0, a[10] ? 4'b1111 : 4'(1 << ba));
        if (write_active && (a[10] || ba == 2'(write_bank))) end_write();
        if (a[10]) for (int b = 0; b < 4; b++) precharge_bank(b);
        else precharge_bank(ba);
      end

      CMD_ACT: begin
        if (reinit_pending && reinit && init_state != INIT_DONE) init_state = INIT_DONE;
        if (init_state != INIT_DONE) fail("ACTIVE before initialization completed");
        if (bank_open[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
        check_gap(bank_pre_time[ba], t_rp, $sformatf("tRP (bank %0d)", ba));
        check_gap(bank_act_time[ba], t_rc, $sformatf("tRC (bank %0d)", ba));
        check_gap(last_act_time, t_rrd, "tRRD");
        check_gap(last_ref_time, t_rfc, "tRFC before ACTIVE");
        bank_open[ba] = 1'b1;
        bank_row[ba] = a;
        bank_act_time[ba] = $realtime;
        bank_auto_pre[ba] = 1'b0;
        last_act_time = $realtime;
      end

      CMD_READ, CMD_WRITE: begin
        if (init_state != INIT_DONE) fail("READ or WRITE before initialization completed");
        if (!bank_open[ba]) fail($sformatf("%s to idle bank %0d", command == CMD_READ ? "READ" : "WRITE", ba));
        else if (bank_auto_pre[ba]) fail($sformatf("access to bank %0d during auto precharge", ba));
        check_gap(bank_act_time[ba], t_rcd, $sformatf("tRCD (bank %0d)", ba));
        if (geometry_set) check_burst_start(command == CMD_READ ? "READ" : "WRITE", ba, bank_row[ba], a[8:0]);
        if (command == CMD_READ && $realtime - last_write_time < t_share)
          fail($sformatf("READ %0.3f us after a WRITE, capture and readout share the memory",
                         ($realtime - last_write_time) / 1.0e6));
        if (command == CMD_WRITE && $realtime - last_read_time < t_share)
          fail($sformatf("WRITE %0.3f us after a READ, capture and readout share the memory",
                         ($realtime - last_read_time) / 1.0e6));
        if (command == CMD_READ) last_read_time = $realtime;
        else last_write_time = $realtime;
        end_write();
        if (command == CMD_READ) begin
          stop_read_from(edge_index + cl, 1'b0);
          for (int i = 0; i < burst_length; i++) begin
            read_word_t word;
            word.data_edge = edge_index + cl + i;
            word.bank = ba;
            word.row = bank_row[ba];
            word.col = burst_column(a[8:0], i);
            word.value = memory[address(ba, bank_row[ba], word.col)];
            read_pipe.push_back(word);
          end
          if (a[10]) begin
            bank_auto_pre[ba] = 1'b1;
            bank_auto_pre_time[ba] = $realtime + (burst_length > 1 ? burst_length - 1 : 0) * period;
            if (bank_auto_pre_time[ba] < bank_act_time[ba] + t_ras) bank_auto_pre_time[ba] = bank_act_time[ba] + t_ras;
          end
        end else begin
          stop_read_from(edge_index, 1'b1);
          write_active = 1'b1;
          write_bank = ba;
          write_row = bank_row[ba];
          write_start_col = a[8:0];
          write_count = write_single ? 1 : burst_length;
          write_index = 0;
          write_start_edge = edge_index;
          bank_auto_pre[ba] = a[10];
          bank_auto_pre_time[ba] = 1.0e15;
          // The write command edge carries the first data word
          last_edge_write_data = 1'b1;
          if ($realtime - last_dq_change + TOLERANCE < t_is)
            fail($sformatf("DQ setup time %0.3f ns", ($realtime - last_dq_change) / 1000.0));
          write_word(burst_column(write_start_col, 0));
          bank_write_time[ba] = $realtime;
          write_index = 1;
          if (write_index >= write_count) begin
            write_active = 1'b0;
            if (a[10]) bank_auto_pre_time[ba] = ($realtime + t_wr > bank_act_time[ba] + t_ras) ?
                                                $realtime + t_wr : bank_act_time[ba] + t_ras;
          end
        end
      end

      CMD_BST: begin
        end_write();
        stop_read_from(edge_index + cl - 1, 1'b0);
      end

      default: ;
    endcase

    if (part_drove && (host_drove || word_written)) begin
      contentions++;
      if (contentions <= 4) fail("DQ contention, the controller and the part drove in the bus cycle before this edge");
    end
    if (word_unowned) fail("write data taken with the controller's DQ enable off");
    part_drove = dq_drive != 2'b00;
    host_drove = host_seen && DQ_OE_PROBE;

    drive_read_data();
  end

  // Data for edge n+1 is driven from tAC after edge n and held until tOH after edge n+1.
  // Between tOH and tAC the bus carries noise, so a capture at the wrong phase fails.
  task automatic drive_read_data();
    longint current_edge;
    logic [1:0] have_current, have_next;
    logic [15:0] next_value;
    int epoch;
    current_edge = edge_index;
    epoch = drive_epoch;
    have_current = 2'b00;
    have_next = 2'b00;
    while (read_pipe.size() != 0 && read_pipe[0].data_edge < current_edge) void'(read_pipe.pop_front());
    foreach (read_pipe[i]) begin
      if (read_pipe[i].data_edge == current_edge) begin
        have_current = dqm_history.exists(current_edge - 2) ? ~dqm_history[current_edge - 2] : 2'b11;
        if (have_current != 2'b00)
          check_slot("READ", read_pipe[i].bank, read_pipe[i].row, read_pipe[i].col, 1'b1);
      end
      if (read_pipe[i].data_edge == current_edge + 1) begin
        have_next = dqm_history.exists(current_edge - 1) ? ~dqm_history[current_edge - 1] : 2'b11;
        next_value = read_pipe[i].value;
      end
    end
    fork
      begin
        #(t_oh + dq_out_delay);
        if ((have_next != 2'b00 || have_current != 2'b00) && epoch == drive_epoch) begin
          random_state = random_state * 1103515245 + 12345;
          dq_value = random_state[31:16];
          dq_drive = have_next;
        end
        #(t_ac - t_oh);
        if (have_next != 2'b00 && epoch == drive_epoch) begin
          dq_value = next_value;
          dq_drive = have_next;
        end
      end
    join_none
  endtask

  // Direct access for the testbench
  function automatic logic [15:0] peek(int bank, int row, int col);
    return memory[address(bank, row, col)];
  endfunction

  function automatic void flip_bit(int bank, int row, int col, int bit_index);
    memory[address(bank, row, col)][bit_index] = !memory[address(bank, row, col)][bit_index];
  endfunction

endmodule
