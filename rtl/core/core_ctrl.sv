// Frame handoff, core-wide enable, readout pops, flush and abort for the compression core.
module core_ctrl
  import dsc_pkg::*;
#(
  parameter int SETTLE_CYCLES = 16,
  parameter int DRAIN_CYCLES  = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       rd_valid,
  input  logic [3:0][21:0] rd_data,
  output logic [3:0]       rd_pop,

  input  logic             desc_req,
  input  desc_t            desc,
  output logic             desc_ack,
  output logic             frame_done,
  /* verilator lint_off SYMRSVDWORD */  // port name fixed by the core interface
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */

  input  logic [3:0]       eb_room,
  input  logic             frame_sent,
  input  logic             frame_last,
  input  logic             closing,
  input  logic             lf_drained,      // the link FIFO holds no word and no end mark

  output desc_t            cfg,
  output logic [7:0]       chunk_words,
  output logic             en,
  output logic             pix_valid,
  output logic [3:0][21:0] pix,             // {sof, sol, y, c} per slice
  output logic             clear,
  output logic             start,
  output logic             cut,

  output logic [2:0]       state_probe,
  output logic             sync_error,
  output logic             busy
);

  typedef enum logic [2:0] {IDLE, SETTLE, RUN, FLUSH, DRAIN, TAIL} state_t;

  state_t      state;
  state_t      state_next;
  logic [8:0]  count;
  logic        started;        // first pixel of the frame taken by the encoders
  logic        sent;
  logic        left_one;       // one pixel per slice left in the frame
  logic [9:0]  column;
  logic [11:0] row;
  logic [9:0]  slice_width;
  logic [7:0]  groups_per_line;

  // DERIVED SETTINGS
  // W is a multiple of 192, so W/8 is a multiple of 3 and the reciprocal
  // multiply by 171/512 is exact over the legal widths.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */  // only the quotient bits are used
    logic [17:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    product         = 18'(cfg.width[11:3]) * 18'd171;
    groups_per_line = product[16:9];
    slice_width     = cfg.width[11:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) chunk_words <= '0;
    else if (cfg.bpp == 4'd6) chunk_words <= groups_per_line - {2'b00, groups_per_line[7:2]};
    else chunk_words <= groups_per_line;
  end

  // PREFETCH BUFFERS
  // Each slice keeps up to two readout words in flops, and the head feeds its
  // encoder. The enable of the next clock then depends on the fill counts and
  // the readout flags alone, never on a readout word.
  logic             live;
  logic [3:0]       push;
  logic [3:0]       drop;
  logic [3:0][1:0]  fill;
  logic [3:0][1:0]  fill_next;
  logic [3:0][21:0] second;
  logic [3:0]       armed;     // sof word of this frame taken in

  // No pop while the core is in reset, and none in the clock the reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) live <= 1'b0;
    else live <= 1'b1;
  end

  // A slice takes words only while the frame runs, starting at its sof word,
  // and never more than the pixels left. Any other word that is not a sof is
  // stale, from a cut frame or from before reset, and is dropped.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic sof_in;
      sof_in  = rd_data[s][21];
      push[s] = live && rd_valid[s] && state == RUN && (armed[s] || sof_in)
             && (left_one ? fill[s] == 2'd0 : fill[s] != 2'd2);
      drop[s] = live && rd_valid[s] && !sof_in && (state != RUN || !armed[s]);
      fill_next[s] = fill[s] - 2'(pix_valid) + 2'(push[s]);
    end
  end

  assign rd_pop = push | drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill   <= '0;
      armed  <= '0;
      pix    <= '0;
      second <= '0;
    end else if (state != RUN && state != FLUSH) begin
      fill  <= '0;
      armed <= '0;
    end else begin
      fill  <= fill_next;
      armed <= armed | push;
      for (int s = 0; s < 4; s++) begin
        if (pix_valid && fill[s] == 2'd2) pix[s] <= second[s];
        else if (pix_valid || fill[s] == 2'd0) pix[s] <= rd_data[s];
        if (fill[s] - 2'(pix_valid) == 2'd1) second[s] <= rd_data[s];
      end
    end
  end

  // FRAME STATE
  logic abort_taken;

  assign abort_taken = abort && state != IDLE && state != DRAIN && state != TAIL
                    && !(state == FLUSH && (frame_last || frame_sent || sent));

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (desc_req) state_next = SETTLE;
      SETTLE:  if (count == 9'(SETTLE_CYCLES - 1)) state_next = RUN;
      RUN:     if (pix_valid && left_one) state_next = FLUSH;
      FLUSH:   if (frame_sent || sent) state_next = TAIL;
      TAIL:    if (lf_drained) state_next = IDLE;
      default: if (count >= 9'(DRAIN_CYCLES - 1) && !closing) state_next = IDLE;
    endcase
    // An abort is ignored from the clock that writes the frame's last eop
    // word, so every frame that leaves whole reports frame_done.
    // frame_done waits in TAIL until the link FIFO has sent the frame's last
    // packet, because a core reset flushes that FIFO and the slot must then
    // still hold the frame to read it again.
    if (abort_taken) state_next = DRAIN;
  end

  // ENABLE
  // en and pix_valid are flops, set for the next clock from the fill counts
  // after this clock's pops. eb_room is a clock old, which its margin covers.
  logic room;
  logic pixels_next;

  assign room        = &eb_room;
  assign pixels_next = fill_next[0] != 2'd0 && fill_next[1] != 2'd0
                    && fill_next[2] != 2'd0 && fill_next[3] != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en        <= 1'b0;
      pix_valid <= 1'b0;
      clear     <= 1'b0;
    end else begin
      pix_valid <= state_next == RUN && pixels_next && room;
      en        <= (state_next == RUN && pixels_next && room) || (state_next == FLUSH && room)
                || state_next == DRAIN;
      clear     <= state_next == SETTLE || state_next == DRAIN;
    end
  end

  assign busy        = state != IDLE;
  assign state_probe = state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      cfg        <= '0;
      count      <= '0;
      started    <= 1'b0;
      sent       <= 1'b0;
      left_one   <= 1'b0;
      column     <= '0;
      row        <= '0;
      desc_ack   <= 1'b0;
      frame_done <= 1'b0;
      start      <= 1'b0;
      cut        <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      state      <= state_next;
      desc_ack   <= 1'b0;
      frame_done <= 1'b0;
      start      <= 1'b0;
      cut        <= 1'b0;
      if (frame_sent) sent <= 1'b1;

      case (state)
        IDLE: begin
          if (desc_req) begin
            cfg        <= desc;
            desc_ack   <= 1'b1;
            count      <= '0;
            sent       <= 1'b0;
            started    <= 1'b0;
            left_one   <= 1'b0;
            column     <= '0;
            row        <= '0;
            sync_error <= 1'b0;
          end
        end

        SETTLE: begin
          count <= count + 9'd1;
          if (state_next == RUN) start <= 1'b1;
        end

        RUN: begin
          if (pix_valid) begin
            started  <= 1'b1;
            left_one <= column == slice_width - 10'd2 && row == cfg.height - 12'd1;
            for (int s = 0; s < 4; s++)
              if (pix[s][21] != !started || pix[s][20] != (column == 10'd0)) sync_error <= 1'b1;
            if (column == slice_width - 10'd1) begin
              column <= '0;
              row    <= row + 12'd1;
            end else begin
              column <= column + 10'd1;
            end
          end
        end

        TAIL: begin
          if (state_next == IDLE) frame_done <= 1'b1;
        end

        FLUSH: ;

        default: begin
          count <= count + 9'd1;
        end
      endcase

      if (abort_taken) begin
        cut   <= 1'b1;
        count <= '0;
      end
    end
  end

`ifdef SIMULATION
  // ABORT CONTRACT
  // A frame cut before a slice took its sof word leaves that word to start the
  // next frame, unless the bridge flushed the readout FIFOs with the abort. So
  // until the next descriptor, no such slice may offer a word.
  logic [3:0] untaken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) untaken <= '0;
    else if (abort_taken) untaken <= ~(armed | push);
    else if (desc_ack) untaken <= '0;
  end

  always_ff @(posedge clk)
    if (rst_n && (untaken & rd_valid) != '0)
      $error("core_ctrl: abort contract broken, readout word on slices %b of a frame cut before their first pixel",
             untaken & rd_valid);
`endif

endmodule
