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
  // state which requests could take a command in the next clock, and the
  // next clock removes what its own command made stale. Requests are held
  // until granted, so a candidate still describes the same request.
  localparam int WRITER = 4;

  logic [4:0]  next_column, next_precharge, next_activate;
  logic        next_behind;                     // write entry behind the head
  logic        next_closable, next_rp_done;
  logic [4:0]  cand_column, cand_precharge, cand_activate;
  logic        cand_behind, cand_closable, cand_rp_done;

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

  // LAST COMMAND
  logic [3:0] last_read_grant;
  logic       last_write_grant;
  logic       last_read;
  logic       last_activate;
  logic       last_precharge;
  logic [3:0] last_bank_command;                // PRECHARGE or ACTIVE to the bank
  logic [3:0] last_write_bank;

  // COMMAND CHOICE
  logic [3:0]  cmd;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic        cmd_write;
  logic        cmd_read;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_row;
  logic        issue_active, issue_pre, issue_pre_all, issue_refresh, issue_mode;
  logic [1:0]  rotate;

  logic [3:0] read_column, read_precharge, read_activate;
  logic       write_column, write_precharge, write_activate;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic fresh;
      fresh             = rd_req[b] && !last_read_grant[b] && !last_bank_command[b];
      read_column[b]    = fresh && cand_column[b] && !read_gap;
      read_precharge[b] = fresh && cand_precharge[b] && !last_write_bank[b];
      read_activate[b]  = fresh && cand_activate[b] && !last_activate;
    end
    write_column    = wr_req && !last_read && !last_bank_command[wr_bank] &&
                      (last_write_grant ? cand_behind : cand_column[WRITER]);
    write_precharge = wr_req && !last_write_grant && !last_bank_command[wr_bank] &&
                      !last_write_bank[wr_bank] && cand_precharge[WRITER];
    write_activate  = wr_req && !last_write_grant && !last_bank_command[wr_bank] &&
                      !last_activate && cand_activate[WRITER];
  end

  function automatic logic [1:0] pick(input logic [3:0] candidates, input logic [1:0] first);
    logic [1:0] choice;
    choice = first;
    for (int i = 3; i >= 0; i--)
      if (candidates[2'(first + 2'(i))])
        choice = 2'(first + 2'(i));
    return choice;
  endfunction

  always_comb begin
    cmd           = cke ? CMD_NOP : CMD_DESELECT;
    cmd_ba        = '0;
    cmd_a         = '0;
    cmd_write     = 1'b0;
    cmd_read      = 1'b0;
    cmd_bank      = '0;
    cmd_row       = '0;
    issue_active  = 1'b0;
    issue_pre     = 1'b0;
    issue_pre_all = 1'b0;
    issue_refresh = 1'b0;
    issue_mode    = 1'b0;
    rd_grant      = '0;
    wr_grant      = 1'b0;

    if (busy == '0) begin
      case (phase)
        INIT_PRE: begin
          cmd           = CMD_PRE;
          cmd_a[10]     = 1'b1;
          issue_pre_all = 1'b1;
        end
        INIT_REFRESH: begin
          cmd           = CMD_REFRESH;
          issue_refresh = 1'b1;
        end
        INIT_MODE: begin
          cmd        = CMD_MODE;
          cmd_a      = MODE;
          issue_mode = 1'b1;
        end
        RUN: begin
          if (refresh_due) begin
            if (open != '0) begin
              if (cand_closable && !last_activate && last_write_bank == '0) begin
                cmd           = CMD_PRE;
                cmd_a[10]     = 1'b1;
                issue_pre_all = 1'b1;
              end
            end else if (cand_rp_done && !last_precharge) begin
              cmd           = CMD_REFRESH;
              issue_refresh = 1'b1;
            end
          end else if (write_column) begin
            cmd        = CMD_WRITE;
            cmd_write  = 1'b1;
            cmd_bank   = wr_bank;
            cmd_ba     = wr_bank;
            cmd_a[8:0] = wr_col;
            wr_grant   = 1'b1;
          end else if (read_column != '0) begin
            cmd_bank           = pick(read_column, rotate);
            cmd                = CMD_READ;
            cmd_read           = 1'b1;
            cmd_ba             = cmd_bank;
            cmd_a[8:0]         = rd_col[cmd_bank];
            rd_grant[cmd_bank] = 1'b1;
          end else if (write_precharge || write_activate) begin
            cmd_bank = wr_bank;
            cmd_ba   = wr_bank;
            cmd_row  = wr_row;
            if (write_precharge) begin
              cmd       = CMD_PRE;
              issue_pre = 1'b1;
            end else begin
              cmd          = CMD_ACTIVE;
              cmd_a        = wr_row;
              issue_active = 1'b1;
            end
          end else if ((read_precharge | read_activate) != '0) begin
            cmd_bank = pick(read_precharge | read_activate, rotate);
            cmd_ba   = cmd_bank;
            cmd_row  = rd_row[cmd_bank];
            if (read_precharge[cmd_bank]) begin
              cmd       = CMD_PRE;
              issue_pre = 1'b1;
            end else begin
              cmd          = CMD_ACTIVE;
              cmd_a        = rd_row[cmd_bank];
              issue_active = 1'b1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_column       <= '0;
      cand_precharge    <= '0;
      cand_activate     <= '0;
      cand_behind       <= 1'b0;
      cand_closable     <= 1'b0;
      cand_rp_done      <= 1'b0;
      last_read_grant   <= '0;
      last_write_grant  <= 1'b0;
      last_read         <= 1'b0;
      last_activate     <= 1'b0;
      last_precharge    <= 1'b0;
      last_bank_command <= '0;
      last_write_bank   <= '0;
    end else begin
      cand_column       <= next_column;
      cand_precharge    <= next_precharge;
      cand_activate     <= next_activate;
      cand_behind       <= next_behind;
      cand_closable     <= next_closable;
      cand_rp_done      <= next_rp_done;
      last_read_grant   <= rd_grant;
      last_write_grant  <= wr_grant;
      last_read         <= cmd_read;
      last_activate     <= issue_active;
      last_precharge    <= issue_pre || issue_pre_all;
      last_bank_command <= (issue_pre || issue_active) ? 4'b1 << cmd_bank : 4'b0;
      last_write_bank   <= cmd_write ? 4'b1 << cmd_bank : 4'b0;
    end
  end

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

      if (issue_pre_all) begin
        open <= '0;
        for (int b = 0; b < 4; b++) rp_timer[b] <= 2'(T_RP - 1);
        busy <= 4'(T_RP - 1);
        if (phase == INIT_PRE) begin
          phase          <= INIT_REFRESH;
          refreshes_left <= 4'(INIT_REFRESHES - 1);
        end
      end

      if (issue_refresh) begin
        busy <= 4'(T_RFC - 1);
        if (phase == INIT_REFRESH) begin
          refreshes_left <= refreshes_left - 4'd1;
          if (refreshes_left == '0)
            phase <= INIT_MODE;
        end else begin
          refresh_due <= 1'b0;
        end
      end

      if (issue_mode) begin
        busy  <= 4'(T_MRD - 1);
        phase <= RUN;
      end

      if (phase == RUN && busy == '0 && !issue_mode)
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
      if (issue_active) begin
        open[cmd_bank]      <= 1'b1;
        open_row[cmd_bank]  <= cmd_row;
        rcd_timer[cmd_bank] <= 2'(T_RCD - 1);
        ras_timer[cmd_bank] <= 3'(T_RAS - 1);
      end
      if (issue_pre) begin
        open[cmd_bank]     <= 1'b0;
        rp_timer[cmd_bank] <= 2'(T_RP - 1);
      end
      if (cmd_read)
        turn_timer <= 3'(T_TURN - 1);
      if (cmd_read)
        rotate <= cmd_bank + 2'd1;
    end
  end

  // PAD REGISTERS
  io_out_reg #(.WIDTH(4), .RESET_VALUE(64'hF)) u_cmd (
    .clk (clk), .rst_n (rst_n), .d (cmd), .pad ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n})
  );

  io_out_reg #(.WIDTH(1), .RESET_VALUE(0)) u_cke (
    .clk (clk), .rst_n (rst_n), .d (cke), .pad (sd_cke)
  );

  io_out_reg #(.WIDTH(15), .RESET_VALUE(0)) u_addr (
    .clk (clk), .rst_n (rst_n), .d ({cmd_ba, cmd_a}), .pad ({sd_ba, sd_a})
  );

  io_out_reg #(.WIDTH(8), .RESET_VALUE(0)) u_dqm (
    .clk (clk), .rst_n (rst_n), .d (8'h00), .pad (sd_dqm)
  );

  logic [63:0] dq_in;

  io_bidir_reg #(.WIDTH(64)) u_dq (
    .clk (clk), .d (wr_data), .oe (cmd_write), .q (dq_in), .pad (sd_dq)
  );

  // The clock must run through reset for the power-up wait
  io_clk_fwd u_clk0 (.clk (clk_sdram), .rst_n (1'b1), .pad (sd_clk[0]));
  io_clk_fwd u_clk1 (.clk (clk_sdram), .rst_n (1'b1), .pad (sd_clk[1]));

  // READ RETURN
  logic [READ_LATENCY:0]      read_pipe;
  logic [READ_LATENCY:0][1:0] bank_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      bank_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-1:0], cmd_read};
      bank_pipe <= {bank_pipe[READ_LATENCY-1:0], cmd_bank};
    end
  end

  assign rd_valid = read_pipe[READ_LATENCY];
  assign rd_bank  = bank_pipe[READ_LATENCY];
  assign rd_data  = dq_in;

endmodule
