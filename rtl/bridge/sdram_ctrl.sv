// SDR SDRAM controller for four x16 parts on one command bus, burst length 4 on a fixed slot schedule.
module sdram_ctrl #(
  parameter int INIT_CYCLES    = 26_667,   // 200 us at 133.33 MHz
  parameter int REFRESH_CYCLES = 1_000,    // 7.5 us
  parameter int REFRESH_FIRST  = 1_000,    // ready to the first refresh due
  parameter int READ_LATENCY   = 4         // I/O command register to DQ input register
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_por_n,       // power-on reset of the domain, no soft reset
  input  logic             clk_sdram,
  output logic             ready,           // initialization done

  // READOUT STREAMS, ONE PER BANK
  input  logic [3:0]       rd_room,         // store can take a whole burst
  input  logic [3:0]       rd_live,         // stream has bursts left
  input  logic [3:0][12:0] rd_row,          // row of the next burst
  input  logic [3:0][6:0]  rd_burst,        // column[8:2] of the next burst
  input  logic [3:0][2:0]  rd_words,        // words of the next burst kept, 1 to 4
  output logic [3:0]       rd_grant,
  output logic             rd_valid,
  output logic [1:0]       rd_bank,
  output logic [63:0]      rd_data,

  // CAPTURE STREAM
  input  logic             wr_valid,        // burst ready
  input  logic [1:0]       wr_bank,
  input  logic [6:0]       wr_burst,
  input  logic [3:0][63:0] wr_data,
  input  logic [3:0]       wr_mask,         // words written
  input  logic [3:0][12:0] wr_row,          // row of the next burst of every bank
  input  logic [1:0]       wr_current,      // bank of the burst ready or being gathered
  input  logic             wr_live,         // a frame is being captured
  output logic             wr_grant,

  // PADS
  output logic [1:0]       sd_clk,
  output logic             sd_cke,
  output logic             sd_cs_n,
  output logic             sd_ras_n,
  output logic             sd_cas_n,
  output logic             sd_we_n,
  output logic [1:0]       sd_ba,
  output logic [12:0]      sd_a,
  output logic [7:0]       sd_dqm,
  inout  wire  [63:0]      sd_dq
);

  // TIMING, CLOCKS AT 7.5 NS
  // A bank counter loaded with N - 2 reaches zero in the clock that may
  // decide a command issued N clocks after the one that loaded it.
  localparam int T_RAS_WAIT  = 6 - 2;             // ACTIVE to PRECHARGE
  localparam int T_WR_WAIT   = 3 + 2 - 2;         // WRITE to PRECHARGE, last data plus tWR
  localparam int T_READ_WAIT = 4 - 2;             // READ to PRECHARGE, one burst
  localparam int T_RFC_WAIT  = 9 - 2;             // REFRESH to ACTIVE
  localparam int T_RP        = 3;
  localparam int T_RFC       = 9;
  localparam int T_MRD       = 2;
  localparam int INIT_REFRESHES = 8;
  localparam logic [12:0] MODE = 13'h032;          // CL 3, sequential, burst 4

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT = 4'b1111;
  localparam logic [3:0] CMD_NOP      = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE   = 4'b0011;
  localparam logic [3:0] CMD_READ     = 4'b0101;
  localparam logic [3:0] CMD_WRITE    = 4'b0100;
  localparam logic [3:0] CMD_PRE      = 4'b0010;
  localparam logic [3:0] CMD_REFRESH  = 4'b0001;
  localparam logic [3:0] CMD_MODE     = 4'b0000;

  localparam int REFRESH_MAX  = REFRESH_FIRST > REFRESH_CYCLES ? REFRESH_FIRST : REFRESH_CYCLES;
  localparam int REFRESH_BITS = $clog2(REFRESH_MAX + 1);

  // INITIALIZATION STATE
  typedef enum logic [2:0] {INIT_WAIT, INIT_PRE, INIT_REFRESH, INIT_MODE, RUN} init_t;

  init_t       init;
  logic [15:0] init_timer;
  logic [3:0]  refreshes_left;
  logic [3:0]  busy;
  logic        cke;

  // SLOT STATE
  typedef enum logic [2:0] {
    SLOT_RUN, SLOT_CLOSE, SLOT_GAP, SLOT_REFRESH, SLOT_WAIT, SLOT_RESUME
  } slot_mode_t;

  logic [3:0]  slot_clock;                        // one-hot clock within the slot
  logic [3:0]  slot_bank;                         // one-hot bank of the slot
  slot_mode_t  mode, mode_next;
  logic        capture;                           // phase, else readout
  logic        switching;                         // this close ends the phase
  logic        switch_wanted;

  // BANK STATE
  logic [3:0]       open;
  logic [3:0][12:0] open_row;
  logic [3:0]       row_ready;                    // open on the row of the next burst
  logic [3:0][2:0]  pre_wait;
  logic [2:0]       rfc_wait;

  // REFRESH TIMER
  logic [REFRESH_BITS-1:0] refresh_timer;
  logic                    refresh_due;

  // DECISION REGISTERS
  logic        go_write, go_pre_all, go_refresh, go_mode;
  logic [3:0]  go_read, go_act, go_pre;
  logic [1:0]  go_bank;                           // bank of a READ or WRITE
  logic [12:0] go_row;                            // row of an ACTIVE
  logic [6:0]  go_burst;                          // column[8:2] of a READ or WRITE
  logic [2:0]  go_words;                          // words of a READ kept
  logic [3:0]  act_next;                          // ACTIVE of the next slot
  logic [12:0] act_row;

  assign rd_grant = go_read;
  assign wr_grant = go_write;

  // RANDOM READ GAPS
  logic read_gap;

`ifdef SIMULATION
  int stall_permille;

  // Simulation hook only, sampled once from the command line
  initial begin
    stall_permille = 0;
    void'($value$plusargs("sdram_stall_permille=%d", stall_permille));
  end

  always_ff @(posedge clk)
    read_gap <= stall_permille > 0 && int'($urandom_range(999)) < stall_permille;
`else
  assign read_gap = 1'b0;
`endif

  // ROW COMPARE
  // The row of every bank's next burst passes a register before the
  // compare. A grant moves it at the earliest two clocks before the next
  // column decision for that bank, so the ready flags are never stale.
  logic [3:0][12:0] next_row;
  logic [3:0]       live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
      live     <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        next_row[b] <= capture ? wr_row[b] : rd_row[b];
        live[b]     <= capture ? wr_live : rd_live[b];
      end
    end
  end

  // CANDIDATES
  // Readout takes the banks the rotation names. Capture takes the current
  // bank first and the bank after it second.
  function automatic logic [3:0] rotate(input logic [3:0] hot, input int step);
    case (step)
      1:       return {hot[2:0], hot[3]};
      2:       return {hot[1:0], hot[3:2]};
      3:       return {hot[0], hot[3:1]};
      default: return hot;
    endcase
  endfunction

  function automatic logic [3:0] first_of(input logic [3:0] want, input logic [3:0] current);
    logic [3:0] following;
    following = rotate(current, 1);
    return (want & current) != '0 ? current : want & following;
  endfunction

  logic [3:0] current_hot;
  logic [3:0] can_open, can_close;
  logic [3:0] act_pick, pre_pick;
  logic       write_bank_ready;
  logic       close_ok;
  logic [3:0] read_pick;

  // The ACTIVE of clock 1 is picked at clock 3 of the slot before. A
  // PRECHARGE at clock 2 of that slot already shows there, and tRP after
  // any PRECHARGE holds by the slot positions, so no bank counter is read.
  always_comb begin
    current_hot = 4'b1 << wr_current;
    for (int b = 0; b < 4; b++) begin
      can_open[b]  = !open[b] && rfc_wait == '0 && live[b];
      can_close[b] = open[b] && !row_ready[b] && pre_wait[b] == '0;
    end
    act_pick  = capture ? first_of(can_open, current_hot) : can_open & rotate(slot_bank, 2);
    pre_pick  = capture ? first_of(can_close, current_hot) : can_close & rotate(slot_bank, 2);
    read_pick = rotate(slot_bank, 1) & row_ready & rd_room;
    write_bank_ready = row_ready[wr_bank];
    close_ok = pre_wait == '0;
  end

  always_comb begin
    act_row = '0;
    for (int b = 0; b < 4; b++)
      if (act_next[b]) act_row = act_row | next_row[b];
  end

  // SLOT SCHEDULE
  // The mode of the next slot is settled at clock 2, so the column decision
  // at clock 3 reads it from a register.
  wire running = init == RUN && ready;
  wire in_run  = mode == SLOT_RUN;

  always_comb begin
    mode_next = mode;
    case (mode)
      SLOT_RUN:     if (refresh_due || switch_wanted) mode_next = SLOT_CLOSE;
      SLOT_CLOSE:   if (close_ok) mode_next = refresh_due ? SLOT_REFRESH : SLOT_GAP;
      SLOT_GAP:     mode_next = refresh_due ? SLOT_REFRESH : SLOT_RUN;
      SLOT_REFRESH: mode_next = SLOT_WAIT;
      SLOT_WAIT:    mode_next = SLOT_RESUME;
      default:      mode_next = SLOT_RUN;
    endcase
  end

  slot_mode_t mode_held;                          // mode_next registered at clock 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_clock    <= '0;
      slot_bank     <= '0;
      mode          <= SLOT_RUN;
      mode_held     <= SLOT_RUN;
      capture       <= 1'b1;
      switching     <= 1'b0;
      switch_wanted <= 1'b0;
    end else if (!running) begin
      slot_clock <= 4'b0001;
      slot_bank  <= 4'b0001;
    end else begin
      slot_clock    <= {slot_clock[2:0], slot_clock[3]};
      switch_wanted <= capture ? !wr_valid && rd_room != '0 : wr_valid && rd_room == '0;

      if (slot_clock[2]) begin
        mode_held <= mode_next;
        if (mode == SLOT_RUN && mode_next == SLOT_CLOSE)
          switching <= switch_wanted;
      end

      if (slot_clock[3]) begin
        slot_bank <= rotate(slot_bank, 1);
        mode      <= mode_held;
        if (mode == SLOT_CLOSE && mode_held != SLOT_CLOSE && switching) begin
          capture   <= !capture;
          switching <= 1'b0;
        end
      end
    end
  end

  // DECISIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_read    <= '0;
      go_write   <= 1'b0;
      go_act     <= '0;
      go_pre     <= '0;
      go_pre_all <= 1'b0;
      go_refresh <= 1'b0;
      go_mode    <= 1'b0;
      go_bank    <= '0;
      go_row     <= '0;
      go_burst   <= '0;
      go_words   <= '0;
      act_next   <= '0;
    end else begin
      go_read    <= '0;
      go_write   <= 1'b0;
      go_act     <= '0;
      go_pre     <= '0;
      go_pre_all <= 1'b0;
      go_refresh <= 1'b0;
      go_mode    <= 1'b0;

      // initialization commands
      if (init != RUN && busy == '0 && !go_pre_all && !go_refresh && !go_mode) begin
        go_pre_all <= init == INIT_PRE;
        go_refresh <= init == INIT_REFRESH;
        go_mode    <= init == INIT_MODE;
      end

      // clock 0: column command
      if (running && slot_clock[3] && mode_held == SLOT_RUN) begin
        if (capture) begin
          go_write <= wr_valid && write_bank_ready;
          go_bank  <= wr_bank;
          go_burst <= wr_burst;
        end else begin
          go_read  <= read_gap ? 4'b0 : read_pick;
          for (int b = 0; b < 4; b++) begin
            if (slot_bank[(b + 3) % 4]) begin
              go_bank  <= 2'(b);
              go_burst <= rd_burst[b];
              go_words <= rd_words[b];
            end
          end
        end
      end

      // clock 1: ACTIVE
      if (slot_clock[3])
        act_next <= running && mode_held == SLOT_RUN ? act_pick : 4'b0;
      if (slot_clock[0]) begin
        go_act <= act_next;
        go_row <= act_row;
      end

      // clock 2: PRECHARGE
      if (running && slot_clock[1] && in_run)
        go_pre <= pre_pick;

      // clock 3: PRECHARGE ALL or REFRESH
      if (running && slot_clock[2]) begin
        go_pre_all <= mode == SLOT_CLOSE && close_ok;
        go_refresh <= mode == SLOT_REFRESH;
      end
    end
  end

  // WARM RESTART
  // Only the power-on reset clears these. After a soft reset the part is
  // still powered and clocked and may hold open rows, so CKE stays high and
  // the sequence skips the power-up wait to reach PRECHARGE ALL at once.
  logic cke_held;
  logic warm;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      cke_held <= 1'b0;
      warm     <= 1'b0;
    end else begin
      if (cke)         cke_held <= 1'b1;
      if (init == RUN) warm     <= 1'b1;
    end
  end

  // SEQUENCE, BANKS AND TIMERS
  wire issue_act     = go_act != '0;
  wire issue_read    = go_read != '0;
  wire [3:0] go_write_hot = go_write ? 4'b1 << go_bank : 4'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init           <= INIT_WAIT;
      init_timer     <= '0;
      refreshes_left <= '0;
      busy           <= '0;
      cke            <= 1'b0;
      ready          <= 1'b0;
      open           <= '0;
      open_row       <= '0;
      row_ready      <= '0;
      pre_wait       <= '0;
      rfc_wait       <= '0;
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
    end else begin
      cke <= 1'b1;

      // countdowns
      if (busy != '0) busy <= busy - 4'd1;
      if (rfc_wait != '0) rfc_wait <= rfc_wait - 3'd1;
      for (int b = 0; b < 4; b++) begin
        if (pre_wait[b] != '0) pre_wait[b] <= pre_wait[b] - 3'd1;
      end

      // power-up wait with a running clock
      if (init == INIT_WAIT) begin
        init_timer <= init_timer + 16'd1;
        if (init_timer == 16'(INIT_CYCLES + 1) || warm)
          init <= INIT_PRE;
      end

      if (go_pre_all) begin
        open <= '0;
        if (init == INIT_PRE) begin
          busy           <= 4'(T_RP - 1);
          init           <= INIT_REFRESH;
          refreshes_left <= 4'(INIT_REFRESHES - 1);
        end
      end

      if (go_refresh) begin
        rfc_wait <= 3'(T_RFC_WAIT);
        if (init == INIT_REFRESH) begin
          busy           <= 4'(T_RFC - 1);
          refreshes_left <= refreshes_left - 4'd1;
          if (refreshes_left == '0)
            init <= INIT_MODE;
        end
      end

      if (go_mode) begin
        busy <= 4'(T_MRD - 1);
        init <= RUN;
      end

      if (init == RUN && busy == '0 && !go_mode)
        ready <= 1'b1;

      // refresh interval over elapsed time
      if (!ready) begin
        refresh_timer <= REFRESH_BITS'(REFRESH_FIRST);
      end else if (refresh_timer == '0) begin
        refresh_timer <= REFRESH_BITS'(REFRESH_CYCLES - 1);
        refresh_due   <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
      end
      if (go_refresh && init == RUN)
        refresh_due <= 1'b0;

      // bank commands
      for (int b = 0; b < 4; b++) begin
        if (go_act[b]) begin
          open[b]     <= 1'b1;
          open_row[b] <= go_row;
          pre_wait[b] <= 3'(T_RAS_WAIT);
        end
        if (go_pre[b])
          open[b] <= 1'b0;
        if (go_write_hot[b] && pre_wait[b] < 3'(T_WR_WAIT))
          pre_wait[b] <= 3'(T_WR_WAIT);
        if (go_read[b] && pre_wait[b] < 3'(T_READ_WAIT))
          pre_wait[b] <= 3'(T_READ_WAIT);
      end

      for (int b = 0; b < 4; b++)
        row_ready[b] <= open[b] && open_row[b] == next_row[b];
    end
  end

  // Every rule of the slot table is also checked where it is cheap to see
`ifdef SIMULATION
  always_ff @(posedge clk) begin
    if (rst_n && issue_act && (go_act & (go_act - 4'd1)) != '0)
      $error("sdram_ctrl: two ACTIVEs in one clock");
    if (rst_n && issue_read && !capture && (go_read & row_ready) != go_read)
      $error("sdram_ctrl: READ to a bank that is not ready");
    if (rst_n && go_write && !open[go_bank])
      $error("sdram_ctrl: WRITE to a closed bank");
  end
`endif

  // CODE STAGE
  function automatic logic [1:0] encode(input logic [3:0] hot);
    logic [1:0] bank;
    bank = '0;
    for (int b = 0; b < 4; b++)
      if (hot[b]) bank = bank | 2'(b);
    return bank;
  endfunction

  logic [3:0]  code_cmd;
  logic [14:0] code_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_cmd  <= CMD_DESELECT;
      code_addr <= '0;
    end else begin
      code_cmd  <= cke ? CMD_NOP : CMD_DESELECT;
      code_addr <= {go_bank, 13'd0};
      if (issue_read) begin
        code_cmd  <= CMD_READ;
        code_addr <= {go_bank, 4'd0, go_burst, 2'd0};
      end
      if (go_write) begin
        code_cmd  <= CMD_WRITE;
        code_addr <= {go_bank, 4'd0, go_burst, 2'd0};
      end
      if (issue_act) begin
        code_cmd  <= CMD_ACTIVE;
        code_addr <= {encode(go_act), go_row};
      end
      if (go_pre != '0) begin
        code_cmd  <= CMD_PRE;
        code_addr <= {encode(go_pre), 13'd0};
      end
      if (go_pre_all) begin
        code_cmd  <= CMD_PRE;
        code_addr <= 15'h0400;
      end
      if (go_refresh)
        code_cmd <= CMD_REFRESH;
      if (go_mode) begin
        code_cmd  <= CMD_MODE;
        code_addr <= {2'd0, MODE};
      end
    end
  end

  // Write burst, word 0 first
  logic [3:0][63:0] write_words;
  logic [3:0]       write_keep;
  logic [3:0]       write_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_keep <= '0;
      write_left <= '0;
    end else if (go_write) begin
      write_keep <= wr_mask;
      write_left <= 4'b1111;
    end else begin
      write_keep <= write_keep >> 1;
      write_left <= write_left >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (go_write) write_words <= wr_data;
    else          write_words <= {64'd0, write_words[3:1]};
  end

  // COMMAND SIDE
  // Two fabric registers carry the command, the address and DQM to bank 6
  // on the far side of the die.
  logic [3:0]  transit_cmd;
  logic [14:0] transit_addr;
  logic        transit_dqm;
  (* keep *) logic [3:0]  pin_cmd;
  (* keep *) logic [14:0] pin_addr;
  (* keep *) logic        pin_dqm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_cmd  <= CMD_DESELECT;
      transit_addr <= '0;
      transit_dqm  <= 1'b0;
      pin_cmd      <= CMD_DESELECT;
      pin_addr     <= '0;
      pin_dqm      <= 1'b0;
    end else begin
      transit_cmd  <= code_cmd;
      transit_addr <= code_addr;
      transit_dqm  <= write_left[0] && !write_keep[0];
      pin_cmd      <= transit_cmd;
      pin_addr     <= transit_addr;
      pin_dqm      <= transit_dqm;
    end
  end

  io_out_reg #(.WIDTH(4), .RESET_VALUE(64'hF)) u_cmd (
    .clk (clk), .rst_n (rst_n), .d (pin_cmd), .pad ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n})
  );

  io_out_reg #(.WIDTH(15), .RESET_VALUE(0)) u_addr (
    .clk (clk), .rst_n (rst_n), .d (pin_addr), .pad ({sd_ba, sd_a})
  );

  io_out_reg #(.WIDTH(8), .RESET_VALUE(0)) u_dqm (
    .clk (clk), .rst_n (rst_n), .d ({8{pin_dqm}}), .pad (sd_dqm)
  );

  // DATA SIDE
  logic        transit_oe;
  logic [63:0] transit_data;
  logic        code_cke;
  logic        transit_cke;
  (* keep *) logic        pin_cke;
  (* keep *) logic        pin_oe;
  (* keep *) logic [63:0] pin_data;
  (* keep *) logic [63:0] return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_oe  <= 1'b0;
      pin_oe      <= 1'b0;
    end else begin
      transit_oe  <= write_left[0];
      pin_oe      <= transit_oe;
    end
  end

  // CKE passes the same number of stages as the command code, so it rises with the first NOP
  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      code_cke    <= 1'b0;
      transit_cke <= 1'b0;
      pin_cke     <= 1'b0;
    end else begin
      code_cke    <= cke || cke_held;
      transit_cke <= code_cke;
      pin_cke     <= transit_cke;
    end
  end

  always_ff @(posedge clk) begin
    transit_data <= write_words[0];
    pin_data     <= transit_data;
  end

  io_out_reg #(.WIDTH(1), .RESET_VALUE(0)) u_cke (
    .clk (clk), .rst_n (rst_por_n), .d (pin_cke), .pad (sd_cke)
  );

  logic [63:0] dq_in;

  io_bidir_reg #(.WIDTH(64)) u_dq (
    .clk (clk), .rst_n (rst_n), .d (pin_data), .oe (pin_oe), .q (dq_in), .pad (sd_dq)
  );

  always_ff @(posedge clk) return_data <= dq_in;

  // The clock must run through reset for the power-up wait
  io_clk_fwd u_clk0 (.clk (clk_sdram), .rst_n (1'b1), .pad (sd_clk[0]));
  io_clk_fwd u_clk1 (.clk (clk_sdram), .rst_n (1'b1), .pad (sd_clk[1]));

  // READ RETURN
  // A burst enters the tag line one word a clock from the clock after its
  // decision. Word i is at the pads READ_LATENCY clocks after the I/O
  // command register, four stages after the decision, and in return_data
  // one clock later.
  localparam int TAG_DELAY = READ_LATENCY + 4;

  logic [3:0] read_keep;
  logic [1:0] read_bank;
  logic [TAG_DELAY-1:0]      tag_valid;
  logic [TAG_DELAY-1:0][1:0] tag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_keep <= '0;
      read_bank <= '0;
      tag_valid <= '0;
      tag_bank  <= '0;
    end else begin
      if (issue_read) begin
        read_keep <= {go_words >= 3'd4, go_words >= 3'd3, go_words >= 3'd2, 1'b1};
        read_bank <= go_bank;
      end else begin
        read_keep <= read_keep >> 1;
      end
      tag_valid <= {tag_valid[TAG_DELAY-2:0], read_keep[0]};
      tag_bank  <= {tag_bank[TAG_DELAY-2:0], read_bank};
    end
  end

  assign rd_valid = tag_valid[TAG_DELAY-1];
  assign rd_bank  = tag_bank[TAG_DELAY-1];
  assign rd_data  = return_data;

endmodule
