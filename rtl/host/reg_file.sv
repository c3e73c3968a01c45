// Register file of the subsystem on the core-clock register bus.
module reg_file (
  input  logic        clk,
  input  logic        rst_por_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        capture_enable,
  output logic        trace_enable,
  output logic [4:0]  soft_reset,
  output dsc_pkg::desc_t published,
  output logic        published_valid,
  output logic [31:0] freq_window,
  output logic        peak_clear,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] bridge_status,  // STATUS bits 1 to 8 and 10 in place, the rest unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  bridge_fault_set,
  input  logic        bridge_frame_dropped,
  input  logic [31:0] frames_committed,
  input  logic [15:0] freq_measured,
  input  logic        core_frame_done,
  input  logic        core_fault_request_short,
  input  logic        core_fault_ebuf_overflow,
  input  logic [3:0][15:0] bal_peak,
  input  logic [3:0][15:0] ebuf_peak,
  input  logic [9:0]  cf_peak,
  input  logic        link_idle,
  input  logic        link_fault_overflow,
  input  logic        pll_locked,
  input  logic        host_fault_crc,
  input  logic        host_fault_timeout,

  output logic        trace_req,
  output logic        trace_we,
  output logic [7:0]  trace_addr,
  output logic [31:0] trace_wdata,
  input  logic        trace_ack,
  input  logic [31:0] trace_rdata
);

  import dsc_pkg::*;

  // ADDRESSES
  localparam logic [15:0] A_ID               = 16'h0000;
  localparam logic [15:0] A_VERSION          = 16'h0004;
  localparam logic [15:0] A_CONTROL          = 16'h0008;
  localparam logic [15:0] A_SOFT_RESET       = 16'h000C;
  localparam logic [15:0] A_FRAME_WIDTH      = 16'h0010;
  localparam logic [15:0] A_FRAME_HEIGHT     = 16'h0014;
  localparam logic [15:0] A_FORMAT           = 16'h0018;
  localparam logic [15:0] A_SLICE_HEIGHT     = 16'h001C;
  localparam logic [15:0] A_RC_SET           = 16'h0020;
  localparam logic [15:0] A_SETTINGS_COMMIT  = 16'h0024;
  localparam logic [15:0] A_SETTINGS_STATUS  = 16'h0028;
  localparam logic [15:0] A_PUBLISHED_LO     = 16'h002C;
  localparam logic [15:0] A_PUBLISHED_HI     = 16'h0030;
  localparam logic [15:0] A_STATUS           = 16'h0034;
  localparam logic [15:0] A_FAULT_STICKY     = 16'h0038;
  localparam logic [15:0] A_FAULT_COUNT      = 16'h003C;
  localparam logic [15:0] A_FRAMES_COMMITTED = 16'h0040;
  localparam logic [15:0] A_FRAMES_ENCODED   = 16'h0044;
  localparam logic [15:0] A_FREQ_WINDOW      = 16'h0048;
  localparam logic [15:0] A_FREQ_MEASURED    = 16'h004C;
  localparam logic [15:0] A_BAL_PEAK_01      = 16'h0050;
  localparam logic [15:0] A_BAL_PEAK_23      = 16'h0054;
  localparam logic [15:0] A_EBUF_PEAK_01     = 16'h0058;
  localparam logic [15:0] A_EBUF_PEAK_23     = 16'h005C;
  localparam logic [15:0] A_PEAK_CLEAR       = 16'h0060;
  localparam logic [15:0] A_CF_PEAK          = 16'h0064;

  localparam logic [31:0] ID_VALUE      = 32'h5342_4453;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam int          RESET_DELAY   = 256;

  // BUS DECODE
  logic trace_hit;
  logic local_req;
  logic write_cycle;
  logic read_cycle;

  assign trace_hit   = reg_addr[15:8] == 8'h01 && reg_addr[1:0] == 2'b00;
  assign local_req   = reg_req && !trace_hit;
  assign write_cycle = local_req && reg_we;
  assign read_cycle  = local_req && !reg_we;

  function automatic logic is_write(input logic [15:0] address);
    return write_cycle && reg_addr == address;
  endfunction

  // SHADOW SETTINGS
  logic [11:0] shadow_width;
  logic [11:0] shadow_height;
  logic        shadow_chroma;
  logic [3:0]  shadow_bpp;
  logic [11:0] shadow_slice;
  logic [1:0]  shadow_rc_set;
  logic [1:0]  control;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      shadow_width  <= 12'd3840;
      shadow_height <= 12'd2160;
      shadow_chroma <= 1'b0;
      shadow_bpp    <= 4'd8;
      shadow_slice  <= 12'd0;
      shadow_rc_set <= 2'd0;
      control       <= 2'b00;
      freq_window   <= {16'd6182, 16'd5900};
    end else begin
      if (is_write(A_FRAME_WIDTH))  shadow_width  <= reg_wdata[11:0];
      if (is_write(A_FRAME_HEIGHT)) shadow_height <= reg_wdata[11:0];
      if (is_write(A_FORMAT)) begin
        shadow_chroma <= reg_wdata[0];
        shadow_bpp    <= reg_wdata[11:8];
      end
      if (is_write(A_SLICE_HEIGHT)) shadow_slice  <= reg_wdata[11:0];
      if (is_write(A_RC_SET))       shadow_rc_set <= reg_wdata[1:0];
      if (is_write(A_CONTROL))      control       <= reg_wdata[1:0];
      if (is_write(A_FREQ_WINDOW))  freq_window   <= reg_wdata;
    end
  end

  assign capture_enable = control[0];
  assign trace_enable   = control[1];

  // COMMIT
  // The check works on a copy taken at the commit, and the new set is published
  // only when it ends, so a capture arming in the commit cycle takes the old set.
  // A commit while the check runs is ignored and flagged, so the copy under
  // check is never replaced. The check flags are held here from the done cycle,
  // so they change at the same edge as the refusal bit and the count.
  logic        check_done;
  logic        check_busy;
  logic        width_bad, height_bad, slice_bad, bpp_bad;
  logic        check_failed;
  logic [3:0]  check_flags;            // SETTINGS_STATUS bits 5 to 2
  logic        commit_refused;
  logic        commit_ignored;
  logic [15:0] commits_accepted;
  desc_t       candidate;
  logic        commit_write;
  logic        commit_start;

  assign commit_write = is_write(A_SETTINGS_COMMIT) && reg_wdata[0];
  assign commit_start = commit_write && !check_busy;
  assign check_failed = width_bad || height_bad || slice_bad || bpp_bad;

  settings_check u_check (
    .clk          (clk),
    .rst_n        (rst_por_n),
    .start        (commit_start),
    .width        (shadow_width),
    .height       (shadow_height),
    .chroma       (shadow_chroma),
    .bpp          (shadow_bpp),
    .slice_height (shadow_slice),
    .set_index    (shadow_rc_set),
    .busy         (check_busy),
    .done         (check_done),
    .width_bad    (width_bad),
    .height_bad   (height_bad),
    .slice_bad    (slice_bad),
    .bpp_bad      (bpp_bad)
  );

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      candidate <= '0;
    end else if (commit_start) begin
      candidate.frame_number <= '0;
      candidate.width        <= shadow_width;
      candidate.height       <= shadow_height;
      candidate.slice_height <= (shadow_slice == '0) ? shadow_height : shadow_slice;
      candidate.chroma       <= shadow_chroma;
      candidate.bpp          <= shadow_bpp;
      candidate.rc_set       <= shadow_rc_set;
      candidate.reserved     <= '0;
    end
  end

  // The power-on set is published at reset, so a set is always in force. A
  // flop with nothing but a reset value was dropped by the synthesis front end.
  assign published_valid = 1'b1;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      published        <= '{frame_number: 16'd0, width: 12'd3840, height: 12'd2160,
                            slice_height: 12'd2160, chroma: 1'b0, bpp: 4'd8,
                            rc_set: 2'd0, reserved: 5'd0};
      check_flags      <= '0;
      commit_ignored   <= 1'b0;
      commits_accepted <= '0;
    end else begin
      if (commit_write)
        commit_ignored <= check_busy;

      if (check_done) begin
        check_flags <= {bpp_bad, slice_bad, height_bad, width_bad};
        if (!check_failed) begin
          published        <= candidate;
          commits_accepted <= commits_accepted + 16'd1;
        end
      end
    end
  end

  assign commit_refused = |check_flags;

  // FAULTS AND COUNTERS
  // FAULT_COUNT takes the bridge's frame_dropped pulse, one for every capture
  // that started and lost its slot without a commit, whatever fault ended it.
  logic [10:0] fault_sticky;
  logic [10:0] fault_set;
  logic [15:0] fault_count;
  logic [31:0] frames_encoded;

  assign fault_set = {host_fault_timeout, host_fault_crc, link_fault_overflow,
                      core_fault_ebuf_overflow, core_fault_request_short, bridge_fault_set};

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      fault_sticky   <= '0;
      fault_count    <= '0;
      frames_encoded <= '0;
    end else begin
      // a hardware set in the cycle of the clearing write wins
      fault_sticky <= (fault_sticky & ~(is_write(A_FAULT_STICKY) ? reg_wdata[10:0] : 11'd0))
                    | fault_set;

      // a read returns the count before this cycle's event, which stays counted
      if (read_cycle && reg_addr == A_FAULT_COUNT)
        fault_count <= {15'd0, bridge_frame_dropped};
      else if (bridge_frame_dropped && fault_count != '1)
        fault_count <= fault_count + 16'd1;

      if (core_frame_done) frames_encoded <= frames_encoded + 32'd1;
    end
  end

  // SOFT RESETS AND PEAK CLEAR
  // Resets leave RESET_DELAY cycles after the write, so the reply to the write is
  // out of the bridge before a USB reset. Bits of one write leave together.
  logic [4:0] reset_pending;
  logic [8:0] reset_wait;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      reset_pending <= '0;
      reset_wait    <= '0;
      soft_reset    <= '0;
      peak_clear    <= 1'b0;
    end else begin
      soft_reset <= '0;
      peak_clear <= is_write(A_PEAK_CLEAR) && reg_wdata[0];

      if (is_write(A_SOFT_RESET) && reg_wdata[4:0] != '0) begin
        reset_pending <= reset_pending | reg_wdata[4:0];
        reset_wait    <= 9'(RESET_DELAY);
      end else if (reset_wait > 9'd1) begin
        reset_wait <= reset_wait - 9'd1;
      end else if (reset_wait == 9'd1) begin
        reset_wait    <= '0;
        soft_reset    <= reset_pending;
        reset_pending <= '0;
      end
    end
  end

  // READ MUX
  logic [31:0] status_word;
  logic [31:0] settings_status;
  logic [31:0] read_value;
  logic        mapped;

  assign status_word     = {21'd0, bridge_status[10], link_idle, bridge_status[8:1], pll_locked};
  assign settings_status = {commits_accepted, 9'd0, commit_ignored, check_flags, commit_refused,
                            published_valid};

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (reg_addr)
      A_ID:               read_value = ID_VALUE;
      A_VERSION:          read_value = VERSION_VALUE;
      A_CONTROL:          read_value = {30'd0, control};
      A_SOFT_RESET:       ;
      A_FRAME_WIDTH:      read_value = {20'd0, shadow_width};
      A_FRAME_HEIGHT:     read_value = {20'd0, shadow_height};
      A_FORMAT:           read_value = {20'd0, shadow_bpp, 7'd0, shadow_chroma};
      A_SLICE_HEIGHT:     read_value = {20'd0, shadow_slice};
      A_RC_SET:           read_value = {30'd0, shadow_rc_set};
      A_SETTINGS_COMMIT:  ;
      A_SETTINGS_STATUS:  read_value = settings_status;
      A_PUBLISHED_LO:     read_value = published[31:0];
      A_PUBLISHED_HI:     read_value = published[63:32];
      A_STATUS:           read_value = status_word;
      A_FAULT_STICKY:     read_value = {21'd0, fault_sticky};
      A_FAULT_COUNT:      read_value = {16'd0, fault_count};
      A_FRAMES_COMMITTED: read_value = frames_committed;
      A_FRAMES_ENCODED:   read_value = frames_encoded;
      A_FREQ_WINDOW:      read_value = freq_window;
      A_FREQ_MEASURED:    read_value = {16'd0, freq_measured};
      A_BAL_PEAK_01:      read_value = {bal_peak[1], bal_peak[0]};
      A_BAL_PEAK_23:      read_value = {bal_peak[3], bal_peak[2]};
      A_EBUF_PEAK_01:     read_value = {ebuf_peak[1], ebuf_peak[0]};
      A_EBUF_PEAK_23:     read_value = {ebuf_peak[3], ebuf_peak[2]};
      A_PEAK_CLEAR:       ;
      A_CF_PEAK:          read_value = {22'd0, cf_peak};
      default:            mapped = 1'b0;
    endcase
  end

  // ANSWER
  // Local registers answer in the next cycle. The trace window is passed through
  // and answered by the trace unit itself.
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        local_err;

  always_ff @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      local_ack   <= 1'b0;
      local_rdata <= '0;
      local_err   <= 1'b0;
    end else begin
      local_ack   <= local_req;
      local_rdata <= (read_cycle && mapped) ? read_value : '0;
      local_err   <= local_req && !mapped;
    end
  end

  assign trace_req   = reg_req && trace_hit;
  assign trace_we    = reg_we;
  assign trace_addr  = {2'b00, reg_addr[7:2]};
  assign trace_wdata = reg_wdata;

  assign reg_ack   = local_ack || trace_ack;
  assign reg_rdata = local_ack ? local_rdata : trace_rdata;
  assign reg_err   = local_ack && local_err;

endmodule
