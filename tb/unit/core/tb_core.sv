// Frame files through the readout ports of dsc_core to the link FIFO port.
module tb_core;
  import dsc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // SETTINGS
  int    width, height, slice_height, bpp, chroma, rc, frames, seed;
  int    gap_permille, full_permille, abort_at, reset_at, timeout;
  int    check_at, check_delay;
  string check_cut;
  string frame_base, out_path;

  // DUT
  logic [3:0]       rd_valid = '0;
  logic [3:0][21:0] rd_data = '0;
  logic [3:0]       rd_pop;
  logic             desc_req = 1'b0;
  desc_t            desc = '0;
  logic             desc_ack, frame_done;
  logic             abort = 1'b0;
  logic             lf_wr, lf_sop, lf_eop, lf_drop;
  logic             lf_full = 1'b0;
  logic             peak_clear = 1'b0;
  logic [63:0]      lf_data;
  logic [3:0][15:0] bal_peak, ebuf_peak;
  logic             fault_request_short, fault_ebuf_overflow, busy;
  logic [63:0]      probes;

  dsc_core u_dut (
    .clk (clk), .rst_n (rst_n),
    .rd_valid (rd_valid), .rd_data (rd_data), .rd_pop (rd_pop),
    .desc_req (desc_req), .desc (desc), .desc_ack (desc_ack), .frame_done (frame_done),
    .abort (abort),
    .lf_wr (lf_wr), .lf_data (lf_data), .lf_sop (lf_sop), .lf_eop (lf_eop), .lf_drop (lf_drop),
    .lf_full (lf_full), .lf_drained (1'b1),
    .bal_peak (bal_peak), .ebuf_peak (ebuf_peak), .peak_clear (peak_clear),
    .fault_request_short (fault_request_short), .fault_ebuf_overflow (fault_ebuf_overflow),
    .busy (busy), .probes (probes)
  );

  // READOUT FIFOS
  logic [21:0] fifo [4][$];
  int          pixels_taken = 0;      // enabled clocks with pixel valid, from the probes

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      if (rd_pop[s]) begin
        if (!rd_valid[s]) $display("pop of an empty readout FIFO %0d", s);
        else void'(fifo[s].pop_front());
      end
    if (probes[4]) pixels_taken++;
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      rd_valid[s] = fifo[s].size() != 0 && $urandom_range(999) >= gap_permille;
      rd_data[s]  = (fifo[s].size() != 0) ? fifo[s][0] : 22'd0;
    end
    lf_full = $urandom_range(999) < full_permille;
  end

  // LINK FIFO SIDE
  // Whole packets are written out. A packet cut with drop is counted and skipped.
  int          out_fd;
  logic [63:0] packet [$];
  int          drops = 0;
  int          errors = 0;
  int          faults = 0;
  int          done_count = 0;
  logic        last_was_frame_end = 1'b0;
  logic [15:0] last_frame_number = '0;

  always @(posedge clk) begin
    if (lf_wr) begin
      if (lf_sop != (packet.size() == 0)) begin
        if (errors < 5) $display("sop %b at packet word %0d", lf_sop, packet.size());
        errors++;
      end
      packet.push_back(lf_data);
      last_was_frame_end = 1'b0;
      if (lf_eop) begin
        if (lf_drop) begin
          drops++;
        end else begin
          foreach (packet[i]) $fdisplay(out_fd, "%016h", packet[i]);
          last_was_frame_end = packet[0][35];
          last_frame_number  = packet[0][63:48];
        end
        packet.delete();
      end
    end
    if (frame_done) begin
      done_count++;
      if (!last_was_frame_end || packet.size() != 0) begin
        $display("frame_done before the last packet of the frame was written");
        errors++;
      end
    end
    if (rst_n && (fault_request_short || fault_ebuf_overflow)) faults++;
  end

  // FRAME SOURCE
  task automatic load_frame(input int n);
    int    fd, w, h, pixel;
    string magic;
    fd = $fopen($sformatf("%s%0d.sbf", frame_base, n), "r");
    if (fd == 0 || $fscanf(fd, "%s %d %d\n", magic, w, h) != 3) begin
      $display("cannot read frame %0d", n);
      errors++;
      return;
    end
    for (int y = 0; y < h; y++)
      for (int x = 0; x < w; x++) begin
        int s, col;
        void'($fscanf(fd, "%h\n", pixel));
        s   = x / (w / 4);
        col = x % (w / 4);
        fifo[s].push_back({y == 0 && col == 0, col == 0, 20'(pixel)});
      end
    $fclose(fd);
  endtask

  task automatic send_descriptor(input int n);
    desc              = '0;
    desc.frame_number = 16'(n);
    desc.width        = 12'(width);
    desc.height       = 12'(height);
    desc.slice_height = 12'(slice_height);
    desc.chroma       = chroma[0];
    desc.bpp          = 4'(bpp);
    desc.rc_set       = 2'(rc);
    desc_req          = 1'b1;
    while (!desc_ack) @(negedge clk);
    desc_req = 1'b0;
  endtask

  int cycles = 0;
  int peaks [4][2];
  always @(posedge clk) cycles++;

  // CUT BETWEEN THE END TOKEN AND THE CHECKSUM WORD
  // Slice 0's lane is watched through its token and word kind. The cut waits
  // for the check_at'th clock that issues an end token, then for check_delay
  // more enabled clocks. A reset at delay 1 lands before the checksum is
  // loaded into held and at delay 2 before it is written. An abort reaches
  // the lane's clear one clock after it is taken.
  task automatic wait_cut_point(input int pixels);
    int seen;
    if (check_at == 0) begin
      while (pixels_taken < pixels && cycles < timeout) @(negedge clk);
      return;
    end
    seen = 0;
    while (seen < check_at && cycles < timeout) begin
      @(negedge clk);
      seen += int'(u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.issue
                   && u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.token_end);
    end
    for (int d = 0; d < check_delay && cycles < timeout; ) begin
      @(negedge clk);
      d += int'(u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.en);
    end
    $display("cut %s at end token %0d of slice 0 plus %0d enabled clocks: word kind %s valid %b, en %b", check_cut,
             check_at, check_delay, u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.word_kind.name(),
             u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.word_valid,
             u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.en);
    if (check_cut == "abort")
      fork
        begin
          @(posedge clk iff u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.clear);
          $display("lane clear with word kind %s valid %b, en %b",
                   u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.word_kind.name(),
                   u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.word_valid,
                   u_dut.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.en);
        end
      join_none
  endtask

  initial begin
    if (!$value$plusargs("width=%d", width)) width = 384;
    if (!$value$plusargs("height=%d", height)) height = 8;
    if (!$value$plusargs("slice_height=%d", slice_height)) slice_height = height;
    if (!$value$plusargs("bpp=%d", bpp)) bpp = 8;
    if (!$value$plusargs("chroma=%d", chroma)) chroma = 0;
    if (!$value$plusargs("rc=%d", rc)) rc = 0;
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap_permille=%d", gap_permille)) gap_permille = 200;
    if (!$value$plusargs("full_permille=%d", full_permille)) full_permille = 300;
    if (!$value$plusargs("abort_at=%d", abort_at)) abort_at = -1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 4000000;
    if (!$value$plusargs("check_at=%d", check_at)) check_at = 0;
    if (!$value$plusargs("check_delay=%d", check_delay)) check_delay = 0;
    if (!$value$plusargs("check_cut=%s", check_cut)) check_cut = "";
    if (check_cut == "abort") abort_at = 0;
    if (check_cut == "reset") reset_at = 0;
    if (!$value$plusargs("frame=%s", frame_base)) frame_base = "frame";
    if (!$value$plusargs("out=%s", out_path)) out_path = "out.sbp";
    void'($urandom(seed));

    out_fd = $fopen(out_path, "w");
    $fdisplay(out_fd, "SBP1");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int f = 0; f < frames; f++) begin
      int done_before;
      done_before = done_count;
      load_frame(f);
      send_descriptor(f);

      // Frame 0 is cut after abort_at pixels when asked. Up to 40 of its
      // words stay in each readout FIFO, so the core must drop them.
      if (f == 0 && abort_at >= 0) begin
        wait_cut_point(abort_at);
        abort = 1'b1;
        @(negedge clk) abort = 1'b0;
        for (int s = 0; s < 4; s++) begin
          int keep;
          keep = $urandom_range(40);
          while (fifo[s].size() > keep) void'(fifo[s].pop_back());
        end
        repeat (300) @(negedge clk);
        if (done_count != done_before) begin
          $display("frame_done reported for a cut frame");
          errors++;
        end
        pixels_taken = 0;
        continue;
      end

      // Frame 0 is cut by a core reset after reset_at pixels. The next
      // descriptor is offered in the first clock after the reset ends.
      if (f == 0 && reset_at >= 0) begin
        wait_cut_point(reset_at);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        packet.delete();
        for (int s = 0; s < 4; s++) begin
          int keep;
          keep = $urandom_range(40);
          while (fifo[s].size() > keep) void'(fifo[s].pop_back());
        end
        rst_n = 1'b1;
        if (done_count != done_before) begin
          $display("frame_done reported for a frame cut by reset");
          errors++;
        end
        pixels_taken = 0;
        continue;
      end

      while (done_count == done_before && cycles < timeout) @(negedge clk);
      pixels_taken = 0;
    end

    // The peaks must clear once the core is idle.
    repeat (20) @(negedge clk);
    for (int s = 0; s < 4; s++) peaks[s] = '{int'(bal_peak[s]), int'(ebuf_peak[s])};
    peak_clear = 1'b1;
    @(negedge clk) peak_clear = 1'b0;
    repeat (5) @(negedge clk);
    for (int s = 0; s < 4; s++)
      if (bal_peak[s] != 0 || ebuf_peak[s] != 0) begin
        $display("peaks of slice %0d not cleared", s);
        errors++;
      end
    $fclose(out_fd);
    $display("cycles %0d errors %0d faults %0d frame_done %0d drops %0d busy %b",
             cycles, errors, faults, done_count, drops, busy);
    for (int s = 0; s < 4; s++)
      $display("slice %0d bal_peak %0d ebuf_peak %0d", s, peaks[s][0], peaks[s][1]);
    if (cycles >= timeout) $display("timeout");
    $finish;
  end

endmodule
