// Video capture: raster checks, arming and 20-bit pixel packing into the capture FIFO.
module video_capture
  import dsc_pkg::*;
  import bridge_pkg::*;
#(
  parameter int IN_DELAY = 0              // DELAYG steps on every bus pin
) (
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
  output logic [1:0]          fifo_wr,        // even and odd FIFO of the pair
  output logic [CF_WIDTH-1:0] fifo_data,
  input  logic [1:0]          fifo_almost_full,
  output logic [3:0]          fault,          // one-cycle pulses, FAULT_* order
  output logic                armed,
  output logic                active,
  output logic                starting        // active rises at the end of this clock
);

  // PAD REGISTERS
  logic [39:0] pad_data;
  logic        pad_hs, pad_vs, pad_de;

  io_in_reg #(.WIDTH(43), .DELAY(IN_DELAY)) u_pads (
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
  logic [10:0] line_last;                    // clocks per active line, less one
  logic [8:0]  segment_reload;               // words per slice line, less one
  logic [10:0] pixel_left;                   // clocks of the line still to come
  logic        line_complete;                // pixel_left has reached zero
  logic [11:0] lines_left;
  logic        lines_done;
  logic        line_final;                   // the line in progress is the last one
  logic        line_start_seen;
  logic [23:0] word_count;

  wire ready = capture_enable && settings_valid;

  // Words per slice line less one, W/4 pixels of 20 bits
  function automatic logic [8:0] segment_less_one(input logic [11:0] width);
    return 9'(({2'b00, width, 2'b00} + {4'b0000, width} - 16'd64) >> 6);
  endfunction

  // The fall of the last line's vid_de completes the frame in its own clock,
  // so a vid_vs registered with it ends the frame cleanly.
  wire lines_complete = lines_done || (de_fall && line_final);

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
      if (vs_rise && state == CAPTURE && !lines_complete) error[FAULT_COUNT] = 1'b1;
      if (de_run && line_complete)                     error[FAULT_LENGTH] = 1'b1;
      if (de_fall && !line_complete)                   error[FAULT_LENGTH] = 1'b1;
    end
  end

  // PACKER
  // The fill runs through 0, 40, 16, 56, 32, 8, 48 and 24 bits and is held
  // one-hot (bit p for 8p bits), so every bit of the next pack and of the
  // word is an AND-OR of phase flops and data flops, and the pixel only
  // enables the registers. Bits of pack_bits at and above the fill are never
  // read and are left undefined.
  logic [7:0]  pack_phase;
  logic        pack_full;                    // fill of 24 bits or more
  logic [55:0] pack_bits;
  logic [55:0] pack_load;                    // pack_bits after this pixel
  logic [63:0] pack_word;                    // word completed by this pixel
  logic [39:0] pixel_pair;

  // Pixel {y, c} takes 20 bits, the left pixel in the lower half
  assign pixel_pair = {pixel_data[29:20], pixel_data[39:30], pixel_data[9:0], pixel_data[19:10]};

  for (genvar i = 0; i < 56; i++) begin : g_pack_load
    logic [7:0] term;

    for (genvar p = 0; p < 8; p++) begin : g_phase
      if (p < 3 && i < 8 * p) begin : g_held
        assign term[p] = pack_phase[p] && pack_bits[i];
      end else if (p < 3 && i < 8 * p + 40) begin : g_pair
        assign term[p] = pack_phase[p] && pixel_pair[i - 8 * p];
      end else if (p >= 3 && i < 8 * p - 24) begin : g_rest
        assign term[p] = pack_phase[p] && pixel_pair[64 - 8 * p + i];
      end else begin : g_none
        assign term[p] = 1'b0;
      end
    end

    assign pack_load[i] = |term;
  end

  for (genvar j = 0; j < 64; j++) begin : g_pack_word
    logic [7:0] term;
    logic [7:0] from_pair;
    logic       held;

    for (genvar p = 0; p < 8; p++) begin : g_phase
      if (p >= 3 && j >= 8 * p) begin : g_pair
        assign from_pair[p] = pack_phase[p];
        assign term[p]      = pack_phase[p] && pixel_pair[j - 8 * p];
      end else begin : g_none
        assign from_pair[p] = 1'b0;
        assign term[p]      = 1'b0;
      end
    end

    if (j < 56) begin : g_held
      assign held = pack_bits[j];
    end else begin : g_none
      assign held = 1'b0;
    end

    assign pack_word[j] = |term || (held && from_pair == '0);
  end

  // A frame with an error is dropped whole, so the packer does not wait for the checks
  wire pixel_in = de_now && (state == CAPTURE || first_pixel);
  wire word_out = pixel_in && pack_full;

  // SLICE OF EACH WORD
  logic [1:0] slice;
  logic [8:0] segment_left;                  // words of the slice line after this one
  logic       segment_last;                  // this word is the last of its slice line

  // CHECK STAGE
  // The checks and the word candidates of a pixel are registered here, and the
  // write choice, the abort and the fault pulse are made from these flops one
  // clock later. The state has not left the frame in the clock after a fault,
  // so what that clock registers is discarded (stale).
  wire end_of_frame = vs_rise && state == CAPTURE && lines_complete;

  logic [3:0]  check_error;
  logic        check_failed;
  logic        check_eof;                    // EOF with clean checks
  logic        check_fs;
  logic        check_ready;
  logic        check_desc;                   // DESC with clean checks
  logic        check_data;
  logic [1:0]  check_slice;
  logic [63:0] check_bits;
  logic [23:0] check_count;
  logic        stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_error  <= '0;
      check_failed <= 1'b0;
      check_eof    <= 1'b0;
      check_fs     <= 1'b0;
      check_ready  <= 1'b0;
      check_desc   <= 1'b0;
      check_data   <= 1'b0;
      check_slice  <= '0;
      check_bits   <= '0;
      check_count  <= '0;
    end else begin
      check_error  <= error;
      check_failed <= error != '0;
      check_eof    <= end_of_frame && error == '0;
      check_fs     <= vs_rise;
      check_ready  <= ready;
      check_desc   <= first_pixel && !vs_rise && error == '0;
      check_data   <= word_out && !vs_rise;
      check_slice  <= slice;
      check_bits   <= pack_word;
      check_count  <= word_count;
    end
  end

  // FIFO WRITE CHOICE
  // At most one word a cycle wants the FIFO. A marker that finds it full is
  // dropped, and a lost descriptor or EOF turns into an overflow abort. The
  // data word completed by a failing pixel is still written, because the
  // abort drops the frame whole.
  wire take_eof  = check_eof && !stale;
  wire take_fs   = check_fs && !take_eof;
  wire take_desc = check_desc && !stale;
  wire take_data = check_data && !stale;

  logic     want_write;
  cf_word_t want_word;

  assign want_write = take_eof || take_fs || take_desc || take_data;

  always_comb begin
    want_word = '0;
    if (take_eof) begin
      want_word.kind = CF_EOF;
      want_word.info = {2'b00, tag};
      want_word.data = {40'd0, check_count};
    end else if (take_fs) begin
      want_word.kind = CF_FS;
      want_word.info = {3'b000, check_ready};
    end else if (take_desc) begin
      want_word.kind = CF_DESC;
      want_word.info = {2'b00, tag};
      want_word.data = frame;
    end else begin
      want_word.kind = CF_DATA;
      want_word.info = {2'b00, check_slice};
      want_word.data = check_bits;
    end
  end

  // Only the registered almost-full flags of the pair are read here. Words
  // alternate between the two FIFOs, starting at the even one after reset.
  logic fifo_odd;

  wire fifo_blocked = fifo_almost_full != 2'b00;
  wire fifo_write   = want_write && !fifo_blocked;

  wire overflow = fifo_blocked && (take_eof || take_desc || take_data);
  wire [3:0] frame_fault = (stale ? 4'b0 : check_error) | (overflow ? 4'b1 << FAULT_OVERFLOW : 4'b0);
  wire frame_abort = overflow || (check_failed && !stale);

  // A frame start in the failing clock or in this one asks again at once.
  wire restart = (check_fs && check_ready && !de_rise) || (vs_rise && ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stale <= 1'b0;
    else        stale <= frame_abort;
  end

  // Registered, because both cross into clk_core as STATUS bits. An abort
  // masks them, so the clock a failed first pixel spends in CAPTURE is never seen.
  // starting is taken at the same edge as active, because a vid reset can
  // clear active again before the next one.
  assign starting = state == CAPTURE && !frame_abort && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed  <= 1'b0;
      active <= 1'b0;
    end else begin
      armed  <= state == ARMED && !frame_abort;
      active <= state == CAPTURE && !frame_abort;
    end
  end

  // FRAME CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      frame           <= '0;
      tag             <= '0;
      line_last       <= '0;
      segment_reload  <= '0;
      pixel_left      <= '0;
      lines_left      <= '0;
      lines_done      <= 1'b0;
      line_final      <= 1'b0;
      line_start_seen <= 1'b0;
      word_count      <= '0;
      pack_bits       <= '0;
      pack_phase      <= 8'd1;
      pack_full       <= 1'b0;
      fifo_wr         <= '0;
      fifo_odd        <= 1'b0;
      fifo_data       <= '0;
      line_complete   <= 1'b0;
      fault           <= '0;
      abort           <= 1'b0;
      abort_tag       <= '0;
    end else begin
      fifo_wr      <= {fifo_write && fifo_odd, fifo_write && !fifo_odd};
      fifo_odd     <= fifo_odd ^ fifo_write;
      if (want_write)
        fifo_data <= want_word;
      fault <= '0;
      abort <= 1'b0;

      // line tracking
      // Both counts run down, so the compares see a flop and no carry chain.
      if (hs_rise)
        line_start_seen <= 1'b1;
      if (de_rise) begin
        pixel_left      <= line_last;
        line_complete   <= line_last == '0;
        line_start_seen <= 1'b0;
      end else if (de_run) begin
        pixel_left    <= pixel_left - 11'd1;
        line_complete <= pixel_left == 11'd1;
      end
      if (de_fall && state == CAPTURE) begin
        lines_left <= lines_left - 12'd1;
        line_final <= lines_left == 12'd2;
        if (line_final)
          lines_done <= 1'b1;
      end

      // packing
      if (pixel_in) begin
        pack_bits  <= pack_load;
        pack_phase <= {pack_phase[2:0], pack_phase[7:3]};
        pack_full  <= pack_phase[0] || pack_phase[1] || pack_phase[2] || pack_phase[6] || pack_phase[7];
      end
      if (word_out)
        word_count <= word_count + 24'd1;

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

      // abort, a clock after the failing pixel
      if (frame_abort) begin
        state         <= restart ? WAIT : IDLE;
        abort         <= 1'b1;
        abort_tag     <= tag;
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
          lines_left         <= settings.height;
          lines_done         <= 1'b0;
          line_final         <= settings.height == 12'd1;
          line_last          <= settings.width[11:1] - 11'd1;
          segment_reload     <= segment_less_one(settings.width);
          pack_phase         <= 8'd1;
          pack_full          <= 1'b0;
        end else begin
          abort         <= 1'b1;
          abort_tag     <= arm_tag;
        end
      end
    end
  end

  // The last word of a slice line is known a word ahead, so word_out only
  // selects between flops. The count runs down from a reload value that the
  // ARM writes, because the adder and compare of an upward count in front of
  // segment_last was the worst clk_vid path. The first pixel can come in the
  // clock after the ARM, so the reload is loaded there directly. A slice line
  // has at least 30 words over the legal widths, so a line never starts on
  // its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice          <= '0;
      segment_left   <= '0;
      segment_last   <= 1'b0;
    end else begin
      if (de_rise) begin
        slice        <= '0;
        segment_left <= segment_reload;
        segment_last <= 1'b0;
      end else if (word_out) begin
        if (segment_last) begin
          slice        <= slice + 2'd1;
          segment_left <= segment_reload;
          segment_last <= 1'b0;
        end else begin
          segment_left <= segment_left - 9'd1;
          segment_last <= segment_left == 9'd1;
        end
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
