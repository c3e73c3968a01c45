// SDR SDRAM controller for four x16 parts on one command bus, burst length 1.
module sdram_ctrl #(
  parameter int INIT_CYCLES    = 26_667,   // 200 us at 133.33 MHz
  parameter int REFRESH_CYCLES = 1_000,    // 7.5 us
  parameter int READ_LATENCY   = 4         // command register to DQ input register
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clk_sdram,
  output logic            ready,           // initialization done

  // REQUESTS, HELD UNTIL GRANTED
  input  logic [3:0]       rd_req,          // one read stream per bank
  input  logic [3:0][12:0] rd_row,
  input  logic [3:0][8:0]  rd_col,
  output logic [3:0]       rd_grant,
  input  logic             wr_req,          // write queue head
  input  logic [1:0]       wr_bank,
  input  logic [12:0]      wr_row,
  input  logic [8:0]       wr_col,
  input  logic [63:0]      wr_data,
  input  logic             wr_next_req,     // the entry behind the head
  input  logic [1:0]       wr_next_bank,
  input  logic [12:0]      wr_next_row,
  output logic             wr_grant,
  output logic             rd_valid,
  output logic [1:0]       rd_bank,
  output logic [63:0]      rd_data,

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
  localparam int T_RCD = 3;
  localparam int T_RAS = 6;
  localparam int T_RP  = 3;
  // tRRD (2) and tWR (2) are met by holding back ACTIVE after ACTIVE and
  // PRECHARGE after a WRITE to the bank for one clock.
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int CL    = 3;
  localparam int T_TURN = CL + 2;                 // read to write, bus released
  localparam int INIT_REFRESHES = 8;
  localparam logic [12:0] MODE = 13'h030;          // CL 3, sequential, burst 1

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT = 4'b1111;
  localparam logic [3:0] CMD_NOP      = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE   = 4'b0011;
  localparam logic [3:0] CMD_READ     = 4'b0101;
  localparam logic [3:0] CMD_WRITE    = 4'b0100;
  localparam logic [3:0] CMD_PRE      = 4'b0010;
  localparam logic [3:0] CMD_REFRESH  = 4'b0001;
  localparam logic [3:0] CMD_MODE     = 4'b0000;

  // INITIALIZATION STATE
  typedef enum logic [2:0] {INIT_WAIT, INIT_PRE, INIT_REFRESH, INIT_MODE, RUN} phase_t;

  phase_t      phase;
  logic [14:0] init_timer;
  logic [3:0]  refreshes_left;
  logic [3:0]  busy;                              // global command spacing
  logic        cke;

  // BANK STATE
  logic [3:0]       open;
  logic [3:0][12:0] open_row;
  logic [3:0][1:0]  rcd_timer;
  logic [3:0][2:0]  ras_timer;
  logic [3:0][1:0]  rp_timer;
  logic [2:0]       turn_timer;

  // REFRESH TIMER
  logic [10:0] refresh_timer;
  logic        refresh_due;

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

  // CANDIDATES FOR THE NEXT CLOCK
  // The choice is split over two clocks. Each clock works out from its own
  // state which requests could take a command in the next clock, strikes
  // out those its own command makes stale or illegal, and registers the
  // rest. The next clock only picks among them. Requests are held until
  // granted, so a candidate still describes the same request.
  localparam int WRITER = 4;

  logic [4:0]  next_column, next_precharge, next_activate;
  logic        next_behind;                     // write entry behind the head
  logic        next_closable, next_rp_done;
  logic [4:0]  cand_column, cand_precharge, cand_activate;
  logic [3:0]  cand_bank;                       // PRECHARGE or ACTIVE for a read stream
  logic        cand_read_any;                   // some read stream could take a READ
  logic        cand_write_bank;                 // PRECHARGE or ACTIVE for the write head
  logic        cand_closable, cand_rp_done;
  logic        free;                            // running, no refresh due, no command spacing

  function automatic logic row_open(input logic [1:0] bank, input logic [12:0] row,
                                    input logic [3:0] is_open,
                                    input logic [3:0][12:0] rows);
    return is_open[bank] && rows[bank] == row;
  endfunction

  always_comb begin
    next_closable = 1'b1;
    next_rp_done  = 1'b1;
    for (int k = 0; k < 5; k++) begin
      logic [1:0]  bank;
      logic [12:0] row;
      logic        valid, hit;
      bank  = k == WRITER ? wr_bank : 2'(k);
      row   = k == WRITER ? wr_row : rd_row[k];
      valid = k == WRITER ? wr_req : rd_req[k];
      hit   = row_open(bank, row, open, open_row);
      next_column[k]    = valid && hit && rcd_timer[bank] <= 2'd1 &&
                          (k != WRITER || turn_timer <= 3'd1);
      next_precharge[k] = valid && open[bank] && !hit && ras_timer[bank] <= 3'd1;
      next_activate[k]  = valid && !open[bank] && rp_timer[bank] <= 2'd1;
    end
    next_behind = wr_next_req && row_open(wr_next_bank, wr_next_row, open, open_row) &&
                  rcd_timer[wr_next_bank] <= 2'd1 && turn_timer <= 3'd1;
    for (int b = 0; b < 4; b++) begin
      if (open[b] && ras_timer[b] > 3'd1) next_closable = 1'b0;
      if (rp_timer[b] > 2'd1)             next_rp_done  = 1'b0;
    end
  end

  // COMMAND CHOICE
  // One-hot, so the grants and the bank state follow it without an encoder.
  // The address and command code are formed a clock later from the
  // registered choice (see PAD PIPELINE).
  logic [1:0] rotate;
  logic [3:0] write_bank_hot;

  // Round robin from the bank after the last READ, written out as a table
  // because shifts and a subtraction map onto a carry chain.
  function automatic logic [3:0] pick(input logic [3:0] c, input logic [1:0] first);
    case (first)
      2'd0:    return {c[3] && c[2:0] == '0, c[2] && c[1:0] == '0, c[1] && !c[0], c[0]};
      2'd1:    return {c[3] && c[2:1] == '0, c[2] && !c[1], c[1], c[0] && c[3:1] == '0};
      2'd2:    return {c[3] && !c[2], c[2], c[1] && {c[3:2], c[0]} == '0, c[0] && c[3:2] == '0};
      default: return {c[3], c[2] && {c[3], c[1:0]} == '0, c[1] && {c[3], c[0]} == '0, c[0] && !c[3]};
    endcase
  endfunction

  logic       sel_pre_all, sel_refresh, sel_mode;
  logic       sel_write, sel_write_pre, sel_write_act;
  logic [3:0] sel_read, sel_read_pre, sel_read_act;
  logic       issue_active, issue_pre, cmd_read, cmd_write;
  logic [3:0] bank_active, bank_pre, bank_command;

  // A read request drops without a grant only when the readout is flushed.
  // A READ issued then is harmless, because the DMA ignores the grant and
  // the data, so the read candidates are used without the live request.
  always_comb begin
    logic       write_column, write_pa, column;
    logic [3:0] read_column, read_pa;

    write_bank_hot = 4'b1 << wr_bank;

    sel_pre_all = 1'b0;
    sel_refresh = 1'b0;
    sel_mode    = 1'b0;
    if (busy == '0) begin
      case (phase)
        INIT_PRE:     sel_pre_all = 1'b1;
        INIT_REFRESH: sel_refresh = 1'b1;
        INIT_MODE:    sel_mode    = 1'b1;
        RUN: if (refresh_due) begin
          if (open != '0) sel_pre_all = cand_closable;
          else            sel_refresh = cand_rp_done;
        end
        default: ;
      endcase
    end

    write_column = wr_req && cand_column[WRITER];
    write_pa     = wr_req && cand_write_bank;
    read_column  = cand_column[3:0] & {4{!read_gap}};
    read_pa      = cand_bank;
    column       = write_column || (cand_read_any && !read_gap);

    sel_write     = free && write_column;
    sel_read      = (free && !write_column) ? pick(read_column, rotate) : 4'b0;
    sel_write_pre = free && !column && wr_req && cand_precharge[WRITER];
    sel_write_act = free && !column && wr_req && !cand_precharge[WRITER] && cand_activate[WRITER];
    sel_read_pre  = (free && !column && !write_pa) ? pick(read_pa, rotate) & cand_precharge[3:0] : 4'b0;
    sel_read_act  = (free && !column && !write_pa) ? pick(read_pa, rotate) & ~cand_precharge[3:0] : 4'b0;

    rd_grant     = sel_read;
    wr_grant     = sel_write;
    cmd_read     = sel_read != '0;
    cmd_write    = sel_write;
    issue_active = sel_write_act || sel_read_act != '0;
    issue_pre    = sel_write_pre || sel_read_pre != '0;
    bank_active  = sel_read_act | (sel_write_act ? write_bank_hot : 4'b0);
    bank_pre     = sel_read_pre | (sel_write_pre ? write_bank_hot : 4'b0);
    bank_command = bank_active | bank_pre;
  end

  // What this clock's command rules out for the next:
  // - no command to a bank that got PRECHARGE or ACTIVE,
  // - no second READ from the same stream, since its address moves on,
  // - no WRITE after a READ, no ACTIVE after an ACTIVE (tRRD),
  // - no PRECHARGE of a bank after a WRITE to it (tWR).
  // After a WRITE the head is the entry behind it. A bank command and a
  // WRITE never share a clock, so the head bank is the same in the masks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_column     <= '0;
      cand_precharge  <= '0;
      cand_activate   <= '0;
      cand_bank       <= '0;
      cand_read_any   <= 1'b0;
      cand_write_bank <= 1'b0;
      cand_closable   <= 1'b0;
      cand_rp_done    <= 1'b0;
      free            <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        cand_column[b]    <= next_column[b] && !sel_read[b] && !bank_command[b];
        cand_precharge[b] <= next_precharge[b] && !sel_read[b] && !bank_command[b] &&
                             !(sel_write && write_bank_hot[b]);
        cand_activate[b]  <= next_activate[b] && !sel_read[b] && !bank_command[b] && !issue_active;
        cand_bank[b]      <= (next_precharge[b] && !(sel_write && write_bank_hot[b]) ||
                              next_activate[b] && !issue_active) &&
                             !sel_read[b] && !bank_command[b];
      end
      cand_read_any <= (next_column[3:0] & ~sel_read & ~bank_command) != '0;

      // The write head is barred after any bank command, not only one to its
      // own bank. Reads and writes never share the memory, so this costs
      // nothing and saves the bank compare.
      cand_column[WRITER]    <= (sel_write ? next_behind : next_column[WRITER]) && !cmd_read &&
                                !issue_active && !issue_pre;
      cand_precharge[WRITER] <= next_precharge[WRITER] && !sel_write && !issue_active && !issue_pre;
      cand_activate[WRITER]  <= next_activate[WRITER] && !sel_write && !issue_active && !issue_pre;
      cand_write_bank        <= (next_precharge[WRITER] || next_activate[WRITER]) && !sel_write &&
                                !issue_active && !issue_pre;
      cand_closable <= next_closable && !issue_active && !sel_write;
      cand_rp_done  <= next_rp_done && !issue_pre && !sel_pre_all;

      // In RUN a command that loads busy needs a refresh due, so busy at or
      // below 1 with no refresh due and none about to be due leaves free set
      free <= phase == RUN && busy <= 4'd1 && !refresh_due &&
              refresh_timer != 11'(REFRESH_CYCLES - 1);
    end
  end

`ifdef SIMULATION
  always_ff @(posedge clk)
    if (rst_n && free != (phase == RUN && busy == '0 && !refresh_due))
      $error("sdram_ctrl: free flag out of step with the sequence state");
`endif

  // SEQUENCE AND TIMERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= INIT_WAIT;
      init_timer     <= '0;
      refreshes_left <= '0;
      busy           <= '0;
      cke            <= 1'b0;
      ready          <= 1'b0;
      open           <= '0;
      open_row       <= '0;
      rcd_timer      <= '0;
      ras_timer      <= '0;
      rp_timer       <= '0;
      turn_timer     <= '0;
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      rotate         <= '0;
    end else begin
      cke <= 1'b1;

      // countdowns
      if (busy != '0) busy <= busy - 4'd1;
      if (turn_timer != '0) turn_timer <= turn_timer - 3'd1;
      for (int b = 0; b < 4; b++) begin
        if (rcd_timer[b] != '0) rcd_timer[b] <= rcd_timer[b] - 2'd1;
        if (ras_timer[b] != '0) ras_timer[b] <= ras_timer[b] - 3'd1;
        if (rp_timer[b] != '0)  rp_timer[b]  <= rp_timer[b] - 2'd1;
      end

      // power-up wait with a running clock
      if (phase == INIT_WAIT) begin
        init_timer <= init_timer + 15'd1;
        if (init_timer == 15'(INIT_CYCLES + 1))
          phase <= INIT_PRE;
      end

      if (sel_pre_all) begin
        open <= '0;
        for (int b = 0; b < 4; b++) rp_timer[b] <= 2'(T_RP - 1);
        busy <= 4'(T_RP - 1);
        if (phase == INIT_PRE) begin
          phase          <= INIT_REFRESH;
          refreshes_left <= 4'(INIT_REFRESHES - 1);
        end
      end

      if (sel_refresh) begin
        busy <= 4'(T_RFC - 1);
        if (phase == INIT_REFRESH) begin
          refreshes_left <= refreshes_left - 4'd1;
          if (refreshes_left == '0)
            phase <= INIT_MODE;
        end else begin
          refresh_due <= 1'b0;
        end
      end

      if (sel_mode) begin
        busy  <= 4'(T_MRD - 1);
        phase <= RUN;
      end

      if (phase == RUN && busy == '0 && !sel_mode)
        ready <= 1'b1;

      // refresh interval
      if (phase == RUN) begin
        if (refresh_timer == 11'(REFRESH_CYCLES - 1)) begin
          refresh_timer <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer + 11'd1;
        end
      end

      // bank commands
      for (int b = 0; b < 4; b++) begin
        if (bank_active[b]) begin
          open[b]      <= 1'b1;
          open_row[b]  <= sel_read_act[b] ? rd_row[b] : wr_row;
          rcd_timer[b] <= 2'(T_RCD - 1);
          ras_timer[b] <= 3'(T_RAS - 1);
        end
        if (bank_pre[b]) begin
          open[b]     <= 1'b0;
          rp_timer[b] <= 2'(T_RP - 1);
        end
      end
      if (cmd_read) begin
        turn_timer <= 3'(T_TURN - 1);
        rotate     <= {sel_read[1] || sel_read[2], sel_read[0] || sel_read[2]};
      end
    end
  end

  // PAD PIPELINE
  // The registered choice is turned into the command code and address a
  // clock later, then passes one more fabric register on its way to the I/O
  // cells. The command pins and the DQ pins sit on opposite sides of the die,
  // so each side has its own last fabric stage, kept apart from the other.
  localparam int CMD_STAGES  = 2;
  localparam int RETURN_PIPE = CMD_STAGES + READ_LATENCY + 1;

  logic             issue_read, issue_write, issue_act, issue_pre_one, issue_pre_all;
  logic             issue_refresh, issue_mode, issue_cke;
  logic [3:0]       issue_column, issue_row, issue_bank;
  logic             issue_write_column, issue_write_row, issue_write_bank;
  logic [3:0][12:0] issue_rd_row;
  logic [3:0][8:0]  issue_rd_col;
  logic [12:0]      issue_wr_row;
  logic [8:0]       issue_wr_col;
  logic [1:0]       issue_wr_bank;
  logic [63:0]      issue_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read         <= 1'b0;
      issue_write        <= 1'b0;
      issue_act          <= 1'b0;
      issue_pre_one      <= 1'b0;
      issue_pre_all      <= 1'b0;
      issue_refresh      <= 1'b0;
      issue_mode         <= 1'b0;
      issue_cke          <= 1'b0;
      issue_column       <= '0;
      issue_row          <= '0;
      issue_bank         <= '0;
      issue_write_column <= 1'b0;
      issue_write_row    <= 1'b0;
      issue_write_bank   <= 1'b0;
    end else begin
      issue_read         <= cmd_read;
      issue_write        <= cmd_write;
      issue_act          <= issue_active;
      issue_pre_one      <= issue_pre;
      issue_pre_all      <= sel_pre_all;
      issue_refresh      <= sel_refresh;
      issue_mode         <= sel_mode;
      issue_cke          <= cke;
      issue_column       <= sel_read;
      issue_row          <= sel_read_act;
      issue_bank         <= sel_read | sel_read_pre | sel_read_act;
      issue_write_column <= sel_write;
      issue_write_row    <= sel_write_act;
      issue_write_bank   <= sel_write || sel_write_pre || sel_write_act;
    end
  end

  // Request addresses and write data as they stood at the choice
  always_ff @(posedge clk) begin
    issue_rd_row  <= rd_row;
    issue_rd_col  <= rd_col;
    issue_wr_row  <= wr_row;
    issue_wr_col  <= wr_col;
    issue_wr_bank <= wr_bank;
    issue_data    <= wr_data;
  end

  logic [3:0]  code;
  logic [1:0]  code_ba;
  logic [12:0] code_a;

  always_comb begin
    code = issue_cke ? CMD_NOP : CMD_DESELECT;
    if (issue_read)    code = CMD_READ;
    if (issue_write)   code = CMD_WRITE;
    if (issue_act)     code = CMD_ACTIVE;
    if (issue_pre_one || issue_pre_all) code = CMD_PRE;
    if (issue_refresh) code = CMD_REFRESH;
    if (issue_mode)    code = CMD_MODE;

    code_ba = issue_write_bank ? issue_wr_bank : '0;
    code_a  = issue_mode ? MODE : '0;
    if (issue_pre_all) code_a[10] = 1'b1;
    if (issue_write_column) code_a[8:0] = issue_wr_col;
    if (issue_write_row) code_a = issue_wr_row;
    for (int b = 0; b < 4; b++) begin
      if (issue_bank[b])   code_ba = code_ba | 2'(b);
      if (issue_column[b]) code_a[8:0] = code_a[8:0] | issue_rd_col[b];
      if (issue_row[b])    code_a = code_a | issue_rd_row[b];
    end
  end

  // COMMAND SIDE
  (* keep *) logic [3:0]  pin_cmd;
  (* keep *) logic [14:0] pin_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_cmd  <= CMD_DESELECT;
      pin_addr <= '0;
    end else begin
      pin_cmd  <= code;
      pin_addr <= {code_ba, code_a};
    end
  end

  io_out_reg #(.WIDTH(4), .RESET_VALUE(64'hF)) u_cmd (
    .clk (clk), .rst_n (rst_n), .d (pin_cmd), .pad ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n})
  );

  io_out_reg #(.WIDTH(15), .RESET_VALUE(0)) u_addr (
    .clk (clk), .rst_n (rst_n), .d (pin_addr), .pad ({sd_ba, sd_a})
  );

  // DATA SIDE
  (* keep *) logic        pin_cke;
  (* keep *) logic        pin_oe;
  (* keep *) logic [63:0] pin_data;
  (* keep *) logic [63:0] return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_cke <= 1'b0;
      pin_oe  <= 1'b0;
    end else begin
      pin_cke <= issue_cke;
      pin_oe  <= issue_write;
    end
  end

  always_ff @(posedge clk) pin_data <= issue_data;

  io_out_reg #(.WIDTH(1), .RESET_VALUE(0)) u_cke (
    .clk (clk), .rst_n (rst_n), .d (pin_cke), .pad (sd_cke)
  );

  io_out_reg #(.WIDTH(8), .RESET_VALUE(0)) u_dqm (
    .clk (clk), .rst_n (rst_n), .d (8'h00), .pad (sd_dqm)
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
  // Index 0 is the choice register, CMD_STAGES the I/O cell, then
  // READ_LATENCY clocks to the DQ input register and one to return_data.
  logic [RETURN_PIPE:0]      read_pipe;
  logic [RETURN_PIPE:0][3:0] bank_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      bank_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[RETURN_PIPE-1:0], cmd_read};
      bank_pipe <= {bank_pipe[RETURN_PIPE-1:0], sel_read};
    end
  end

  assign rd_valid = read_pipe[RETURN_PIPE];
  assign rd_bank  = {bank_pipe[RETURN_PIPE][2] || bank_pipe[RETURN_PIPE][3],
                     bank_pipe[RETURN_PIPE][1] || bank_pipe[RETURN_PIPE][3]};
  assign rd_data  = return_data;

endmodule
