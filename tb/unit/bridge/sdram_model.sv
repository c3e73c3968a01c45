// Behavioural 64-bit SDR SDRAM (four x16 parts in step) with command timing checks.
`timescale 1ps/1ps
module sdram_model #(
  parameter int INIT_CYCLES = 2_000,
  parameter int T_AC_PS     = 5_400
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [7:0]  dqm,
  inout  wire  [63:0] dq
);

  // STORAGE
  logic [63:0] mem [logic [23:0]];

  // PROTOCOL STATE
  int  cycle;
  int  errors;
  int  cke_cycle;
  bit  initialized;
  bit  precharged;
  int  init_refreshes;
  int  last_active [4];
  int  last_pre [4];
  int  last_write [4];
  int  last_any_active;
  int  last_refresh;
  int  max_refresh_gap;
  int  refreshes;
  bit  open [4];
  int  open_row [4];
  int  corrupt_left;

  // READ PIPELINE
  logic [1:0]       pipe_valid;
  logic [1:0][63:0] pipe_data;
  logic             dq_oe;
  logic [63:0]      dq_out;

  assign dq = dq_oe ? dq_out : 'z;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("sdram_model: cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [23:0] key(input logic [1:0] bank, input int row, input logic [8:0] col);
    return {bank, row[12:0], col};
  endfunction

  initial begin
    cycle           = 0;
    errors          = 0;
    cke_cycle       = -1;
    initialized     = 0;
    precharged      = 0;
    init_refreshes  = 0;
    last_any_active = -100;
    last_refresh    = -100;
    max_refresh_gap = 0;
    refreshes       = 0;
    for (int b = 0; b < 4; b++) begin
      last_active[b] = -100;
      last_pre[b]    = -100;
      last_write[b]  = -100;
      open[b]        = 0;
      open_row[b]    = 0;
    end
    pipe_valid = '0;
    pipe_data  = '0;
    dq_oe      = 1'b0;
    dq_out     = '0;
    corrupt_left = $test$plusargs("corrupt") ? 1 : 0;
  end

  always @(posedge clk) begin
    logic [3:0] command;

    cycle++;

    // data out tAC after the second edge following the read
    dq_oe  <= #(T_AC_PS) pipe_valid[1];
    dq_out <= #(T_AC_PS) pipe_data[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_data[1]  = pipe_data[0];
    pipe_valid[0] = 1'b0;

    // a memory reset takes CKE low and must be followed by a full initialization
    if (!cke) begin
      cke_cycle      = -1;
      initialized    = 0;
      precharged     = 0;
      init_refreshes = 0;
      for (int b = 0; b < 4; b++) open[b] = 0;
    end else if (cke_cycle < 0) begin
      cke_cycle = cycle;
    end

    command = {cs_n, ras_n, cas_n, we_n};
    if (cke && !cs_n) begin
      case (command[2:0])
        3'b111: ;
        3'b011: begin  // ACTIVE
          if (!initialized) fail("ACTIVE before initialization");
          if (open[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          if (cycle - last_pre[ba] < 3) fail("tRP");
          if (cycle - last_active[ba] < 9) fail("tRC");
          if (cycle - last_any_active < 2) fail("tRRD");
          if (cycle - last_refresh < 9) fail("tRFC");
          open[ba]        = 1;
          open_row[ba]    = int'(a);
          last_active[ba] = cycle;
          last_any_active = cycle;
        end
        3'b101, 3'b100: begin  // READ, WRITE
          if (!initialized) fail("column command before initialization");
          if (!open[ba]) fail($sformatf("column command to closed bank %0d", ba));
          if (cycle - last_active[ba] < 3) fail("tRCD");
          if (a[10]) fail("auto precharge");
          if (command[0]) begin
            pipe_valid[0] = 1'b1;
            pipe_data[0]  = mem.exists(key(ba, open_row[ba], a[8:0])) ?
                            mem[key(ba, open_row[ba], a[8:0])] : 64'hDEAD_BEEF_DEAD_BEEF;
          end else begin
            logic [63:0] word;
            word = dq;
            if (dqm != '0) fail("masked write");
            if ($isunknown(word)) fail("write data unknown");
            if (corrupt_left > 0 && ba == 2'd2) begin
              word[0] = !word[0];
              corrupt_left--;
            end
            mem[key(ba, open_row[ba], a[8:0])] = word;
            last_write[ba] = cycle;
          end
        end
        3'b010: begin  // PRECHARGE
          for (int b = 0; b < 4; b++) begin
            if (a[10] || ba == 2'(b)) begin
              if (open[b] && cycle - last_active[b] < 6) fail("tRAS");
              if (cycle - last_write[b] < 2) fail("tWR");
              if (open[b] || a[10]) last_pre[b] = cycle;
              open[b] = 0;
            end
          end
          if (!initialized && a[10]) begin
            if (cke_cycle < 0 || cycle - cke_cycle < INIT_CYCLES) fail("power-up wait too short");
            precharged = 1;
          end
        end
        3'b001: begin  // AUTO REFRESH
          for (int b = 0; b < 4; b++) begin
            if (open[b]) fail("REFRESH with an open bank");
            if (cycle - last_pre[b] < 3) fail("tRP before REFRESH");
          end
          if (cycle - last_refresh < 9) fail("tRFC");
          if (initialized) begin
            if (refreshes > 0 && cycle - last_refresh > max_refresh_gap)
              max_refresh_gap = cycle - last_refresh;
            refreshes++;
          end else begin
            if (!precharged) fail("REFRESH before PRECHARGE ALL");
            init_refreshes++;
          end
          last_refresh = cycle;
        end
        3'b000: begin  // LOAD MODE REGISTER
          if (initialized) fail("LOAD MODE after initialization");
          if (init_refreshes < 8) fail("fewer than 8 refreshes before LOAD MODE");
          if (a != 13'h030 || ba != 2'd0) fail($sformatf("mode %h", a));
          for (int b = 0; b < 4; b++) if (open[b]) fail("LOAD MODE with an open bank");
          initialized  = 1;
          last_refresh = cycle;
          refreshes    = 0;
          for (int b = 0; b < 4; b++) last_active[b] = cycle - 7;
        end
        default: fail($sformatf("command %b", command));
      endcase
    end

    // refresh must keep up once running
    if (initialized && cycle - last_refresh > 2080)
      fail("no refresh for 15.6 us");
  end

endmodule
