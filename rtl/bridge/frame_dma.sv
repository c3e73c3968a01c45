// Frame DMA: capture words into the slot, slot back out as four slice pixel streams.
module frame_dma
  import dsc_pkg::*;
  import bridge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                write_flush,     // vid crossing group in reset
  input  logic                read_flush,      // core crossing group in reset
  input  logic                mem_ready,

  // CAPTURE FIFO READ PORT
  input  logic                cf_valid,
  input  logic [CF_WIDTH-1:0] cf_data,
  output logic                cf_pop,

  // CAPTURE SIDE OF THE SLOT CONTROLLER
  input  logic                writing_valid,   // a slot is WRITING
  input  logic [1:0]          writing_tag,
  input  logic                writing_slot,
  output logic                marker_valid,    // FS or EOF at the FIFO head
  output logic                marker_eof,
  output logic [1:0]          marker_tag,
  output logic                marker_request,
  output logic                marker_ok,       // EOF passes the count and tag checks
  input  logic                marker_take,
  output desc_t               frame_desc,

  // READOUT SIDE OF THE SLOT CONTROLLER
  input  logic                read_start,
  input  logic                read_slot,
  input  logic [11:0]         read_frame_width,
  input  logic [11:0]         read_frame_height,
  output logic                read_done,

  // READOUT FIFO WRITE PORTS
  output logic [3:0]          ro_wr,
  output logic [3:0][21:0]    ro_data,
  input  logic [3:0]          ro_full,

  // SDRAM CONTROLLER
  output logic [3:0]          rd_req,
  output logic [3:0][12:0]    rd_row,
  output logic [3:0][8:0]     rd_col,
  input  logic [3:0]          rd_grant,
  output logic                wr_req,
  output logic [1:0]          wr_bank,
  output logic [12:0]         wr_row,
  output logic [8:0]          wr_col,
  output logic [63:0]         wr_data,
  output logic                wr_next_req,
  output logic [1:0]          wr_next_bank,
  output logic [12:0]         wr_next_row,
  input  logic                wr_grant,
  input  logic                rd_valid,
  input  logic [1:0]          rd_bank,
  input  logic [63:0]         rd_data
);

  localparam logic [SLOT_WORD_BITS-1:0] SLOT_LAST = '1;

  // Words per slice line, W/4 pixels of 20 bits
  function automatic logic [8:0] segment_of(input logic [11:0] width);
    return 9'(({1'b0, width, 2'b00} + {3'b000, width}) >> 6);
  endfunction

  // CAPTURE FIFO HEAD
  // Two registers behind the block RAM output. Its clock to output delay
  // leaves no room for the decode, and the pop must not wait for the decode.
  cf_word_t [1:0] ahead;
  logic     [1:0] ahead_count;
  cf_word_t       head;
  logic           head_valid;
  logic           head_used;

  assign cf_pop     = cf_valid && ahead_count != 2'd2;
  assign head       = ahead[0];
  assign head_valid = ahead_count != '0;

  // WRITE QUEUE
  // Three entries, so the pop never waits on a grant in the same cycle and
  // the controller always sees the entry behind the head.
  typedef struct packed {
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  col;
    logic [63:0] data;
  } write_t;

  write_t [2:0] queue;
  logic   [1:0] queue_count;
  logic         queue_grant;

  assign queue_grant  = wr_grant;
  assign wr_req       = queue_count != '0;
  assign wr_bank      = queue[0].bank;
  assign wr_row       = queue[0].row;
  assign wr_col       = queue[0].col;
  assign wr_data      = queue[0].data;
  assign wr_next_req  = queue_count >= 2'd2;
  assign wr_next_bank = queue[1].bank;
  assign wr_next_row  = queue[1].row;

  // WRITE FRAME STATE
  logic                               in_frame;
  logic [1:0]                         frame_tag;
  logic                               clamped;
  logic                               frame_slot;
  logic [3:0][SLOT_WORD_BITS-1:0]     write_word;
  logic [23:0]                        write_count;
  logic [20:0]                        slice_words;     // expected words per slice
  logic                               write_sizing;

  // The frame ends as soon as its slot stops being WRITING under its tag
  wire slot_owned = in_frame && writing_valid && writing_tag == frame_tag;

  // The push works from last clock's ownership and slot-end flags to keep the
  // decode short. A word pushed in the clock the slot was freed lands in a
  // FREE slot, which holds nothing.
  logic       owned;
  logic [3:0] slot_end;                        // next word of the slice would leave the slot

  wire       head_data  = head_valid && head.kind == CF_DATA;
  wire       head_desc  = head_valid && head.kind == CF_DESC;
  wire [1:0] head_slice = head.info[1:0];

  wire push = mem_ready && head_data && owned && in_frame && queue_count != 2'd3;
  wire drop = mem_ready && ((head_data && !(owned && in_frame)) || head_desc);

  // A marker waits one clock at the head, so the count check on it can be
  // taken from a register.
  logic head_settled;
  logic count_ok;

  assign marker_valid   = mem_ready && head_valid && head_settled && queue_count == '0 &&
                          (head.kind == CF_FS || head.kind == CF_EOF);
  assign marker_eof     = head.kind == CF_EOF;
  assign marker_tag     = head.info[1:0];
  assign marker_request = head.info[0];
  assign head_used      = push || drop || (marker_valid && marker_take);

  // Words past the end of the slot are dropped, so the other slot is never hit
  wire [SLOT_WORD_BITS-1:0] push_word = write_word[head_slice];
  wire                      push_kept = push && !slot_end[head_slice];
  wire [1:0]                push_slot = queue_count - {1'b0, queue_grant};

  write_t push_entry;

  always_comb begin
    push_entry.bank = head_slice;
    push_entry.row  = {frame_slot, push_word[SLOT_WORD_BITS-1:COL_BITS]};
    push_entry.col  = push_word[COL_BITS-1:0];
    push_entry.data = head.data;
  end

  serial_multiplier #(.A_BITS(9), .B_BITS(12)) u_write_size (
    .clk (clk), .rst_n (rst_n), .start (head_desc && mem_ready && !write_flush),
    .a (segment_of(head.data[47:36])), .b (head.data[35:24]),
    .product (slice_words), .busy (write_sizing)
  );

  // The count must match both capture's own count and the descriptor
  assign marker_ok = slot_owned && marker_tag == frame_tag && !clamped && count_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead         <= '0;
      ahead_count   <= '0;
      queue         <= '0;
      queue_count   <= '0;
      in_frame      <= 1'b0;
      frame_tag     <= '0;
      clamped       <= 1'b0;
      frame_slot    <= 1'b0;
      write_word    <= '0;
      write_count   <= '0;
      frame_desc    <= '0;
      owned         <= 1'b0;
      slot_end      <= '0;
      head_settled  <= 1'b0;
      count_ok      <= 1'b0;
    end else if (write_flush) begin
      owned       <= 1'b0;
      ahead_count <= '0;
      queue_count <= '0;
      in_frame    <= 1'b0;
    end else begin
      owned        <= slot_owned;
      head_settled <= head_valid && !head_used;
      count_ok     <= !write_sizing && write_count == head.data[23:0] &&
                      write_count == {1'b0, slice_words, 2'b00};

      // head buffer
      if (head_used)
        ahead[0] <= ahead[1];
      if (cf_pop)
        ahead[ahead_count - {1'b0, head_used}] <= cf_word_t'(cf_data);
      ahead_count <= ahead_count + 2'(cf_pop) - 2'(head_used);

      // queue
      if (queue_grant) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (push_kept)
        queue[push_slot] <= push_entry;
      queue_count <= queue_count + 2'(push_kept) - 2'(queue_grant);

      // address walk
      if (push) begin
        write_count <= write_count + 24'd1;
        if (push_kept) begin
          write_word[head_slice] <= push_word + 1'b1;
          slot_end[head_slice]   <= push_word == SLOT_LAST - 1'b1;
        end
        else
          clamped <= 1'b1;
      end

      // lost ownership, queued words of the frame are not written
      if (in_frame && !slot_owned) begin
        in_frame    <= 1'b0;
        queue_count <= '0;
      end

      // descriptor word opens the frame
      if (head_desc && mem_ready) begin
        in_frame <= 1'b0;
        if (writing_valid && head.info[1:0] == writing_tag) begin
          in_frame      <= 1'b1;
          owned         <= 1'b1;
          frame_tag     <= writing_tag;
          frame_slot    <= writing_slot;
          frame_desc    <= desc_t'(head.data);
          clamped       <= 1'b0;
          write_word    <= '0;
          slot_end      <= '0;
          write_count   <= '0;
        end
      end

      if (marker_valid && marker_take && marker_eof)
        in_frame <= 1'b0;
    end
  end

  // READ STATE
  logic                           read_slot_held;
  logic                           reading;
  logic [11:0]                    read_height;
  logic [9:0]                     read_width;       // pixels per slice line
  logic [SLOT_WORD_BITS-1:0]      read_words;       // words per slice
  logic                           read_sizing;
  logic [3:0][SLOT_WORD_BITS-1:0] read_word;
  logic [3:0][1:0]                reserved;         // words in flight or queued
  logic [3:0]                     slice_done;
  logic [3:0]                     words_left;       // kept in a flop, off the grant path
  logic [3:0]                     last_word;        // read_word is the last word of the slice
  logic [3:0]                     reserved_full;
  logic                           read_live;        // sized, one clock after the multiplier

  serial_multiplier #(.A_BITS(9), .B_BITS(12)) u_read_size (
    .clk (clk), .rst_n (rst_n), .start (read_start && mem_ready && !read_flush),
    .a (segment_of(read_frame_width)), .b (read_frame_height),
    .product (read_words), .busy (read_sizing)
  );

  // REQUESTS
  // A slice has at most three words in flight or queued, and a request stays
  // up until it is granted.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rd_req[s] = read_live && words_left[s] && !reserved_full[s];
      rd_row[s] = {read_slot_held, read_word[s][SLOT_WORD_BITS-1:COL_BITS]};
      rd_col[s] = read_word[s][COL_BITS-1:0];
    end
  end

  wire [3:0] read_grant = rd_grant;

  // UNPACKERS
  // Three words a slice, oldest at the bottom. A pixel is cut from the lower
  // two at a 4-bit offset, since 20 and 64 are both multiples of 4.
  logic [3:0][2:0][63:0] words;
  logic [3:0][1:0]       words_count;
  logic [3:0][3:0]       offset;                  // in units of 4 bits
  logic [3:0][9:0]       pixel_x;
  logic [3:0][11:0]      pixel_y;

  logic [3:0]            emit, consume, arrive;
  logic [3:0][4:0]       offset_next;
  logic [3:0][19:0]      pixel;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [127:0] window;
      window         = {words[s][1], words[s][0]};
      pixel[s]       = window[{1'b0, offset[s], 2'b00} +: 20];
      arrive[s]      = rd_valid && rd_bank == 2'(s) && reading;
      emit[s]        = reading && !ro_full[s] && words_count[s] != '0 &&
                       (offset[s] <= 4'd11 || words_count[s] >= 2'd2);
      offset_next[s] = {1'b0, offset[s]} + 5'd5;
      consume[s]     = emit[s] && offset_next[s][4];
      ro_wr[s]       = emit[s];
      ro_data[s]     = {pixel_x[s] == '0 && pixel_y[s] == '0, pixel_x[s] == '0, pixel[s]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      read_done      <= 1'b0;
      read_slot_held <= 1'b0;
      read_height    <= '0;
      read_width     <= '0;
      read_word      <= '0;
      words_left     <= '0;
      last_word      <= '0;
      reserved       <= '0;
      reserved_full  <= '0;
      read_live      <= 1'b0;
      slice_done     <= '0;
      words          <= '0;
      words_count    <= '0;
      offset         <= '0;
      pixel_x        <= '0;
      pixel_y        <= '0;
    end else if (read_flush) begin
      reading   <= 1'b0;
      read_done <= 1'b0;
      read_live <= 1'b0;
    end else begin
      read_done <= 1'b0;
      read_live <= reading && !read_sizing;

      for (int s = 0; s < 4; s++) begin
        // address walk
        // The last-word flag is worked out for both outcomes of the grant
        if (read_grant[s]) begin
          read_word[s] <= read_word[s] + 1'b1;
          last_word[s] <= read_word[s] + SLOT_WORD_BITS'(2) == read_words;
          if (last_word[s])
            words_left[s] <= 1'b0;
        end else begin
          last_word[s] <= read_word[s] + 1'b1 == read_words;
        end
        reserved[s]      <= reserved[s] + 2'(read_grant[s]) - 2'(consume[s]);
        reserved_full[s] <= reserved[s] + 2'(read_grant[s]) - 2'(consume[s]) == 2'd3;

        // word queue
        if (consume[s]) begin
          words[s][0] <= words[s][1];
          words[s][1] <= words[s][2];
        end
        if (arrive[s])
          words[s][words_count[s] - 2'(consume[s])] <= rd_data;
        words_count[s] <= words_count[s] + 2'(arrive[s]) - 2'(consume[s]);

        // pixel position
        if (emit[s]) begin
          offset[s] <= offset_next[s][3:0];
          if (pixel_x[s] + 10'd1 == read_width) begin
            pixel_x[s] <= '0;
            pixel_y[s] <= pixel_y[s] + 12'd1;
            if (pixel_y[s] + 12'd1 == read_height)
              slice_done[s] <= 1'b1;
          end else begin
            pixel_x[s] <= pixel_x[s] + 10'd1;
          end
        end
      end

      if (reading && slice_done == 4'hF) begin
        reading   <= 1'b0;
        read_done <= 1'b1;
      end

      if (read_start && mem_ready) begin
        reading        <= 1'b1;
        read_slot_held <= read_slot;
        read_height    <= read_frame_height;
        read_width     <= read_frame_width[11:2];
        read_word      <= '0;
        words_left     <= '1;
        reserved       <= '0;
        reserved_full  <= '0;
        slice_done     <= '0;
        words_count    <= '0;
        offset         <= '0;
        pixel_x        <= '0;
        pixel_y        <= '0;
      end
    end
  end

endmodule
