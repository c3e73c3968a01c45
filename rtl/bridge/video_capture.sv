// Video capture: raster checks, arming and 20-bit pixel packing into the capture FIFO.
module video_capture
  import dsc_pkg::*;
  import bridge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [39:0]         vid_data,
  input  logic                vid_hs,
  input  logic                vid_vs,
  input  logic                vid_de,
  input  logic                capture_enable,
  input  logic                settings_valid,
  input  desc_t               settings,
  input  logic                arm,            // one-cycle ARM message
  input  logic [1:0]          arm_tag,
  input  logic [15:0]         arm_frame_number,
  output logic                abort,          // one-cycle ABORT message
  output logic [1:0]          abort_tag,
  output logic                abort_started,  // the aborted frame had reached CAPTURE
  output logic                fifo_wr,
  output logic [CF_WIDTH-1:0] fifo_data,
  input  logic                fifo_full,
  input  logic [9:0]          fifo_level,
  output logic [3:0]          fault,          // one-cycle pulses, FAULT_* order
  output logic                armed,
  output logic                active
);

  // PAD REGISTERS
  logic [39:0] pad_data;
  logic        pad_hs, pad_vs, pad_de;

  io_in_reg #(.WIDTH(43)) u_pads (
    .clk (clk),
    .pad ({vid_de, vid_vs, vid_hs, vid_data}),
    .q   ({pad_de, pad_vs, pad_hs, pad_data})
  );

  // EDGES
  // Registered once more, so the raster checks start from flops
  logic        hs_last, vs_last, de_last;
  logic        hs_rise, vs_rise, de_rise, de_fall, de_run, de_now;
  logic [39:0] pixel_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_last    <= 1'b0;
      vs_last    <= 1'b0;
      de_last    <= 1'b0;
      hs_rise    <= 1'b0;
      vs_rise    <= 1'b0;
      de_rise    <= 1'b0;
      de_fall    <= 1'b0;
      de_run     <= 1'b0;
      de_now     <= 1'b0;
      pixel_data <= '0;
    end else begin
      hs_last    <= pad_hs;
      vs_last    <= pad_vs;
      de_last    <= pad_de;
      hs_rise    <= pad_hs & ~hs_last;
      vs_rise    <= pad_vs & ~vs_last;
      de_rise    <= pad_de & ~de_last;
      de_fall    <= ~pad_de & de_last;
      de_run     <= pad_de & de_last;
      de_now     <= pad_de;
      pixel_data <= pad_data;
    end
  end

  // FRAME STATE
  typedef enum logic [1:0] {IDLE, WAIT, ARMED, CAPTURE} state_t;

  state_t      state;
  desc_t       frame;
  logic [1:0]  tag;
  logic [10:0] half_width;                   // clocks per active line
  logic [8:0]  segment_words;                // words per slice line
  logic [10:0] pixel_clock;
  logic        line_complete;                // pixel_clock has reached half_width
  logic [11:0] line;
  logic        lines_done;
  logic        line_start_seen;
  logic [23:0] word_count;

  wire ready = capture_enable && settings_valid;

  // Words per slice line, W/4 pixels of 20 bits
  function automatic logic [8:0] segment_of(input logic [11:0] width);
    return 9'(({1'b0, width, 2'b00} + {3'b000, width}) >> 6);
  endfunction

  // Registered, because both cross into clk_core as STATUS bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed  <= 1'b0;
      active <= 1'b0;
    end else begin
      armed  <= state == ARMED;
      active <= state == CAPTURE;
    end
  end

  // RASTER CHECKS
  wire in_frame = state == ARMED || state == CAPTURE;
  wire first_pixel = state == ARMED && de_rise;

  logic [3:0] error;

  always_comb begin
    error = '0;
    if (in_frame) begin
      if (vs_rise && (de_now || state == ARMED))       error[FAULT_ORDER]  = 1'b1;
      if (hs_rise && de_now)                           error[FAULT_ORDER]  = 1'b1;
      if (de_rise && !line_start_seen)                 error[FAULT_ORDER]  = 1'b1;
      if (de_rise && lines_done)                       error[FAULT_COUNT]  = 1'b1;
      if (vs_rise && state == CAPTURE && !lines_done)  error[FAULT_COUNT]  = 1'b1;
      if (de_run && line_complete)                     error[FAULT_LENGTH] = 1'b1;
      if (de_fall && !line_complete)                   error[FAULT_LENGTH] = 1'b1;
    end
  end

  // PACKER
  logic [103:0] pack_bits;
  logic [6:0]   pack_fill;
  logic [103:0] pack_next;
  logic [39:0]  pixel_pair;

  // Pixel {y, c} takes 20 bits, the left pixel in the lower half
  assign pixel_pair = {pixel_data[29:20], pixel_data[39:30], pixel_data[9:0], pixel_data[19:10]};
  // The fill is always a multiple of 8 below 64
  assign pack_next  = pack_bits | ({64'd0, pixel_pair} << {pack_fill[5:3], 3'b000});

  // A frame with an error is dropped whole, so the packer does not wait for the checks
  wire pixel_in = de_now && (state == CAPTURE || first_pixel);
  wire word_out = pixel_in && pack_fill >= 7'd24;

  // SLICE OF EACH WORD
  logic [1:0] slice;
  logic [8:0] segment_word;

  // FIFO WRITE CHOICE
  // At most one word a cycle wants the FIFO. A marker that finds it full is
  // dropped; a lost descriptor or EOF turns into an overflow abort.
  logic          want_write;
  cf_word_t      want_word;
  logic          want_is_data;

  wire end_of_frame = vs_rise && state == CAPTURE && lines_done && error == '0;

  always_comb begin
    want_write   = 1'b0;
    want_is_data = 1'b0;
    want_word    = '0;
    if (end_of_frame) begin
      want_write     = 1'b1;
      want_word.kind = CF_EOF;
      want_word.info = {2'b00, tag};
      want_word.data = {40'd0, word_count};
    end else if (vs_rise) begin
      want_write     = 1'b1;
      want_word.kind = CF_FS;
      want_word.info = {3'b000, ready};
    end else if (first_pixel && error == '0) begin
      want_write     = 1'b1;
      want_word.kind = CF_DESC;
      want_word.info = {2'b00, tag};
      want_word.data = frame;
    end else if (word_out) begin
      want_write     = 1'b1;
      want_is_data   = 1'b1;
      want_word.kind = CF_DATA;
      want_word.info = {2'b00, slice};
      want_word.data = pack_next[63:0];
    end
  end

  // The FIFO counts as full twelve words early. Its level passes a register
  // before the compare, because the level is a Gray decode and a subtraction
  // inside the FIFO.
  logic       fifo_blocked;
  logic       full_seen;
  logic [9:0] level_seen;

  wire lost_marker = want_write && fifo_blocked && !want_is_data &&
                     (want_word.kind == CF_EOF || want_word.kind == CF_DESC);
  wire overflow    = want_write && fifo_blocked && want_is_data;
  wire [3:0] frame_fault = error | ((overflow || lost_marker) ? 4'b1 << FAULT_OVERFLOW : 4'b0);

  // FRAME CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      frame           <= '0;
      tag             <= '0;
      half_width      <= '0;
      segment_words   <= '0;
      pixel_clock     <= '0;
      line            <= '0;
      lines_done      <= 1'b0;
      line_start_seen <= 1'b0;
      word_count      <= '0;
      pack_bits       <= '0;
      pack_fill       <= '0;
      fifo_wr         <= 1'b0;
      fifo_data       <= '0;
      fifo_blocked    <= 1'b1;
      full_seen       <= 1'b1;
      level_seen      <= '0;
      line_complete   <= 1'b0;
      fault           <= '0;
      abort           <= 1'b0;
      abort_tag       <= '0;
      abort_started   <= 1'b0;
    end else begin
      fifo_wr      <= want_write && !fifo_blocked;
      full_seen    <= fifo_full;
      level_seen   <= fifo_level;
      fifo_blocked <= full_seen || level_seen >= 10'd500;
      if (want_write)
        fifo_data <= want_word;
      fault <= '0;
      abort <= 1'b0;

      // line tracking
      if (hs_rise)
        line_start_seen <= 1'b1;
      if (de_rise) begin
        pixel_clock     <= 11'd1;
        line_complete   <= half_width == 11'd1;
        line_start_seen <= 1'b0;
      end else if (de_run) begin
        pixel_clock   <= pixel_clock + 11'd1;
        line_complete <= pixel_clock + 11'd1 == half_width;
      end
      if (de_fall && state == CAPTURE) begin
        line <= line + 12'd1;
        if (line + 12'd1 == frame.height)
          lines_done <= 1'b1;
      end

      // packing
      if (pixel_in) begin
        if (word_out) begin
          pack_bits  <= pack_next >> 64;
          pack_fill  <= pack_fill - 7'd24;
          word_count <= word_count + 24'd1;
        end else begin
          pack_bits <= pack_next;
          pack_fill <= pack_fill + 7'd40;
        end
      end

      // state
      case (state)
        IDLE: begin
          if (vs_rise && ready)
            state <= WAIT;
        end
        WAIT: begin
          if (de_rise || (vs_rise && !ready))
            state <= IDLE;
        end
        ARMED: begin
          if (first_pixel) begin
            state       <= CAPTURE;
            word_count  <= '0;
          end
        end
        CAPTURE: begin
          if (end_of_frame)
            state <= IDLE;
        end
      endcase

      // abort, then a frame start in the same cycle asks again
      if (in_frame && frame_fault != '0) begin
        state         <= (vs_rise && ready) ? WAIT : IDLE;
        abort         <= 1'b1;
        abort_tag     <= tag;
        abort_started <= state == CAPTURE;
        fault         <= frame_fault;
      end

      // ARM message
      if (arm) begin
        if (state == WAIT && !de_rise) begin
          state              <= ARMED;
          tag                <= arm_tag;
          frame              <= settings;
          frame.frame_number <= arm_frame_number;
          if (settings.slice_height == '0)
            frame.slice_height <= settings.height;
          line               <= '0;
          lines_done         <= 1'b0;
          half_width         <= settings.width[11:1];
          segment_words      <= segment_of(settings.width);
          pack_bits          <= '0;
          pack_fill          <= '0;
        end else begin
          abort         <= 1'b1;
          abort_tag     <= arm_tag;
          abort_started <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice        <= '0;
      segment_word <= '0;
    end else if (de_rise) begin
      slice        <= '0;
      segment_word <= '0;
    end else if (word_out) begin
      if (segment_word + 9'd1 == segment_words) begin
        slice        <= slice + 2'd1;
        segment_word <= '0;
      end else begin
        segment_word <= segment_word + 9'd1;
      end
    end
  end

`ifdef SIMULATION
  // Only one grant is ever outstanding
  always_ff @(posedge clk)
    if (arm && (state == ARMED || state == CAPTURE))
      $error("video_capture: ARM in state %s", state.name());
`endif

endmodule
