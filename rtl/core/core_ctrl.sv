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
  input  logic             closing,

  output desc_t            cfg,
  output logic [7:0]       chunk_words,
  output logic             en,
  output logic             pix_valid,
  output logic             clear,
  output logic             start,
  output logic             cut,

  output logic [2:0]       state_probe,
  output logic             sync_error,
  output logic             busy
);

  typedef enum logic [2:0] {IDLE, SETTLE, RUN, FLUSH, DRAIN} state_t;

  state_t      state;
  logic [8:0]  count;
  logic        started;        // first pixel of the frame popped
  logic        sent;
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

  // ENABLE AND POPS
  logic [3:0] sof;
  logic [3:0] sol;
  logic       room;
  logic       run_go;
  logic       last_pixel;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sof[s] = rd_data[s][21];
      sol[s] = rd_data[s][20];
    end
  end

  assign room       = &eb_room;
  assign run_go     = state == RUN && &rd_valid && room && (started || &sof);
  assign en         = run_go || (state == FLUSH && room) || state == DRAIN;
  assign pix_valid  = run_go;
  assign last_pixel = column == slice_width - 10'd1 && row == cfg.height - 12'd1;
  assign clear      = state == SETTLE || state == DRAIN;
  assign busy       = state != IDLE;
  assign state_probe = state;

  // Words ahead of a frame's first pixel are stale, from a cut frame or from
  // before reset, and are dropped one slice at a time.
  // No pop while the core is in reset, and none in the clock the reset ends.
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) live <= 1'b0;
    else live <= 1'b1;
  end

  always_comb begin
    if (!live) rd_pop = 4'h0;
    else if (run_go) rd_pop = 4'hF;
    else if (state == RUN && started) rd_pop = 4'h0;
    else rd_pop = rd_valid & ~sof;
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      cfg        <= '0;
      count      <= '0;
      started    <= 1'b0;
      sent       <= 1'b0;
      column     <= '0;
      row        <= '0;
      desc_ack   <= 1'b0;
      frame_done <= 1'b0;
      start      <= 1'b0;
      cut        <= 1'b0;
      sync_error <= 1'b0;
    end else begin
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
            column     <= '0;
            row        <= '0;
            sync_error <= 1'b0;
            state      <= SETTLE;
          end
        end

        SETTLE: begin
          count <= count + 9'd1;
          if (count == 9'(SETTLE_CYCLES - 1)) begin
            start <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (run_go) begin
            started <= 1'b1;
            if ((sof != {4{!started}}) || (sol != {4{column == 10'd0}})) sync_error <= 1'b1;
            if (column == slice_width - 10'd1) begin
              column <= '0;
              row    <= row + 12'd1;
            end else begin
              column <= column + 10'd1;
            end
            if (last_pixel) state <= FLUSH;
          end
        end

        FLUSH: begin
          if (frame_sent || sent) begin
            frame_done <= 1'b1;
            state      <= IDLE;
          end
        end

        default: begin
          count <= count + 9'd1;
          if (count >= 9'(DRAIN_CYCLES - 1) && !closing) state <= IDLE;
        end
      endcase

      // An abort is ignored once the frame's last packet is written, so that
      // frame still reports frame_done.
      if (abort && state != IDLE && state != DRAIN && !(state == FLUSH && (frame_sent || sent))) begin
        cut   <= 1'b1;
        count <= '0;
        state <= DRAIN;
      end
    end
  end

endmodule
