// Dual-clock first-word-fall-through FIFO with Gray pointers and an ordered flush.
module async_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 16,
  parameter int STAGES = 2,
  parameter bit OUTPUT_REG = 1'b0,  // block RAM read through its output register, one clock later
  parameter bit FULL_REG   = 1'b0,  // full flag from a flop, set a clock early on a stale read pointer
  parameter bit WRITE_REG  = 1'b0   // memory written from a register stage, pointer sent a clock later
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_level,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  output logic [$clog2(DEPTH):0] rd_level
);

  localparam int AW = $clog2(DEPTH);

  // Flush handshake. A reset on either side raises that side's flush flag; the
  // other side follows it with an ack, clears its own pointer and stays closed.
  // The flag drops once the ack is back and the peer pointer reads zero, and
  // each side re-opens when the ack has dropped again. Pointers cross with one
  // stage more than the flags, so a pointer cleared by an asynchronous reset is
  // never seen before the flag that closes the port. The peer reset itself also
  // closes each port at once through a local reset synchronizer.

  function automatic logic [AW:0] to_gray(input logic [AW:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // GRAY DECODE
  // The peer pointer is decoded in two register stages, the upper half first.
  // ABC maps the decode as a chain of one LUT per bit whatever form it is
  // written in, and nine levels did not fit a clk_vid cycle beside the
  // capture FIFO. The extra clock of pointer age can only make the FIFO look
  // fuller to the writer and emptier to the reader.
  localparam int HALF = (AW + 1) / 2;

  function automatic logic [AW:0] to_bin_upper(input logic [AW:0] gray);
    logic [AW:0] part;
    part = gray;
    for (int i = AW - 1; i >= HALF; i--) part[i] = part[i + 1] ^ gray[i];
    return part;
  endfunction

  function automatic logic [AW:0] to_bin_lower(input logic [AW:0] part);
    logic [AW:0] bin;
    bin = part;
    for (int i = HALF - 1; i >= 0; i--) bin[i] = bin[i + 1] ^ part[i];
    return bin;
  endfunction

  // WRITE SIDE
  logic [AW:0] wr_ptr;
  logic [AW:0] wr_ptr_gray;
  logic [AW:0] wr_ptr_sent;     // Gray write pointer as the read side sees it
  logic [AW:0] rd_ptr_gray_w;
  logic [AW:0] rd_ptr_w;
  logic        wr_flush;        // own flush flag
  logic        wr_flush_wait;   // waiting for the ack to drop
  logic        wr_ack;          // follows the read-side flush flag
  logic        rd_flush_w;
  logic        rd_ack_w;
  logic        rd_rst_w_n;      // read reset, asserted at once in this domain
  logic        wr_closed;
  logic        wr_push;

  // Each peer reset synchronizer takes its clear from a flop of the other
  // domain that has no other load, so the placer puts that flop beside it and
  // the crossing net stays short. The domain's own reset net spreads over
  // every flop of its side and once ran 7.2 ns to the link FIFO.
  logic rd_rst_copy_n;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) rd_rst_copy_n <= 1'b0;
    else           rd_rst_copy_n <= 1'b1;

  reset_sync u_rd_rst_w (.clk(wr_clk), .arst_n(rd_rst_copy_n), .rst_n(rd_rst_w_n));

  // The local flush flags are collected in one flop from their next values,
  // so the closed flag is a single LUT of three flops and stays short on the
  // push and pointer enables. wr_hold equals wr_flush, wr_flush_wait and
  // wr_ack together in every clock.
  logic wr_hold;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_hold <= 1'b1;
    else wr_hold <= wr_flush || (wr_flush_wait && rd_ack_w) || rd_flush_w;
  end

  always_comb wr_closed = wr_hold || rd_flush_w || !rd_rst_w_n;

`ifdef SIMULATION
  // The check reads the reset as data, on purpose
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge wr_clk)
    if (wr_rst_n && wr_hold != (wr_flush || wr_flush_wait || wr_ack))
      $error("async_fifo: wr_hold differs from the flush flags");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // The converted peer pointer is registered, which takes the Gray decode off
  // the full flag and the level. An older pointer can only make the FIFO look
  // fuller, never emptier.
  logic [AW:0] rd_ptr_part_w;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_part_w <= '0;
      rd_ptr_w      <= '0;
    end else begin
      rd_ptr_part_w <= to_bin_upper(rd_ptr_gray_w);
      rd_ptr_w      <= to_bin_lower(rd_ptr_part_w);
    end
  end

  // With FULL_REG the flag is worked out for the pointer after this clock,
  // against this clock's peer pointer, so the push into the block RAM waits
  // on one flop instead of the pointer compare.
  logic [AW:0] wr_ptr_step;     // wr_ptr + 1
  logic        wr_full_next;    // full after this clock, FULL_REG only
  wire  [AW:0] rd_ptr_far = {!rd_ptr_w[AW], rd_ptr_w[AW-1:0]};
  wire         ptr_full   = FULL_REG ? wr_full_next : wr_ptr == rd_ptr_far;

  assign wr_level = wr_closed ? '0 : wr_ptr - rd_ptr_w;
  assign wr_full  = wr_closed || ptr_full;
  assign wr_push  = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr        <= '0;
      wr_ptr_step   <= (AW+1)'(1);
      wr_ptr_gray   <= '0;
      wr_full_next  <= 1'b0;
      wr_flush      <= 1'b1;
      wr_flush_wait <= 1'b0;
      wr_ack        <= 1'b0;
    end else begin
      wr_ack <= rd_flush_w;

      if (wr_flush && rd_ack_w && rd_ptr_gray_w == '0) begin
        wr_flush      <= 1'b0;
        wr_flush_wait <= 1'b1;
      end else if (wr_flush_wait && !rd_ack_w) begin
        wr_flush_wait <= 1'b0;
      end

      if (rd_flush_w || wr_ack) begin
        wr_ptr       <= '0;
        wr_ptr_step  <= (AW+1)'(1);
        wr_ptr_gray  <= '0;
        wr_full_next <= 1'b0;
      end else begin
        if (wr_push) begin
          wr_ptr      <= wr_ptr_step;
          wr_ptr_step <= wr_ptr_step + 1'b1;
          wr_ptr_gray <= to_gray(wr_ptr_step);
        end
        wr_full_next <= FULL_REG && (wr_push ? wr_ptr_step == rd_ptr_far : wr_ptr == rd_ptr_far);
      end
    end
  end

  // WRITE STAGE
  // With WRITE_REG the memory takes its write enable, address and data from
  // flops, so the push stays among the pointer flops instead of running to
  // the block RAM and back. The word reaches the memory a clock after the
  // push, and the pointer is sent with it, so the read side never sees a
  // pointer ahead of the memory.
  logic             ram_wr_en;
  logic [AW-1:0]    ram_wr_addr;
  logic [WIDTH-1:0] ram_wr_data;

  generate
    if (WRITE_REG) begin : g_write_reg
      always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
          ram_wr_en   <= 1'b0;
          wr_ptr_sent <= '0;
        end else begin
          ram_wr_en   <= wr_push;
          wr_ptr_sent <= rd_flush_w || wr_ack ? '0 : wr_ptr_gray;
        end
      end

      always_ff @(posedge wr_clk) begin
        ram_wr_addr <= wr_ptr[AW-1:0];
        ram_wr_data <= wr_data;
      end
    end else begin : g_write_direct
      assign ram_wr_en   = wr_push;
      assign ram_wr_addr = wr_ptr[AW-1:0];
      assign ram_wr_data = wr_data;
      assign wr_ptr_sent = wr_ptr_gray;
    end
  endgenerate

  // READ SIDE
  logic [AW:0] rd_ptr;
  logic [AW:0] rd_ptr_gray;
  logic [AW:0] wr_ptr_gray_r;
  logic [AW:0] wr_ptr_r;
  logic        rd_flush;
  logic        rd_flush_wait;
  logic        rd_ack;          // follows the write-side flush flag
  logic        wr_flush_r;
  logic        wr_ack_r;
  logic        wr_rst_r_n;      // write reset, asserted at once in this domain
  logic        rd_closed;
  logic        out_valid;       // output word present
  logic        latch_valid;     // word in the block RAM read latch, OUTPUT_REG only
  logic        advance;         // read latch to output register, OUTPUT_REG only
  logic        load_out;
  logic        fetch;
  logic        ptr_differ;      // a word in memory, from the write pointer one cycle back
  logic [AW:0] rd_ptr_gray_next1;

  logic wr_rst_copy_n;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_rst_copy_n <= 1'b0;
    else           wr_rst_copy_n <= 1'b1;

  reset_sync u_wr_rst_r (.clk(rd_clk), .arst_n(wr_rst_copy_n), .rst_n(wr_rst_r_n));

  // The read port closes from one flop, so the peer reset synchronizer drives
  // only a reset pin and stays off the fetch and pointer enables. The flop takes
  // last cycle's flags, which is early enough because every flag that closes an
  // open port rises with a reset that has already set it.
  logic rd_closed_rst_n;

  assign rd_closed_rst_n = rd_rst_n && wr_rst_r_n;

  always_ff @(posedge rd_clk or negedge rd_closed_rst_n) begin
    if (!rd_closed_rst_n) rd_closed <= 1'b1;
    else rd_closed <= rd_flush || rd_flush_wait || wr_flush_r || rd_ack;
  end

  logic [AW:0] wr_ptr_part_r;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_ptr_part_r <= '0;
      wr_ptr_r      <= '0;
    end else begin
      wr_ptr_part_r <= to_bin_upper(wr_ptr_gray_r);
      wr_ptr_r      <= to_bin_lower(wr_ptr_part_r);
    end
  end

  // With OUTPUT_REG a word passes the read latch and then the output register,
  // each with its own enable, so the output still falls through.
  assign advance  = OUTPUT_REG && !rd_closed && latch_valid && (!out_valid || rd_en);
  assign fetch    = !rd_closed && ptr_differ && (OUTPUT_REG ? !latch_valid || advance : !out_valid || rd_en);
  assign load_out = OUTPUT_REG ? advance : fetch;
  assign rd_empty = rd_closed || !out_valid;
  assign rd_level = rd_closed ? '0 : wr_ptr_r - rd_ptr + {{AW{1'b0}}, out_valid} + {{AW{1'b0}}, latch_valid};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr            <= '0;
      rd_ptr_gray       <= '0;
      rd_ptr_gray_next1 <= to_gray(1);
      ptr_differ        <= 1'b0;
      rd_flush          <= 1'b1;
      rd_flush_wait <= 1'b0;
      rd_ack        <= 1'b0;
      out_valid     <= 1'b0;
      latch_valid   <= 1'b0;
    end else begin
      rd_ack <= wr_flush_r;

      if (rd_flush && wr_ack_r && wr_ptr_gray_r == '0) begin
        rd_flush      <= 1'b0;
        rd_flush_wait <= 1'b1;
      end else if (rd_flush_wait && !wr_ack_r) begin
        rd_flush_wait <= 1'b0;
      end

      // Not-empty is registered from the read pointer after this cycle. It sees
      // the write pointer one cycle late, which can only delay a word.
      if (wr_flush_r || rd_ack) begin
        rd_ptr            <= '0;
        rd_ptr_gray       <= '0;
        rd_ptr_gray_next1 <= to_gray(1);
        ptr_differ        <= 1'b0;
        out_valid         <= 1'b0;
        latch_valid       <= 1'b0;
      end else begin
        if (fetch) begin
          rd_ptr            <= rd_ptr + 1'b1;
          rd_ptr_gray       <= rd_ptr_gray_next1;
          rd_ptr_gray_next1 <= to_gray(rd_ptr + (AW+1)'(2));
          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray_next1;
        end else begin
          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray;
        end

        if (load_out)                out_valid <= 1'b1;
        else if (rd_closed || rd_en) out_valid <= 1'b0;

        if (fetch)                       latch_valid <= OUTPUT_REG;
        else if (advance || rd_closed)   latch_valid <= 1'b0;
      end
    end
  end

`ifdef SIMULATION
  // A fetch of the entry still waiting in the write stage
  if (WRITE_REG) begin : g_write_check
    always_ff @(posedge rd_clk)
      if (fetch && ram_wr_en && ram_wr_addr == rd_ptr[AW-1:0])
        $error("async_fifo: read of entry %0d before its write", ram_wr_addr);
  end
`endif

  // CROSSINGS
  sync_bit #(.STAGES(STAGES)) u_rd_flush_w (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_flush), .q(rd_flush_w));
  sync_bit #(.STAGES(STAGES)) u_rd_ack_w (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_ack), .q(rd_ack_w));
  sync_bit #(.STAGES(STAGES)) u_wr_flush_r (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_flush), .q(wr_flush_r));
  sync_bit #(.STAGES(STAGES)) u_wr_ack_r (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_ack), .q(wr_ack_r));

  for (genvar b = 0; b <= AW; b++) begin : g_ptr_sync
    sync_bit #(.STAGES(STAGES + 1)) u_rd_ptr (
      .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_ptr_gray[b]), .q(rd_ptr_gray_w[b]));
    sync_bit #(.STAGES(STAGES + 1)) u_wr_ptr (
      .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_ptr_sent[b]), .q(wr_ptr_gray_r[b]));
  end

  // STORAGE
  // Small FIFOs sit in LUT RAM with a fabric output register, larger ones and
  // every FIFO with OUTPUT_REG in block RAM.
  generate
    if (DEPTH * WIDTH <= 512 && !OUTPUT_REG) begin : g_lutram
      (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

      always_ff @(posedge wr_clk) begin
        if (ram_wr_en) mem[ram_wr_addr] <= ram_wr_data;
      end

      always_ff @(posedge rd_clk) begin
        if (fetch) rd_data <= mem[rd_ptr[AW-1:0]];
      end
    end else begin : g_block
      // With OUTPUT_REG the read latch is enabled whenever it is free or moving
      // on (advance), not only on a fetch, so the block RAM clock enable is a
      // function of four flops, because the block can be placed far from the
      // reader. A word read into a free latch without a fetch is never marked
      // valid.
      logic latch_en;

      assign latch_en = OUTPUT_REG ? !latch_valid || (!rd_closed && (!out_valid || rd_en)) : fetch;

      ram_dp2c #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(OUTPUT_REG)) u_ram (
        .wr_clk   (wr_clk),
        .wr_en    (ram_wr_en),
        .wr_addr  (ram_wr_addr),
        .wr_data  (ram_wr_data),
        .rd_clk   (rd_clk),
        .rd_en    (latch_en),
        .rd_out_en(advance),
        .rd_addr  (rd_ptr[AW-1:0]),
        .rd_data  (rd_data)
      );
    end
  endgenerate

endmodule
