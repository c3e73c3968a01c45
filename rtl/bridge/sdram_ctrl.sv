// SDR SDRAM controller at half the bus rate, burst length 4 on a fixed slot schedule of two clocks.
module sdram_ctrl #(
  parameter int INIT_CYCLES    = 13_334,            // 200 us at 66.67 MHz
  parameter int REFRESH_CYCLES = 500,               // 7.5 us
  parameter int REFRESH_FIRST  = 500,               // ready to the first refresh due
  parameter int CAS_LATENCY    = 3,                 // 2 or 3
  parameter int READ_LATENCY   = CAS_LATENCY + 1    // bus cycles, READ at the pins to the sample of word 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_por_n,       // power-on reset of the domain, no soft reset
  input  logic                  clk_sdram,
  output logic                  ready,           // initialization done

  // READOUT STREAMS, ONE PER BANK
  input  logic [3:0]            rd_room,         // store can take a whole burst
  input  logic [3:0]            rd_live,         // stream has bursts left
  input  logic [3:0][12:0]      rd_row,          // row of the next burst
  input  logic [3:0][6:0]       rd_burst,        // column[8:2] of the next burst
  input  logic [3:0][2:0]       rd_words,        // words of the next burst kept, 1 to 4
  output logic [3:0]            rd_grant,
  output logic                  rd_valid,        // pair holds a kept word
  output logic [1:0]            rd_bank,
  output logic [1:0]            rd_keep,         // bit 0 the earlier word
  output logic [1:0][63:0]      rd_data,         // index 0 the earlier word

  // CAPTURE STREAM
  input  logic                  wr_valid,        // burst ready
  input  logic [1:0]            wr_bank,
  input  logic [6:0]            wr_burst,
  input  logic [3:0][63:0]      wr_data,
  input  logic [3:0]            wr_mask,         // words written
  input  logic [3:0][12:0]      wr_row,          // row of the next burst of every bank
  input  logic [1:0]            wr_current,      // bank of the burst ready or being gathered
  input  logic                  wr_live,         // a frame is being captured
  output logic                  wr_grant,

  // PADS
  output logic [1:0]            sd_clk,
  output logic                  sd_cke,
  output logic                  sd_cs_n,
  output logic                  sd_ras_n,
  output logic                  sd_cas_n,
  output logic                  sd_we_n,
  output logic [1:0]            sd_ba,
  output logic [12:0]           sd_a,
  output logic [7:0]            sd_dqm,
  inout  wire  [63:0]           sd_dq
);

  // TIMING IN BUS CYCLES
  // A bank counter is loaded in bus cycles when a decision is registered and
  // drops by two every clock. A later command of the same bank may be decided
  // when the counter is at most 2 for bus cycle D0 of its pair and 3 for D1.
  localparam int T_RAS_WAIT  = 6 + 1;               // ACTIVE sits in D1
  localparam int T_WR_WAIT   = 3 + 2;               // WRITE to PRECHARGE, last data plus tWR
  localparam int T_READ_WAIT = 4;                   // READ to PRECHARGE, one burst
  localparam int T_RFC_WAIT  = 9 + 1;               // REFRESH sits in D1
  localparam int PRE_ALL_WAIT = 1;                  // clocks of NOP after an initial PRECHARGE ALL
  localparam int REFRESH_WAIT = 4;                  // clocks of NOP after an initial REFRESH
  localparam int INIT_REFRESHES = 8;
  localparam logic [12:0] MODE = {6'd0, 3'(CAS_LATENCY), 4'b0010};   // sequential, burst 4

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

  // A burst's first pair reaches the port this many clocks after its grant
  localparam int RETURN_DELAY = 5 + (READ_LATENCY + 1) / 2;

  if (CAS_LATENCY != 2 && CAS_LATENCY != 3) begin : g_bad_cas
    $error("sdram_ctrl: CAS_LATENCY %0d, 2 or 3 expected", CAS_LATENCY);
  end
  if (READ_LATENCY < CAS_LATENCY) begin : g_bad_latency
    $error("sdram_ctrl: READ_LATENCY %0d below CAS_LATENCY %0d", READ_LATENCY, CAS_LATENCY);
  end

  // INITIALIZATION STATE
  typedef enum logic [2:0] {INIT_WAIT, INIT_PRE, INIT_REFRESH, INIT_MODE, RUN} init_t;

  init_t       init;
  logic [15:0] init_timer;
  logic [3:0]  refreshes_left;
  logic [2:0]  busy;
  logic        cke;

  // SLOT STATE
  typedef enum logic [2:0] {
    SLOT_RUN, SLOT_CLOSE, SLOT_GAP, SLOT_REFRESH, SLOT_WAIT, SLOT_RESUME
  } slot_mode_t;

  logic        deciding_b;                        // this clock decides slot cycle B
  logic [3:0]  slot_bank;                         // one-hot bank of the slot being decided
  slot_mode_t  mode, mode_next;                   // mode of the slot being decided
  logic        capture;                           // phase, else readout
  logic        switching;                         // this close ends the phase
  logic        switch_wanted;

  // BANK STATE
  logic [3:0]       open;
  logic [3:0][12:0] open_row;
  logic [3:0]       row_ready;                    // open on the row of the next burst
  logic [3:0]       row_moved;                    // last burst of a row granted a clock ago
  logic [3:0][3:0]  pre_wait;                     // bus cycles
  logic [3:0]       rfc_wait;                     // bus cycles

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
  // The current bank is registered with the rows, so the bank choice works
  // from DMA state of the same age and not through the DMA's ready muxes.
  logic [3:0][12:0] next_row;
  logic [3:0]       live;
  logic [3:0]       current_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row    <= '0;
      live        <= '0;
      current_hot <= 4'b0001;
    end else begin
      current_hot <= 4'b1 << wr_current;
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

  function automatic logic [1:0] encode(input logic [3:0] hot);
    logic [1:0] bank;
    bank = '0;
    for (int b = 0; b < 4; b++)
      if (hot[b]) bank = bank | 2'(b);
    return bank;
  endfunction

  wire running  = init == RUN && ready;
  wire decide_a = running && !deciding_b && mode == SLOT_RUN;
  wire decide_b = running && deciding_b;

  logic [3:0]  can_open, can_close;
  logic        close_ok;
  logic [3:0]  take_read, take_act, take_pre;
  logic        take_write, take_pre_all, take_refresh;
  logic [12:0] take_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      can_open[b]  = !open[b] && rfc_wait <= 4'd3 && live[b];
      can_close[b] = open[b] && !row_ready[b] && pre_wait[b] <= 4'd2;
    end
    close_ok = 1'b1;
    for (int b = 0; b < 4; b++)
      if (pre_wait[b] > 4'd3) close_ok = 1'b0;

    // cycle A: column command in D0, ACTIVE in D1
    take_read  = decide_a && !capture && !read_gap ? slot_bank & row_ready & rd_room : 4'b0;
    take_write = decide_a && capture && wr_valid && row_ready[wr_bank];
    take_act   = !decide_a ? 4'b0 :
                 capture   ? first_of(can_open, current_hot) : can_open & rotate(slot_bank, 1);
    take_row   = '0;
    for (int b = 0; b < 4; b++)
      if (take_act[b]) take_row = take_row | next_row[b];

    // cycle B: PRECHARGE in D0, PRECHARGE ALL or REFRESH in D1
    take_pre = !decide_b || mode != SLOT_RUN ? 4'b0 :
               capture ? first_of(can_close, current_hot) : can_close & rotate(slot_bank, 2);
    take_pre_all = decide_b && mode == SLOT_CLOSE && close_ok;
    take_refresh = decide_b && mode == SLOT_REFRESH;
  end

  // SLOT SCHEDULE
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding_b    <= 1'b0;
      slot_bank     <= 4'b0001;
      mode          <= SLOT_RUN;
      capture       <= 1'b1;
      switching     <= 1'b0;
      switch_wanted <= 1'b0;
    end else if (!running) begin
      deciding_b <= 1'b0;
      slot_bank  <= 4'b0001;
    end else begin
      deciding_b    <= !deciding_b;
      switch_wanted <= capture ? !wr_valid && rd_room != '0 : wr_valid && rd_room == '0;

      if (deciding_b) begin
        slot_bank <= rotate(slot_bank, 1);
        mode      <= mode_next;
        if (mode == SLOT_RUN && mode_next == SLOT_CLOSE)
          switching <= switch_wanted;
        if (mode == SLOT_CLOSE && mode_next != SLOT_CLOSE && switching) begin
          capture   <= !capture;
          switching <= 1'b0;
        end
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

  // INITIALIZATION COMMANDS
  wire init_step = init != INIT_WAIT && init != RUN && busy == '0;
  wire take_init_pre_all = init_step && init == INIT_PRE;
  wire take_init_refresh = init_step && init == INIT_REFRESH;
  wire take_mode         = init_step && init == INIT_MODE;

  // DECISIONS, SEQUENCE AND BANKS
  // The bank state is written with the decision, so the decision of the next
  // clock sees it.
  wire [3:0] take_write_hot = take_write ? 4'b1 << wr_bank : 4'b0;
  wire [3:0] go_column_hot  = go_read | (go_write ? 4'b1 << go_bank : 4'b0);
  wire       go_row_end     = go_burst == 7'h7F;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_read        <= '0;
      go_write       <= 1'b0;
      go_act         <= '0;
      go_pre         <= '0;
      go_pre_all     <= 1'b0;
      go_refresh     <= 1'b0;
      go_mode        <= 1'b0;
      go_bank        <= '0;
      go_row         <= '0;
      go_burst       <= '0;
      go_words       <= '0;
      init           <= INIT_WAIT;
      init_timer     <= '0;
      refreshes_left <= '0;
      busy           <= '0;
      cke            <= 1'b0;
      ready          <= 1'b0;
      open           <= '0;
      open_row       <= '0;
      row_ready      <= '0;
      row_moved      <= '0;
      pre_wait       <= '0;
      rfc_wait       <= '0;
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
    end else begin
      cke <= 1'b1;

      go_read    <= take_read;
      go_write   <= take_write;
      go_act     <= take_act;
      go_pre     <= take_pre;
      go_pre_all <= take_pre_all || take_init_pre_all;
      go_refresh <= take_refresh || take_init_refresh;
      go_mode    <= take_mode;
      go_row     <= take_row;
      if (decide_a) begin
        if (capture) begin
          go_bank  <= wr_bank;
          go_burst <= wr_burst;
        end else begin
          go_bank  <= encode(slot_bank);
          for (int b = 0; b < 4; b++) begin
            if (slot_bank[b]) begin
              go_burst <= rd_burst[b];
              go_words <= rd_words[b];
            end
          end
        end
      end

      // countdowns
      if (busy != '0) busy <= busy - 3'd1;
      rfc_wait <= rfc_wait > 4'd2 ? rfc_wait - 4'd2 : 4'd0;
      for (int b = 0; b < 4; b++)
        pre_wait[b] <= pre_wait[b] > 4'd2 ? pre_wait[b] - 4'd2 : 4'd0;

      // power-up wait with a running clock
      if (init == INIT_WAIT) begin
        init_timer <= init_timer + 16'd1;
        if (init_timer == 16'(INIT_CYCLES) || warm)
          init <= INIT_PRE;
      end

      if (take_init_pre_all) begin
        busy           <= 3'(PRE_ALL_WAIT);
        init           <= INIT_REFRESH;
        refreshes_left <= 4'(INIT_REFRESHES - 1);
      end

      if (take_init_refresh) begin
        busy           <= 3'(REFRESH_WAIT);
        refreshes_left <= refreshes_left - 4'd1;
        if (refreshes_left == '0)
          init <= INIT_MODE;
      end

      if (take_mode)
        init <= RUN;
      if (go_mode)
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
      if (take_refresh)
        refresh_due <= 1'b0;
      if (take_refresh || take_init_refresh)
        rfc_wait <= 4'(T_RFC_WAIT);

      // bank commands
      if (take_pre_all || take_init_pre_all)
        open <= '0;
      for (int b = 0; b < 4; b++) begin
        if (take_act[b]) begin
          open[b]     <= 1'b1;
          open_row[b] <= take_row;
          pre_wait[b] <= 4'(T_RAS_WAIT);
        end
        if (take_pre[b])
          open[b] <= 1'b0;
        if (take_write_hot[b] && pre_wait[b] < 4'(T_WR_WAIT + 2))
          pre_wait[b] <= 4'(T_WR_WAIT);
        if (take_read[b] && pre_wait[b] < 4'(T_READ_WAIT + 2))
          pre_wait[b] <= 4'(T_READ_WAIT);
      end

      // The DMA moves a granted stream to its next burst one clock after the
      // grant, and the compare sees that two clocks later still. Only the last
      // burst of a row can be followed by a burst on another row, so that
      // bank is held not ready across the gap.
      for (int b = 0; b < 4; b++) begin
        row_moved[b] <= go_column_hot[b] && go_row_end;
        row_ready[b] <= open[b] && open_row[b] == next_row[b] &&
                        !(go_column_hot[b] && go_row_end) && !row_moved[b];
      end
    end
  end

  // Every rule of the slot table is also checked where it is cheap to see
`ifdef SIMULATION
  always_ff @(posedge clk) begin
    if (rst_n && (go_act & (go_act - 4'd1)) != '0)
      $error("sdram_ctrl: two ACTIVEs in one clock");
    if (rst_n && go_read != '0 && !capture && (go_read & row_ready) != go_read)
      $error("sdram_ctrl: READ to a bank that is not ready");
    if (rst_n && go_write && !open[go_bank])
      $error("sdram_ctrl: WRITE to a closed bank");
  end
`endif

  // CODE STAGE
  // One command pair a clock. Cycle A carries the column command in D0 and the
  // ACTIVE in D1, cycle B the PRECHARGE in D0 and PRECHARGE ALL or REFRESH in D1.
  logic [1:0][3:0]  code_cmd;
  logic [1:0][14:0] code_addr;
  logic [1:0]       code_dqm;
  logic [1:0][63:0] code_data;
  logic             code_oe;
  logic             code_cke;
  logic [3:0][63:0] write_words;
  logic [3:0]       write_keep;
  logic             write_second;

  // The burst is taken in every clock that decides a cycle A, written or not,
  // so the 260 enables hang on one flop and not on the WRITE choice.
  always_ff @(posedge clk) begin
    if (!deciding_b) begin
      write_words <= wr_data;
      write_keep  <= wr_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_cmd     <= {CMD_DESELECT, CMD_DESELECT};
      code_addr    <= '0;
      code_dqm     <= '0;
      code_oe      <= 1'b0;
      write_second <= 1'b0;
    end else begin
      code_cmd  <= cke ? {CMD_NOP, CMD_NOP} : {CMD_DESELECT, CMD_DESELECT};
      code_addr <= '0;

      // D0
      if (go_read != '0) begin
        code_cmd[0]  <= CMD_READ;
        code_addr[0] <= {go_bank, 4'd0, go_burst, 2'd0};
      end
      if (go_write) begin
        code_cmd[0]  <= CMD_WRITE;
        code_addr[0] <= {go_bank, 4'd0, go_burst, 2'd0};
      end
      if (go_pre != '0) begin
        code_cmd[0]  <= CMD_PRE;
        code_addr[0] <= {encode(go_pre), 13'd0};
      end
      if (go_mode) begin
        code_cmd[0]  <= CMD_MODE;
        code_addr[0] <= {2'd0, MODE};
      end

      // D1, or D0 during initialization
      if (go_act != '0) begin
        code_cmd[1]  <= CMD_ACTIVE;
        code_addr[1] <= {encode(go_act), go_row};
      end
      if (go_pre_all) begin
        code_cmd[ready]  <= CMD_PRE;
        code_addr[ready] <= 15'h0400;
      end
      if (go_refresh)
        code_cmd[ready] <= CMD_REFRESH;

      // write burst, words 0 and 1 in cycle A, 2 and 3 in cycle B
      write_second <= go_write;
      code_oe      <= go_write || write_second;
      code_dqm     <= go_write     ? ~write_keep[1:0] :
                      write_second ? ~write_keep[3:2] : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (write_second) code_data <= write_words[3:2];
    else              code_data <= write_words[1:0];
  end

  // CKE passes the same number of stages as the command code, so it rises with the first NOP
  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) code_cke <= 1'b0;
    else            code_cke <= cke || cke_held;
  end

  // PIN STAGE
  // The command cells have no reset, because a cleared ODDRX1F shows LOAD
  // MODE. These registers carry DESELECT into them from the first clock of a
  // reset, and are placed by their pins on either side of the die.
  (* keep *) logic [1:0][3:0]  pin_cmd;
  (* keep *) logic [1:0][14:0] pin_addr;
  (* keep *) logic [1:0]       pin_dqm;
  (* keep *) logic [1:0][63:0] pin_data;
  (* keep *) logic             pin_oe;
  (* keep *) logic             pin_cke;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_cmd  <= {CMD_DESELECT, CMD_DESELECT};
      pin_addr <= '0;
      pin_dqm  <= '0;
      pin_oe   <= 1'b0;
    end else begin
      pin_cmd  <= code_cmd;
      pin_addr <= code_addr;
      pin_dqm  <= code_dqm;
      pin_oe   <= code_oe;
    end
  end

  always_ff @(posedge clk) pin_data <= code_data;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) pin_cke <= 1'b0;
    else            pin_cke <= code_cke;
  end

  // I/O CELLS
  io_ddr_out #(.WIDTH(4)) u_cmd (
    .clk (clk), .rst_n (1'b1), .d0 (pin_cmd[0]), .d1 (pin_cmd[1]),
    .pad ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n})
  );

  io_ddr_out #(.WIDTH(15)) u_addr (
    .clk (clk), .rst_n (1'b1), .d0 (pin_addr[0]), .d1 (pin_addr[1]), .pad ({sd_ba, sd_a})
  );

  io_ddr_out #(.WIDTH(8)) u_dqm (
    .clk (clk), .rst_n (1'b1), .d0 ({8{pin_dqm[0]}}), .d1 ({8{pin_dqm[1]}}), .pad (sd_dqm)
  );

  io_ddr_out #(.WIDTH(1), .RESET(1'b1)) u_cke (
    .clk (clk), .rst_n (rst_por_n), .d0 (pin_cke), .d1 (pin_cke), .pad (sd_cke)
  );

  logic [63:0] dq_first, dq_second;

  io_ddr_bidir #(.WIDTH(64)) u_dq (
    .clk (clk), .rst_n (rst_n), .d0 (pin_data[0]), .d1 (pin_data[1]), .oe (pin_oe),
    .q0 (dq_first), .q1 (dq_second), .pad (sd_dq)
  );

  // The clock must run through reset for the power-up wait
  io_clk_fwd u_clk0 (.clk (clk_sdram), .rst_n (1'b1), .pad (sd_clk[0]));
  io_clk_fwd u_clk1 (.clk (clk_sdram), .rst_n (1'b1), .pad (sd_clk[1]));

  // READ RETURN
  // With an odd latency word 0 is a falling-edge sample, so the earlier word
  // of each pair is the second sample of one clock, held, and the later word
  // the first sample of the next.
  logic [63:0] return_first, return_second;

  always_ff @(posedge clk) begin
    return_first  <= dq_first;
    return_second <= dq_second;
  end

  if (READ_LATENCY % 2 == 0) begin : g_even
    assign rd_data = {return_second, return_first};
  end else begin : g_odd
    logic [63:0] return_held;

    always_ff @(posedge clk) return_held <= return_second;

    assign rd_data = {return_first, return_held};
  end

  // A tag for each pair enters the line in the clock after the grant and
  // leaves with the pair's data.
  logic [1:0]                   tag_next_keep;
  logic [1:0]                   tag_next_bank;
  logic [RETURN_DELAY-1:0][1:0] tag_keep;
  logic [RETURN_DELAY-1:0][1:0] tag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_next_keep <= '0;
      tag_next_bank <= '0;
      tag_keep      <= '0;
      tag_bank      <= '0;
    end else begin
      tag_keep      <= {tag_keep[RETURN_DELAY-2:0], tag_next_keep};
      tag_bank      <= {tag_bank[RETURN_DELAY-2:0], tag_next_bank};
      tag_next_keep <= '0;
      if (go_read != '0) begin
        tag_keep[0]   <= {go_words >= 3'd2, 1'b1};
        tag_bank[0]   <= go_bank;
        tag_next_keep <= {go_words >= 3'd4, go_words >= 3'd3};
        tag_next_bank <= go_bank;
      end
    end
  end

  assign rd_keep  = tag_keep[RETURN_DELAY-1];
  assign rd_bank  = tag_bank[RETURN_DELAY-1];
  assign rd_valid = rd_keep != '0;

endmodule
