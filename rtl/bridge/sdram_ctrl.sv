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

  // REQUESTS, ONE PER BANK
  input  logic [3:0]       req_valid,
  input  logic [3:0]       req_write,
  input  logic [3:0][12:0] req_row,
  input  logic [3:0][8:0]  req_col,
  input  logic [63:0]      wr_data,
  output logic [3:0]       grant,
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
  localparam int T_RRD = 2;
  localparam int T_WR  = 2;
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
  logic [3:0]       wr_timer;
  logic             rrd_timer;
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

  // COMMAND CHOICE
  logic [3:0]  cmd;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic        cmd_write;
  logic        cmd_read;
  logic [1:0]  cmd_bank;
  logic        issue_active, issue_pre, issue_pre_all, issue_refresh, issue_mode;
  logic [1:0]  rotate;

  logic [3:0] row_hit, column_ok, manage_ok;
  logic       all_closable, all_rp_done;

  always_comb begin
    all_closable = 1'b1;
    all_rp_done  = 1'b1;
    for (int b = 0; b < 4; b++) begin
      row_hit[b]   = open[b] && open_row[b] == req_row[b];
      column_ok[b] = req_valid[b] && row_hit[b] && rcd_timer[b] == '0 &&
                     (req_write[b] ? turn_timer == '0 : !read_gap);
      manage_ok[b] = req_valid[b] && !row_hit[b] &&
                     (open[b] ? ras_timer[b] == '0 && !wr_timer[b]
                              : rp_timer[b] == '0 && !rrd_timer);
      if (open[b] && (ras_timer[b] != '0 || wr_timer[b]))
        all_closable = 1'b0;
      if (rp_timer[b] != '0)
        all_rp_done = 1'b0;
    end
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
    issue_active  = 1'b0;
    issue_pre     = 1'b0;
    issue_pre_all = 1'b0;
    issue_refresh = 1'b0;
    issue_mode    = 1'b0;
    grant         = '0;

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
              if (all_closable) begin
                cmd           = CMD_PRE;
                cmd_a[10]     = 1'b1;
                issue_pre_all = 1'b1;
              end
            end else if (all_rp_done) begin
              cmd           = CMD_REFRESH;
              issue_refresh = 1'b1;
            end
          end else if (column_ok != '0) begin
            cmd_bank        = pick(column_ok, rotate);
            cmd_write       = req_write[cmd_bank];
            cmd_read        = !req_write[cmd_bank];
            cmd             = cmd_write ? CMD_WRITE : CMD_READ;
            cmd_ba          = cmd_bank;
            cmd_a[8:0]      = req_col[cmd_bank];
            grant[cmd_bank] = 1'b1;
          end else if (manage_ok != '0) begin
            cmd_bank = pick(manage_ok, rotate);
            cmd_ba   = cmd_bank;
            if (open[cmd_bank]) begin
              cmd       = CMD_PRE;
              issue_pre = 1'b1;
            end else begin
              cmd          = CMD_ACTIVE;
              cmd_a        = req_row[cmd_bank];
              issue_active = 1'b1;
            end
          end
        end
        default: ;
      endcase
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
      wr_timer       <= '0;
      rrd_timer      <= 1'b0;
      turn_timer     <= '0;
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      rotate         <= '0;
    end else begin
      cke <= 1'b1;

      // countdowns
      if (busy != '0) busy <= busy - 4'd1;
      rrd_timer <= 1'b0;
      if (turn_timer != '0) turn_timer <= turn_timer - 3'd1;
      for (int b = 0; b < 4; b++) begin
        if (rcd_timer[b] != '0) rcd_timer[b] <= rcd_timer[b] - 2'd1;
        if (ras_timer[b] != '0) ras_timer[b] <= ras_timer[b] - 3'd1;
        if (rp_timer[b] != '0)  rp_timer[b]  <= rp_timer[b] - 2'd1;
        wr_timer[b] <= 1'b0;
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
        open_row[cmd_bank]  <= req_row[cmd_bank];
        rcd_timer[cmd_bank] <= 2'(T_RCD - 1);
        ras_timer[cmd_bank] <= 3'(T_RAS - 1);
        rrd_timer           <= 1'(T_RRD - 1);
      end
      if (issue_pre) begin
        open[cmd_bank]     <= 1'b0;
        rp_timer[cmd_bank] <= 2'(T_RP - 1);
      end
      if (cmd_write)
        wr_timer[cmd_bank] <= 1'(T_WR - 1);
      if (cmd_read)
        turn_timer <= 3'(T_TURN - 1);
      if (cmd_write || cmd_read)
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
