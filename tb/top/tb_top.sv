`timescale 1ps/1fs
module tb_top;
  import tb_pkg::*;

  // BOARD CLOCK AND RESET
  real     osc_mhz = 25.0;
  realtime osc_start = 0.0;
  longint  osc_half_cycles = 0;
  logic    clk_osc = 1'b0;
  logic    rst_n = 1'b1;

  always begin
    realtime target;
    osc_half_cycles++;
    target = osc_start + osc_half_cycles * (1.0e6 / osc_mhz / 2.0);
    if (target > $realtime) #(target - $realtime);
    clk_osc = ~clk_osc;
  end

  // DEVICE PINS
  logic        vid_clk, vid_hs, vid_vs, vid_de;
  logic [39:0] vid_data;
  logic [1:0]  sd_clk;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [7:0]  sd_dqm;
  wire  [63:0] sd_dq;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  wire  [7:0]  usb_data;
  logic [3:0]  lvds_data;
  logic        lvds_clk;
  logic [3:0]  status_led;

  swingbridge_top dut (
    .clk_osc(clk_osc), .rst_n(rst_n),
    .vid_clk(vid_clk), .vid_data(vid_data), .vid_hs(vid_hs), .vid_vs(vid_vs), .vid_de(vid_de),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm), .sd_dq(sd_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .lvds_data(lvds_data), .lvds_clk(lvds_clk), .status_led(status_led));

  // MODELS
  logic in_reset = 1'b0;

  video_source video (.vid_clk(vid_clk), .vid_data(vid_data), .vid_hs(vid_hs), .vid_vs(vid_vs), .vid_de(vid_de));

  // The FPGA pads have no delay in simulation, so the board adds the assumed output clock to pad and
  // flight time of the read capture budget to every line into the parts. Read data comes back one
  // flight time later inside the part model. A scenario can set each delay by plusarg (ps) to sit at
  // one end of the SDRAM I/O budget, and clock_gen takes the clk_sdram phase from +sdram_phase_ps.
  // +sdram_share_gap_ns sets the shortest time the SDRAM model allows between a WRITE and a READ.
  localparam realtime SDRAM_OUT_DELAY = 4500.0;
  realtime board_clock_ps   = SDRAM_OUT_DELAY;
  realtime board_command_ps = SDRAM_OUT_DELAY;
  realtime board_write_ps   = SDRAM_OUT_DELAY;
  realtime board_read_ps    = 500.0;
  realtime share_gap_ns     = 1000.0;

  initial begin
    void'($value$plusargs("board_clock_ps=%f", board_clock_ps));
    void'($value$plusargs("board_command_ps=%f", board_command_ps));
    void'($value$plusargs("board_write_ps=%f", board_write_ps));
    void'($value$plusargs("board_read_ps=%f", board_read_ps));
    sdram.set_dq_delays(board_write_ps, board_read_ps);
    if ($value$plusargs("sdram_share_gap_ns=%f", share_gap_ns)) sdram.set_share_gap(share_gap_ns * 1.0e3);
  end
  logic [1:0]  board_sd_clk;
  logic        board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [7:0]  board_dqm;

  // Transport delays through a forked copy of the value, because an inertial delay longer than half
  // a clock period swallows the clock
  task automatic delay_clock(logic [1:0] value);
    fork begin #(board_clock_ps); board_sd_clk = value; end join_none
  endtask

  task automatic delay_command(logic [4:0] value);
    fork begin #(board_command_ps); {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n} = value; end join_none
  endtask

  task automatic delay_address(logic [22:0] value);
    fork begin #(board_command_ps); {board_ba, board_a, board_dqm} = value; end join_none
  endtask

  always @(sd_clk) delay_clock(sd_clk);
  always @(sd_cke or sd_cs_n or sd_ras_n or sd_cas_n or sd_we_n) delay_command({sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n});
  always @(sd_ba or sd_a or sd_dqm) delay_address({sd_ba, sd_a, sd_dqm});

  sdram_model #(.DQ_IN_DELAY(SDRAM_OUT_DELAY), .DQ_OUT_DELAY(500.0)) sdram (
    .sd_clk(board_sd_clk), .sd_cke(board_cke), .sd_cs_n(board_cs_n), .sd_ras_n(board_ras_n),
    .sd_cas_n(board_cas_n), .sd_we_n(board_we_n), .sd_ba(board_ba), .sd_a(board_a), .sd_dqm(board_dqm),
    .sd_dq(sd_dq), .expect_deselect(in_reset));

  usb_host host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .expect_idle_strobes(in_reset));

  lvds_receiver receiver (.lvds_data(lvds_data), .lvds_clk(lvds_clk));

  scoreboard board ();

  // PLAN INTERPRETER
  string   scenario = "tb";
  string   plan_path;
  realtime timeout_us = 20000.0;
  logic [31:0] saved_registers [int];

  task automatic power_on();
    #(1000.0);
    rst_n = 1'b0;
    receiver.quiet = 1'b1;
    #(1000.0);
    in_reset = 1'b1;
    #(2.0e6);
    in_reset = 1'b0;
    rst_n = 1'b1;
    #(1.0e6);
    receiver.quiet = 1'b0;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real limit_us);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1.0e6;
    forever begin
      host.reg_read(16'h0034, status);
      if ((status & mask) == value) return;
      if ($realtime > deadline) begin
        tb_error("tb", $sformatf("STATUS %08h after %0.1f us, wanted %08h under mask %08h", status, limit_us, value, mask));
        return;
      end
      #(2.0e6);
    end
  endtask

  // Completed frames are counted as the scoreboard takes them
  task automatic wait_frames(real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1.0e6;
    while (board.complete_frames() < board.expected_names.size() ||
           board.complete_frames() < board.complete_after_mark) begin
      if ($realtime > deadline) begin
        tb_error("tb", $sformatf("time-out after %0.1f us waiting for frames, received: %s", limit_us, board.summary()));
        return;
      end
      #(1.0e6);
      board.drain();
    end
  endtask

  task automatic wait_link_quiet(real quiet_us, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1.0e6;
    while ($realtime - receiver.last_activity < quiet_us * 1.0e6) begin
      if ($realtime > deadline) begin
        tb_error("tb", "link still sending");
        return;
      end
      #(1.0e6);
    end
  endtask

  // The reset pulse leaves 256 core cycles after the write, so the models are told before the
  // write and the SDRAM model takes 20 us to see the new initialization begin
  task automatic soft_reset(logic [4:0] bits);
    if (bits[1]) sdram.expect_reinit_pending();
    if (bits[3]) receiver.expect_reset_idle();
    host.reg_write(16'h000C, {27'b0, bits});
    board.mark_time = $realtime;
    if (bits[1]) fork
      begin
        #(20.0e6);
        sdram.expect_reinit_confirm();
      end
    join_none
  endtask

  // READOUT ABORTS
  // A mem soft reset is placed on a point of the readout by forcing the register file's reset pulse for
  // one core clock, because a host write leaves it 256 core clocks later. At eop_write and frame_sent the
  // core's abort input is forced instead. The bridge never sees that abort, and the core ignores it at
  // both points, so the frame ends with frame_done. At tail the abort input is forced, and at tail_mem a
  // mem reset is placed, in the first clock of the core's tail state (probe state 5), while the link FIFO
  // still holds packets of the frame. Both are ignored, and the frame must leave whole.
  // A released variable keeps its forced value until its driver assigns it again, so every forced pulse
  // ends with one clock forced idle.
  // frame_done follows once the link FIFO has sent the frame's last packet
  task automatic done_after_abort(string point);
    realtime deadline = $realtime + 200us;
    while (!dut.u_dsc_core.u_ctrl.frame_done && $realtime < deadline) begin
      @(negedge dut.clk_core);
      if (dut.u_dsc_core.u_ctrl.abort_taken) tb_error("tb", {"abort taken after the ", point, " clock"});
    end
    if (!dut.u_dsc_core.u_ctrl.frame_done) tb_error("tb", {"no frame_done after an abort in the ", point, " clock"});
    else tb_note("tb", $sformatf("abort in the %s clock of frame %0d ignored, frame_done given", point,
                                 dut.u_dsc_core.u_ctrl.cfg.frame_number));
  endtask

  task automatic abort_readout(string point);
    int  pixels, half;
    bit  offered;
    realtime deadline;
    @(posedge dut.u_dsc_core.u_ctrl.desc_ack);
    offered = 1'b0;
    pixels = 0;
    half = int'(dut.u_dsc_core.u_ctrl.cfg.width) * int'(dut.u_dsc_core.u_ctrl.cfg.height) / 8;
    case (point)
      "first_word": ;
      "mid_frame": while (pixels < half) begin
        @(posedge dut.clk_core);
        if (dut.u_dsc_core.u_ctrl.pix_valid) pixels++;
      end
      "last_word": wait (dut.u_dsc_core.u_ctrl.state_probe == 3'd3);
      "eop_write": begin
        @(negedge dut.clk_core iff (dut.u_dsc_core.u_packer.lf_wr && dut.u_dsc_core.u_packer.lf_eop
                                    && dut.u_dsc_core.u_packer.out_frame_last && !dut.u_dsc_core.u_packer.lf_drop));
        force dut.frame_abort = 1'b1;
        #1;
        if (dut.u_dsc_core.u_ctrl.abort_taken) tb_error("tb", "abort in the eop_write clock was taken");
        @(negedge dut.clk_core);
        force dut.frame_abort = 1'b0;
        @(negedge dut.clk_core);
        release dut.frame_abort;
        done_after_abort("eop_write");
        return;
      end
      "frame_sent": begin
        @(negedge dut.clk_core iff dut.u_dsc_core.u_ctrl.frame_sent);
        force dut.frame_abort = 1'b1;
        #1;
        if (dut.u_dsc_core.u_ctrl.abort_taken) tb_error("tb", "abort in the frame_sent clock was taken");
        @(negedge dut.clk_core);
        force dut.frame_abort = 1'b0;
        @(negedge dut.clk_core);
        release dut.frame_abort;
        done_after_abort("frame_sent");
        return;
      end
      "tail", "tail_mem": begin
        int words, left, number, encoded, clocks;
        bit received;
        @(negedge dut.clk_core iff dut.u_dsc_core.u_ctrl.state_probe == 3'd5);
        if (point == "tail") begin
          force dut.frame_abort = 1'b1;
          #1;
        end else begin
          sdram.expect_reinit_pending();
          force dut.soft_reset = 5'b00010;
          @(negedge dut.clk_core);
          force dut.soft_reset = 5'b00000;
          @(negedge dut.clk_core);
          release dut.soft_reset;
          board.mark_time = $realtime;
          fork
            begin
              #(20.0e6);
              sdram.expect_reinit_confirm();
            end
          join_none
          deadline = $realtime + 2.0e6;
          while (!dut.frame_abort && $realtime < deadline) @(negedge dut.clk_core);
          if (!dut.frame_abort) begin
            tb_error("tb", "the mem reset in the tail state gave the core no abort");
            return;
          end
        end

        // where the abort lands
        words = int'(dut.u_link_tx.data_level);
        number = int'(dut.u_dsc_core.u_ctrl.cfg.frame_number);
        board.drain();
        left = int'(dut.u_dsc_core.u_ctrl.cfg.height);
        if (board.current != null && board.current.frame_number == number && !board.current.complete)
          left -= board.current.lines;
        encoded = int'(dut.u_reg_file.frames_encoded);
        if (dut.u_dsc_core.u_ctrl.abort_taken) tb_error("tb", {"abort at ", point, " was taken"});
        if (dut.u_dsc_core.u_ctrl.state_probe != 3'd5 || words == 0)
          tb_error("tb", $sformatf("abort at %s reached the core in state %0d with %0d link FIFO words", point,
                                   dut.u_dsc_core.u_ctrl.state_probe, words));
        else
          tb_note("tb", $sformatf("abort at %s reached the core in state 5 with %0d words in the link FIFO (%0d on its read side), %0d of the %0d packets of frame %0d not yet received",
                                  point, words, dut.u_link_tx.u_data_fifo.rd_level, left,
                                  dut.u_dsc_core.u_ctrl.cfg.height, number));

        // frame_done once the link FIFO is empty, never an abort
        clocks = 0;
        deadline = $realtime + 200us;
        while (!dut.u_dsc_core.u_ctrl.frame_done && $realtime < deadline) begin
          if (dut.u_dsc_core.u_ctrl.abort_taken) tb_error("tb", {"abort taken after the ", point, " point"});
          if (dut.u_dsc_core.u_ctrl.state_probe != 3'd5) begin
            tb_error("tb", $sformatf("core left the tail state for state %0d without frame_done",
                                     dut.u_dsc_core.u_ctrl.state_probe));
            if (point == "tail") release dut.frame_abort;
            return;
          end
          @(negedge dut.clk_core);
          clocks++;
          if (point == "tail" && clocks == 1) force dut.frame_abort = 1'b0;
        end
        if (!dut.u_dsc_core.u_ctrl.frame_done) begin
          tb_error("tb", {"no frame_done after an abort at ", point});
          if (point == "tail") release dut.frame_abort;
          return;
        end
        if (dut.u_link_tx.u_data_fifo.rd_level != '0 || dut.u_link_tx.u_mark_fifo.rd_level != '0
            || dut.u_link_tx.data_level != '0 || dut.u_link_tx.mark_level != '0)
          tb_error("tb", $sformatf("frame_done with %0d words and %0d end marks in the link FIFO",
                                   dut.u_link_tx.u_data_fifo.rd_level, dut.u_link_tx.u_mark_fifo.rd_level));
        @(negedge dut.clk_core);
        if (point == "tail") release dut.frame_abort;
        if (int'(dut.u_reg_file.frames_encoded) != encoded + 1)
          tb_error("tb", $sformatf("FRAMES_ENCODED went from %0d to %0d at frame_done", encoded,
                                   dut.u_reg_file.frames_encoded));

        // the frame on the link, whole and equal to a model frame
        received = 1'b0;
        deadline = $realtime + 50.0e6;
        while (!received && $realtime < deadline) begin
          #(1.0e6);
          board.drain();
          foreach (board.frames[i])
            if (board.frames[i].frame_number == number && board.frames[i].complete
                && board.frames[i].matching.size() > 0) received = 1'b1;
        end
        if (!received) tb_error("tb", $sformatf("frame %0d not received whole after an abort at %s: %s", number,
                                               point, board.summary()));
        else tb_note("tb", $sformatf("frame %0d: frame_done %0d clocks after the abort at %s, FRAMES_ENCODED %0d, received whole",
                                     number, clocks, point, dut.u_reg_file.frames_encoded));
        return;
      end
      default: begin
        tb_error("tb", {"unknown abort point ", point});
        return;
      end
    endcase

    sdram.expect_reinit_pending();
    @(negedge dut.clk_core);
    force dut.soft_reset = 5'b00010;
    @(negedge dut.clk_core);
    force dut.soft_reset = 5'b00000;
    @(negedge dut.clk_core);
    release dut.soft_reset;
    board.mark_time = $realtime;
    fork
      begin
        #(20.0e6);
        sdram.expect_reinit_confirm();
      end
    join_none

    // The abort must reach the core at the point asked for
    deadline = $realtime + 2.0e6;
    while (!dut.u_dsc_core.u_ctrl.abort_taken && $realtime < deadline) begin
      @(posedge dut.clk_core);
      offered |= |dut.rd_valid;
    end
    if (!dut.u_dsc_core.u_ctrl.abort_taken)
      tb_error("tb", {"no abort reached the core at ", point});
    else if (point == "first_word" && (offered || dut.u_dsc_core.u_ctrl.armed != 4'h0))
      tb_error("tb", "abort at first_word came after the readout offered a word");
    else if (point == "mid_frame" && (dut.u_dsc_core.u_ctrl.state_probe != 3'd2 || dut.u_dsc_core.u_ctrl.armed != 4'hF))
      tb_error("tb", "abort at mid_frame did not land in the frame");
    else if (point == "last_word" && dut.u_dsc_core.u_ctrl.state_probe != 3'd3)
      tb_error("tb", "abort at last_word did not land in the flush");
    else
      tb_note("tb", $sformatf("abort at %s taken in core state %0d with slices armed %b, frame %0d", point,
                              dut.u_dsc_core.u_ctrl.state_probe, dut.u_dsc_core.u_ctrl.armed,
                              dut.u_dsc_core.u_ctrl.cfg.frame_number));

    // A cut frame reports no frame_done
    fork
      begin
        @(posedge dut.u_dsc_core.u_ctrl.frame_done or posedge dut.u_dsc_core.u_ctrl.desc_ack);
        if (dut.u_dsc_core.u_ctrl.frame_done) tb_error("tb", {"frame_done for the frame cut at ", point});
      end
    join_none
  endtask

  // ABORT AT A SLICE END
  // The core's abort input is forced for one core clock after slice 0's end token of a slice row of the
  // next frame, delay enabled clocks later, so the lane's clear meets the end token (delay 0), the
  // checksum load into held (1) or the checksum write (2). The bridge never sees the abort, so the
  // scenario follows it with a mem reset.
  task automatic abort_at_slice_end(int row, int delay);
    int seen, enabled;
    @(posedge dut.u_dsc_core.u_ctrl.desc_ack);
    seen = 0;
    while (seen <= row) begin
      @(negedge dut.clk_core);
      seen += int'(dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.issue
                   && dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.token_end);
    end
    enabled = 0;
    while (enabled < delay) begin
      @(negedge dut.clk_core);
      enabled += int'(dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.en);
    end
    force dut.frame_abort = 1'b1;
    #1;
    if (!dut.u_dsc_core.u_ctrl.abort_taken) tb_error("tb", $sformatf("abort at the end of slice row %0d not taken", row));
    @(negedge dut.clk_core);
    force dut.frame_abort = 1'b0;
    if (!dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.clear)
      tb_error("tb", "no lane clear in the clock after the abort");
    else
      tb_note("tb", $sformatf("abort at the end of slice row %0d plus %0d: lane clear with word kind %s valid %b en %b",
                              row, delay, dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.word_kind.name(),
                              dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.word_valid,
                              dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.en));
    @(negedge dut.clk_core);
    release dut.frame_abort;
    fork
      begin
        @(posedge dut.u_dsc_core.u_ctrl.frame_done or posedge dut.u_dsc_core.u_ctrl.desc_ack);
        if (dut.u_dsc_core.u_ctrl.frame_done) tb_error("tb", "frame_done for the frame cut at a slice end");
      end
    join_none
  endtask

  // +plant_abort cuts the first frame in its settle time without a flush, which the core's
  // abort contract check must report
  initial if ($test$plusargs("plant_abort")) begin
    @(posedge dut.u_dsc_core.u_ctrl.desc_ack);
    repeat (4) @(negedge dut.clk_core);
    force dut.frame_abort = 1'b1;
    @(negedge dut.clk_core);
    force dut.frame_abort = 1'b0;
    @(negedge dut.clk_core);
    release dut.frame_abort;
  end

  // PEAK CLEAR AGAINST A NEW PEAK
  // The clear pulse is forced for one core clock in which slice 0's encoder buffer level is above its
  // peak, so the clear and an update of that peak fall in the same clock.
  task automatic peak_clear_at_rise();
    logic [15:0] level;
    @(negedge dut.clk_core iff (dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.eb_level
                                > dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.ebuf_peak));
    force dut.peak_clear = 1'b1;
    @(negedge dut.clk_core);
    force dut.peak_clear = 1'b0;
    level = 16'(dut.u_dsc_core.g_pair[0].u_pair.u_mux.g_lane[0].u_lane.eb_level);
    if (dut.bal_peak != '0 || dut.ebuf_peak != '0)
      tb_error("tb", $sformatf("peaks %h %h after a clear in the clock of a new peak", dut.bal_peak, dut.ebuf_peak));
    @(negedge dut.clk_core);
    if (dut.ebuf_peak[0] != level)
      tb_error("tb", $sformatf("EBUF peak of slice 0 is %0d a clock after the clear, level %0d", dut.ebuf_peak[0], level));
    else tb_note("tb", $sformatf("peak clear in an update clock: all peaks 0, then slice 0 EBUF peak %0d", level));
    release dut.peak_clear;
  endtask

  // FRAME ACCOUNTING
  // A frame has started when capture sets its active flag (STATUS bit 2) in clk_vid, which can last a
  // single clk_vid cycle that no register read sees, so starts are counted from the bridge's start pulse
  // by its hierarchical name. Every started frame must end committed or counted in FAULT_COUNT, and the
  // FAULT_COUNT reads of the accounting commands are summed here because each read clears the counter.
  int frames_started = 0;
  int frames_lost = 0;
  int drops_seen = 0;
  int drops_in_core_reset = 0;
  int late_drops = 0;
  int early_vid_resets = 0;
  logic late_before = 1'b0;

  realtime start_edge = 0.0, vid_reset_edge = 0.0;

  always @(negedge vid_clk)
    if (dut.u_speed_bridge.starting_vid) begin
      frames_started++;
      @(posedge vid_clk) start_edge = $realtime;
    end

  always @(negedge dut.rst_vid_n) vid_reset_edge = $realtime;

  always @(negedge dut.clk_core)
    if (dut.frame_dropped) begin
      drops_seen++;
      if (!dut.rst_core_n) drops_in_core_reset++;
    end

  // A drop whose start pulse reached clk_mem after the slot was freed
  always @(negedge dut.clk_mem) begin
    if (dut.u_speed_bridge.dropped_mem && late_before) late_drops++;
    late_before = dut.u_speed_bridge.late;
  end

  task automatic fault_count_add(output logic [31:0] value);
    host.reg_read(16'h003C, value);
    frames_lost += int'(value[15:0]);
  endtask

  task automatic account_frames();
    logic [31:0] lost, committed;
    fault_count_add(lost);
    host.reg_read(16'h0040, committed);
    if (frames_started != int'(committed) + frames_lost)
      tb_error("tb", $sformatf("%0d frames started, FRAMES_COMMITTED %0d and FAULT_COUNT %0d in all", frames_started,
                               committed, frames_lost));
    else tb_note("tb", $sformatf("%0d frames started, %0d committed, %0d lost, %0d drop pulses", frames_started,
                                 committed, frames_lost, drops_seen));
  endtask

  // VID RESET AT THE FIRST PIXEL
  // The reset is placed from the source position, lead clk_vid clocks before the port drives the first pixel
  // of an armed frame (negative lead: after it). A host write leaves 256 core clocks later, so the register
  // file's reset pulse is forced for one core clock instead. The frame counts once if it started.
  task automatic vid_reset_near_pixel(int first_line, int first_clock, int lead);
    logic [31:0] status, lost;
    int started_before, late_before_reset, started;
    forever begin
      while (video.line_index != first_line - 2 && !video.finished) @(negedge vid_clk);
      if (video.finished) begin
        tb_error("tb", "source finished before an armed frame");
        return;
      end
      host.reg_read(16'h0034, status);
      if (status[1] && video.line_index < first_line) break;
      while (video.line_index >= first_line - 2 && video.line_index <= first_line) @(negedge vid_clk);
    end
    started_before = frames_started;
    late_before_reset = late_drops;
    while (video.line_index != first_line || video.clock_index < first_clock - lead) @(negedge vid_clk);
    @(negedge dut.clk_core);
    force dut.soft_reset = 5'b00001;
    @(negedge dut.clk_core);
    force dut.soft_reset = 5'b00000;
    @(negedge dut.clk_core);
    release dut.soft_reset;
    #(10.0e6);
    started = frames_started - started_before;
    fault_count_add(lost);
    if (lost != started)
      tb_error("tb", $sformatf("vid reset %0d clocks before the first pixel: %0d started, FAULT_COUNT %0d", lead,
                               started, lost));
    else begin
      if (started == 1 && vid_reset_edge - start_edge <= 30.0e3) early_vid_resets++;
      tb_note("tb", $sformatf("vid reset %0d clocks before the first pixel: %0d started, %0d counted, %0d late, %s %0.2f ns",
                              lead, started, lost, late_drops - late_before_reset, "reset after the last start",
                              (vid_reset_edge - start_edge) / 1.0e3));
    end
  endtask

  // RESET AFTER THE START
  // The vid or mem domain reset is asserted right after the clk_vid edge that sets capture's active flag, or
  // so many clk_vid edges later, by forcing the reset net. The loss then races the start pulse into clk_mem
  // at whatever phase the two clocks have, and the frame must count once.
  task automatic reset_after_start(string domain, int edges);
    logic [31:0] lost;
    int started_before;
    if (domain != "vid" && domain != "mem") begin
      tb_error("tb", {"unknown reset domain ", domain});
      return;
    end
    started_before = frames_started;
    @(negedge vid_clk iff dut.u_speed_bridge.starting_vid);
    if (domain == "mem") sdram.expect_reinit_pending();
    repeat (edges + 1) @(posedge vid_clk);
    #1;
    if (domain == "vid") force dut.rst_vid_n = 1'b0;
    else force dut.rst_mem_n = 1'b0;
    repeat (24) @(negedge dut.clk_mem);
    if (domain == "vid") release dut.rst_vid_n;
    else begin
      release dut.rst_mem_n;
      board.mark_time = $realtime;
      fork
        begin
          #(20.0e6);
          sdram.expect_reinit_confirm();
        end
      join_none
    end
    #(10.0e6);
    fault_count_add(lost);
    if (lost != 1 || frames_started - started_before != 1)
      tb_error("tb", $sformatf("%s reset %0d clk_vid edges after a start: %0d started, FAULT_COUNT %0d", domain, edges,
                               frames_started - started_before, lost));
    else begin
      early_vid_resets += domain == "vid";
      tb_note("tb", $sformatf("%s reset %0d clk_vid edges after a start: counted once, %0d late drops so far", domain,
                              edges, late_drops));
    end
  endtask

  // ARM AGAINST THE FIRST PIXEL
  // The ARM at capture's handshake output and the first vid_de of its frame are counted in the clk_vid
  // edges that take them, the pixel at the pad register. An ARM one edge after the pixel is taken in the
  // clock before capture sees the pixel's registered edge, and one two or more edges after it is
  // declined. After an arm_mark the offsets are kept up to the first ARM that capture can take, so a
  // scenario can show where the first frame armed after an event met its pixel. The probe starts at the
  // first arm_mark and takes frames from the next vid_vs on.
  logic    arm_probe_running = 1'b0;
  logic    arm_marked = 1'b0;
  int      arm_offsets [int];
  int      marked_offsets [$];

  function automatic void arm_record(int offset);
    arm_offsets[offset] = arm_offsets.exists(offset) ? arm_offsets[offset] + 1 : 1;
    if (arm_marked) marked_offsets.push_back(offset);
    if (offset <= 1) arm_marked = 1'b0;
  endfunction

  task automatic arm_probe();
    int   edge_index, pixel_edge, arm_waiting;
    logic vs_sampled, de_sampled, in_frame;
    edge_index = 0;
    pixel_edge = -1;
    arm_waiting = -1;
    vs_sampled = vid_vs;
    de_sampled = vid_de;
    in_frame = 1'b0;
    forever begin
      @(negedge vid_clk);
      edge_index++;
      if (vid_vs && !vs_sampled) begin
        in_frame = 1'b1;
        pixel_edge = -1;
        arm_waiting = -1;
      end
      if (in_frame && vid_de && !de_sampled && pixel_edge < 0) begin
        pixel_edge = edge_index;
        if (arm_waiting >= 0) arm_record(arm_waiting - pixel_edge);
        arm_waiting = -1;
      end
      if (in_frame && dut.u_speed_bridge.arm_vid) begin
        if (pixel_edge >= 0) arm_record(edge_index - pixel_edge);
        else arm_waiting = edge_index;
      end
      vs_sampled = vid_vs;
      de_sampled = vid_de;
    end
  endtask

  task automatic arm_mark();
    arm_marked = 1'b1;
    if (!arm_probe_running) fork arm_probe(); join_none
    arm_probe_running = 1'b1;
  endtask

  function automatic string arm_histogram();
    string text;
    text = "";
    foreach (arm_offsets[offset]) text = {text, $sformatf(" %0d:%0d", offset, arm_offsets[offset])};
    return text;
  endfunction

  task automatic expect_arm_hits(int least);
    int hits;
    string offsets;
    hits = 0;
    offsets = "";
    foreach (marked_offsets[i]) begin
      hits += marked_offsets[i] == 1;
      offsets = {offsets, $sformatf(" %0d", marked_offsets[i])};
    end
    if (hits < least)
      tb_error("tb", $sformatf("%0d marked ARMs one edge after the first pixel, at least %0d expected (offsets%s)",
                               hits, least, offsets));
    else tb_note("tb", $sformatf("%0d of %0d marked ARMs one edge after the first pixel (offsets%s), all ARMs%s",
                                 hits, marked_offsets.size(), offsets, arm_histogram()));
  endtask

  // REGISTER WATCH
  // Polled in the background until the first read outside the range
  task automatic watch_register(logic [15:0] address, logic [31:0] mask, logic [31:0] low, logic [31:0] high,
                                real interval_us);
    logic [31:0] value;
    logic        in_range;
    in_range = 1'b1;
    while (in_range) begin
      host.reg_read(address, value);
      in_range = (value & mask) >= low && (value & mask) <= high;
      if (!in_range)
        tb_error("tb", $sformatf("register %04h reads %08h while watched, %0d to %0d expected under mask %08h",
                                 address, value, low, high, mask));
      else #(interval_us * 1.0e6);
    end
  endtask

  task automatic start_watch(logic [15:0] address, logic [31:0] mask, logic [31:0] low, logic [31:0] high,
                             real interval_us);
    fork watch_register(address, mask, low, high, interval_us); join_none
  endtask

  // CORE RESET AT A PACKET END
  // The register file's core reset pulse is forced for one core clock once the receiver is words_left
  // link words short of the end of packet `packet` (counted from 0 over the good ones), because a host
  // write leaves 256 core clocks later. The reset then meets the packet's final words in the link FIFO,
  // and the frame's last eop word must already have been written.
  task automatic core_reset_in_packet(int packet, int words_left);
    int received, length;
    realtime last_eop_time, deadline;
    last_eop_time = -1.0;
    deadline = $realtime + 2000.0e6;
    fork
      forever @(negedge dut.clk_core)
        if (dut.u_dsc_core.u_packer.lf_wr && dut.u_dsc_core.u_packer.lf_eop &&
            dut.u_dsc_core.u_packer.out_frame_last && !dut.u_dsc_core.u_packer.lf_drop)
          last_eop_time = $realtime;
    join_none
    while (!(receiver.packets_good == packet && receiver.in_packet && receiver.packet_length > 0 &&
             receiver.packet_length - receiver.packet_words.size() <= words_left)) begin
      if (receiver.packets_good > packet || $realtime > deadline) begin
        tb_error("tb", $sformatf("no point %0d words before the end of packet %0d", words_left, packet));
        return;
      end
      #(1.0e3);
    end
    received = receiver.packet_words.size();
    length = receiver.packet_length;
    @(negedge dut.clk_core);
    force dut.soft_reset = 5'b00100;
    @(negedge dut.clk_core);
    force dut.soft_reset = 5'b00000;
    @(negedge dut.clk_core);
    release dut.soft_reset;
    board.mark_time = $realtime;
    if (last_eop_time < 0.0)
      tb_error("tb", $sformatf("core reset in packet %0d before the frame's last eop word was written", packet));
    else tb_note("tb", $sformatf("core reset with %0d of %0d link words of packet %0d received, %0.2f us after %s",
                                 received, length, packet, ($realtime - last_eop_time) / 1.0e6,
                                 "the last eop write"));
  endtask

  // MEM RESET AT A COMMIT
  // The mem reset is asserted right after the clk_mem edge that commits a frame, by forcing the reset net,
  // because neither a host write nor the register file's pulse can be placed on one clk_mem clock.
  task automatic mem_reset_at_commit();
    sdram.expect_reinit_pending();
    @(posedge dut.u_speed_bridge.commit_mem);
    force dut.rst_mem_n = 1'b0;
    #1;
    if (dut.u_speed_bridge.commit_mem) tb_error("tb", "the commit pulse outlived the mem reset placed on it");
    repeat (24) @(negedge dut.clk_mem);
    release dut.rst_mem_n;
    board.mark_time = $realtime;
    tb_note("tb", "mem reset asserted in the clk_mem clock of a commit");
    fork
      begin
        #(20.0e6);
        sdram.expect_reinit_confirm();
      end
    join_none
  endtask

  // PEAK CLEAR AGAINST A CF_PEAK LEVEL
  // The clear pulse is forced in the core clock in which a level higher than CF_PEAK arrives ("arrival"),
  // or in the clock after it, which is the pulse of a PEAK_CLEAR write whose request clock is the arrival
  // clock ("request"). The arrival shows only inside the bridge, so it is found by hierarchical name.
  task automatic cf_peak_clear_at_level(string point);
    logic [9:0] level, earlier;
    @(negedge dut.clk_core iff (dut.u_speed_bridge.window_update && dut.u_speed_bridge.window_core > dut.cf_peak));
    level = dut.u_speed_bridge.window_core;
    earlier = dut.cf_peak;
    if (point == "request") begin
      @(negedge dut.clk_core);
      if (dut.cf_peak != level)
        tb_error("tb", $sformatf("CF_PEAK %0d after a level %0d arrived above %0d", dut.cf_peak, level, earlier));
    end else if (point != "arrival") begin
      tb_error("tb", {"unknown CF_PEAK clear point ", point});
      return;
    end
    force dut.peak_clear = 1'b1;
    @(negedge dut.clk_core);
    force dut.peak_clear = 1'b0;
    if (dut.cf_peak != 0)
      tb_error("tb", $sformatf("CF_PEAK %0d after a clear at %s of level %0d", dut.cf_peak, point, level));
    while (!dut.u_speed_bridge.window_update) begin
      @(negedge dut.clk_core);
      if (dut.cf_peak != 0 && !dut.u_speed_bridge.window_update)
        tb_error("tb", $sformatf("CF_PEAK %0d earlier the next level after a clear at %s", dut.cf_peak, point));
    end
    level = dut.u_speed_bridge.window_core;
    @(negedge dut.clk_core);
    release dut.peak_clear;
    if (dut.cf_peak != level)
      tb_error("tb", $sformatf("CF_PEAK %0d after the next level %0d", dut.cf_peak, level));
    else tb_note("tb", $sformatf("clear at %s: CF_PEAK 0, then %0d from the next level", point, level));
  endtask

  // CF_PEAK NOT REFRESHED
  // STATUS bit 10 is compared in every core clock with the clocks counted since the last level arrived,
  // as the bridge reports it. With a level arriving in clock A, the bit must read 0 from clock A + 1 and 1
  // from clock A + 65, the first after 64 clocks without a level. The last clock of a core reset counts as
  // an arrival, and the bit reads 0 during the reset.
  int cf_stale_rises = 0;
  int cf_stale_falls = 0;

  task automatic monitor_cf_stale();
    int age, since;
    logic expected, previous;
    age = 0;
    previous = 1'b0;
    forever begin
      @(negedge dut.clk_core);
      age++;
      since = age;
      expected = age >= 65 && dut.rst_core_n;
      if (!dut.rst_core_n || dut.u_speed_bridge.window_update) age = 0;
      if (dut.bridge_status[10] != expected) begin
        tb_error("tb", $sformatf("STATUS bit 10 is %0d in core clock %0d after the last CF_PEAK level",
                                 dut.bridge_status[10], since));
        return;
      end
      if (expected && !previous) cf_stale_rises++;
      if (!expected && previous) cf_stale_falls++;
      previous = expected;
    end
  endtask

  // STATUS polled in the background for the capture and readout times
  realtime capture_first = -1.0, capture_last = -1.0, readout_first = -1.0, readout_last = -1.0;
  realtime capture_starts [$], readout_starts [$], readout_ends [$];
  logic    capture_seen = 1'b0, readout_seen = 1'b0;

  task automatic monitor_status(real interval_us);
    logic [31:0] status;
    forever begin
      host.reg_read(16'h0034, status);
      if (status[2]) begin
        if (capture_first < 0.0) capture_first = $realtime;
        capture_last = $realtime;
      end
      if (status[3]) begin
        if (readout_first < 0.0) readout_first = $realtime;
        readout_last = $realtime;
      end
      if (status[2] && !capture_seen) capture_starts.push_back($realtime);
      if (status[3] && !readout_seen) readout_starts.push_back($realtime);
      if (!status[3] && readout_seen) readout_ends.push_back($realtime);
      capture_seen = status[2];
      readout_seen = status[3];
      if (status[2] && status[3]) tb_error("tb", $sformatf("STATUS %08h shows capture and readout active together", status));
      #(interval_us * 1.0e6);
    end
  endtask

  // Capture j must start after the readout of capture j - 1 has begun, that is after its commit, and
  // every finished readout must last between the two limits
  task automatic expect_cadence(real readout_min_us, real readout_max_us);
    if (capture_starts.size() < 2 || readout_ends.size() < 1)
      tb_error("tb", $sformatf("cadence: %0d captures and %0d finished readouts seen, 2 and 1 needed",
                               capture_starts.size(), readout_ends.size()));
    for (int j = 1; j < capture_starts.size(); j++)
      if (j - 1 >= readout_starts.size() || capture_starts[j] <= readout_starts[j - 1])
        tb_error("tb", $sformatf("cadence: capture %0d at %0.1f us before the commit of capture %0d", j,
                                 capture_starts[j] / 1.0e6, j - 1));
    foreach (readout_ends[i]) begin
      realtime length_us;
      length_us = (readout_ends[i] - readout_starts[i]) / 1.0e6;
      $display("tb: readout %0d from %0.1f us for %0.1f us, capture %0d started at %0.1f us", i,
               readout_starts[i] / 1.0e6, length_us, i + 1,
               i + 1 < capture_starts.size() ? capture_starts[i + 1] / 1.0e6 : -1.0);
      if (length_us < readout_min_us || length_us > readout_max_us)
        tb_error("tb", $sformatf("cadence: readout %0d took %0.1f us, %0.1f to %0.1f us expected", i, length_us,
                                 readout_min_us, readout_max_us));
    end
  endtask

  // TRACE READOUT
  logic [63:0] trace_samples[$];
  localparam int TRACE_DEPTH = 10240;

  // Line field (probe bits 19:8) may only hold, step by one or restart at 0, and the control state is 0 to 4.
  // Between two frame starts (control state from idle to settle) the link FIFO must take exactly one frame
  // of link words, counted as lf_wr samples without lf_full.
  task automatic trace_read(string path, int frame_words);
    logic [31:0] count, index;
    int file;
    int frame_starts, words;
    host.reg_read(16'h010C, count);
    if (count != TRACE_DEPTH) begin
      tb_error("tb", $sformatf("TRACE_COUNT %0d before the readout, %0d expected", count, TRACE_DEPTH));
      return;
    end
    host.reg_write(16'h0114, 32'h0);
    trace_samples.delete();
    for (int first = 0; first < TRACE_DEPTH; first += 512) begin
      logic [15:0] addresses[$];
      logic [31:0] data[$];
      for (int i = 0; i < 512 && first + i < TRACE_DEPTH; i++) begin
        addresses.push_back(16'h0118);
        addresses.push_back(16'h011C);
      end
      host.reg_read_block(addresses, data);
      for (int i = 0; i + 1 < data.size(); i += 2) trace_samples.push_back({data[i + 1], data[i]});
    end
    host.reg_read(16'h0114, index);
    if (index != 0) tb_error("tb", $sformatf("TRACE_READ_INDEX %0d after a whole readout, 0 expected", index));

    frame_starts = 0;
    words = 0;
    foreach (trace_samples[i]) begin
      logic [11:0] line, previous;
      if (i > 0 && trace_samples[i][3:1] == 3'd1 && trace_samples[i - 1][3:1] == 3'd0) begin
        if (frame_starts > 0 && words != frame_words)
          tb_error("tb", $sformatf("trace samples before %0d hold %0d link FIFO writes for one frame, %0d expected",
                                   i, words, frame_words));
        frame_starts++;
        words = 0;
      end
      if (trace_samples[i][6] && !trace_samples[i][7]) words++;
      line = trace_samples[i][19:8];
      if (trace_samples[i][3:1] > 3'd5)
        tb_error("tb", $sformatf("trace sample %0d holds control state %0d", i, trace_samples[i][3:1]));
      if (i > 0) begin
        previous = trace_samples[i - 1][19:8];
        if (line != previous && line != previous + 12'd1 && line != 12'd0)
          tb_error("tb", $sformatf("trace sample %0d has output line %0d after %0d", i, line, previous));
      end
    end

    if (frame_starts < 2)
      tb_error("tb", $sformatf("trace readout holds %0d frame starts, a whole frame needs 2", frame_starts));

    file = $fopen(path, "w");
    if (file == 0) begin
      tb_error("tb", {"cannot write ", path});
      return;
    end
    foreach (trace_samples[i]) $fdisplay(file, "%016h", trace_samples[i]);
    $fclose(file);
    tb_note("tb", $sformatf("%0d trace samples read to %s", trace_samples.size(), path));
  endtask

  function automatic logic trace_sample_matches(int index, logic [63:0] mask, logic [63:0] value);
    if (index < 0 || index >= trace_samples.size()) begin
      tb_error("tb", $sformatf("trace sample %0d not read", index));
      return 1'b0;
    end
    return ((trace_samples[index] ^ value) & mask) == 64'h0;
  endfunction

  task automatic run_plan();
    int file;
    string line;
    string command;
    file = $fopen(plan_path, "r");
    if (file == 0) begin
      tb_error("tb", {"cannot read plan ", plan_path});
      return;
    end
    while (!$feof(file)) begin
      int fields;
      line = "";
      void'($fgets(line, file));
      command = "";
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command == "" || command.substr(0, 0) == "#") continue;
      execute(command, line);
    end
    $fclose(file);
  endtask

  task automatic execute(string command, string line);
    string word;
    int    a0, a1, a2;
    real   r0, r1;
    string s0, s1;
    logic [31:0] value;
    case (command)
      "osc": begin
        void'($sscanf(line, "%s %f", word, r0));
        osc_mhz = r0;
        osc_start = $realtime;
        osc_half_cycles = 0;
      end
      "vid_clock": begin
        void'($sscanf(line, "%s %f %f", word, r0, r1));
        video.set_frequency(r0, r1);
      end
      "vid_stop": video.stop_clock();
      "vid_start": video.start_clock();
      "power_on": power_on();
      "host_start": host.start();
      "wait_us": begin
        void'($sscanf(line, "%s %f", word, r0));
        #(r0 * 1.0e6);
      end
      "write": begin
        void'($sscanf(line, "%s %h %h", word, a0, a1));
        host.reg_write(a0[15:0], a1);
      end
      "read_expect": begin
        void'($sscanf(line, "%s %h %h %h", word, a0, a1, a2));
        host.reg_read(a0[15:0], value);
        if ((value & a2) != (a1 & a2))
          tb_error("tb", $sformatf("register %04h reads %08h, expected %08h under mask %08h", a0, value, a1, a2));
      end
      "read_range": begin
        void'($sscanf(line, "%s %h %h %h", word, a0, a1, a2));
        host.reg_read(a0[15:0], value);
        if (value < a1 || value > a2)
          tb_error("tb", $sformatf("register %04h reads %0d, expected %0d to %0d", a0, value, a1, a2));
      end
      "read_show": begin
        void'($sscanf(line, "%s %h %s", word, a0, s0));
        host.reg_read(a0[15:0], value);
        $display("TB REGISTER %s %04h = %08h (%0d)", s0, a0, value, value);
      end
      "read_unmapped": begin
        logic [7:0] status;
        void'($sscanf(line, "%s %h", word, a0));
        host.reg_read_status(a0[15:0], value, status);
        if (status != 8'h01 || value != 32'h0)
          tb_error("tb", $sformatf("unmapped %04h answers status %02h data %08h", a0, status, value));
      end
      "save": begin
        void'($sscanf(line, "%s %h", word, a0));
        host.reg_read(a0[15:0], value);
        saved_registers[a0] = value;
      end
      "compare_saved": begin
        foreach (saved_registers[address]) begin
          host.reg_read(address[15:0], value);
          if (value != saved_registers[address])
            tb_error("tb", $sformatf("register %04h changed from %08h to %08h", address, saved_registers[address], value));
        end
      end
      "wait_status": begin
        void'($sscanf(line, "%s %h %h %f", word, a0, a1, r0));
        wait_status(a0, a1, r0);
      end
      "soft_reset": begin
        void'($sscanf(line, "%s %h", word, a0));
        soft_reset(a0[4:0]);
      end
      "account_frames": account_frames();
      "expect_lost": begin
        void'($sscanf(line, "%s %d", word, a0));
        fault_count_add(value);
        if (value != a0) tb_error("tb", $sformatf("FAULT_COUNT %0d, %0d expected", value, a0));
      end
      "expect_drops_in_core_reset": begin
        void'($sscanf(line, "%s %d", word, a0));
        if (drops_in_core_reset != a0)
          tb_error("tb", $sformatf("%0d drops reached the register file during a core reset, %0d expected",
                                   drops_in_core_reset, a0));
      end
      "expect_late_drops": begin
        void'($sscanf(line, "%s %d", word, a0));
        if (late_drops < a0)
          tb_error("tb", $sformatf("%0d drops counted from a start pulse after the slot was freed, at least %0d expected",
                                   late_drops, a0));
      end
      "expect_early_vid_resets": begin
        void'($sscanf(line, "%s %d", word, a0));
        if (early_vid_resets < a0)
          tb_error("tb", $sformatf("%0d counted vid resets within 30 ns of the start, at least %0d expected",
                                   early_vid_resets, a0));
        else tb_note("tb", $sformatf("%0d counted vid resets within 30 ns of the start, %0d of them after a late start pulse",
                                     early_vid_resets, late_drops));
      end
      "vid_reset_near_pixel": begin
        void'($sscanf(line, "%s %d %d %d", word, a0, a1, a2));
        vid_reset_near_pixel(a0, a1, a2);
      end
      "mem_reset_at_commit": mem_reset_at_commit();
      "arm_mark": arm_mark();
      "watch": begin
        void'($sscanf(line, "%s %h %h %d %d %f", word, a0, value, a1, a2, r0));
        start_watch(a0[15:0], value, a1, a2, r0);
      end
      "core_reset_in_packet": begin
        void'($sscanf(line, "%s %d %d", word, a0, a1));
        core_reset_in_packet(a0, a1);
      end
      "expect_arm_hits": begin
        void'($sscanf(line, "%s %d", word, a0));
        expect_arm_hits(a0);
      end
      "reset_after_start": begin
        void'($sscanf(line, "%s %s %d", word, s0, a0));
        reset_after_start(s0, a0);
      end
      "expect_encoded_received": begin
        board.drain();
        host.reg_read(16'h0044, value);
        if (value != board.complete_frames())
          tb_error("tb", $sformatf("FRAMES_ENCODED %0d, %0d whole frames received", value, board.complete_frames()));
        else tb_note("tb", $sformatf("FRAMES_ENCODED %0d, as many whole frames received", value));
      end
      "cf_peak_clear_at_level": begin
        void'($sscanf(line, "%s %s", word, s0));
        cf_peak_clear_at_level(s0);
      end
      "monitor_cf_stale": fork monitor_cf_stale(); join_none
      "expect_cf_stale_edges": begin
        void'($sscanf(line, "%s %d", word, a0));
        if (cf_stale_rises < a0 || cf_stale_falls < a0)
          tb_error("tb", $sformatf("STATUS bit 10 rose %0d and fell %0d times, at least %0d each expected",
                                   cf_stale_rises, cf_stale_falls, a0));
        else tb_note("tb", $sformatf("STATUS bit 10 rose %0d and fell %0d times, every core clock as expected",
                                     cf_stale_rises, cf_stale_falls));
      end
      "peak_clear_at_rise": peak_clear_at_rise();
      "abort_readout": begin
        void'($sscanf(line, "%s %s", word, s0));
        abort_readout(s0);
      end
      "abort_at_slice_end": begin
        void'($sscanf(line, "%s %d %d", word, a0, a1));
        abort_at_slice_end(a0, a1);
      end
      "host_partial": begin
        void'($sscanf(line, "%s %d %h %h %d", word, a0, a1, value, a2));
        host.send_partial(1'b1, a1[15:0], value, a0, a2 != 0);
      end
      "usb_cycles": begin
        void'($sscanf(line, "%s %d", word, a0));
        host.wait_cycles(a0);
      end
      "usb_gaps": begin
        void'($sscanf(line, "%s %d %d", word, a0, a1));
        host.rx_gap_permille = a0;
        host.tx_gap_permille = a1;
      end
      "candidate": begin
        void'($sscanf(line, "%s %s %s", word, s0, s1));
        void'(board.add_candidate(s0, s1));
      end
      "expect": begin
        void'($sscanf(line, "%s %s %d", word, s0, a0));
        board.expect_frame(s0, a0);
      end
      "forbid": begin
        void'($sscanf(line, "%s %s", word, s0));
        board.forbidden.push_back(s0);
      end
      "wait_mid_packet": begin
        void'($sscanf(line, "%s %d", word, a0));
        while (!(receiver.packets_good > a0 ||
                 (receiver.packets_good == a0 && receiver.in_packet && receiver.packet_words.size() >= 16))) #(10.0e3);
        if (receiver.packets_good > a0) tb_note("tb", $sformatf("packet %0d already passed", a0));
      end
      "sdram_initializations": begin
        void'($sscanf(line, "%s %d", word, a0));
        if (sdram.initializations() != a0)
          tb_error("tb", $sformatf("%0d SDRAM initializations, %0d expected", sdram.initializations(), a0));
      end
      "allow_partial": board.allow_partial = 1'b1;
      "complete_after_mark": begin
        void'($sscanf(line, "%s %d", word, a0));
        board.complete_after_mark = a0;
      end
      "mark": board.mark_time = $realtime;
      "frame": begin
        video_frame_t frame;
        int stuck;
        frame = video.default_frame();
        void'($sscanf(line, "%s %s %d %d %d %d %d %d %d %d %f %f %d %d %d %d %d %d %d %d %f %d %d", word, s0,
                      frame.h_total, frame.h_active, frame.h_sync, frame.h_back, frame.v_total, frame.v_active,
                      frame.v_sync, frame.v_back, frame.mhz, frame.ppm, frame.extra_lines, frame.short_line,
                      frame.short_clocks, frame.long_line, frame.long_clocks, stuck, frame.stop_line,
                      frame.stop_clock_index, frame.stop_us, frame.cut_lines, frame.vs_lead));
        frame.path = s0;
        frame.stuck_vs = (stuck != 0);
        video.queue_frame(frame);
      end
      "video_start": fork video.run(); join_none
      "wait_source": begin
        void'($sscanf(line, "%s %d %d", word, a0, a1));
        wait_source(a0, a1);
      end
      "wait_source_done": while (!video.finished) #(1.0e6);
      "expect_cadence": begin
        void'($sscanf(line, "%s %f %f", word, r0, r1));
        expect_cadence(r0, r1);
      end
      "monitor_status": begin
        void'($sscanf(line, "%s %f", word, r0));
        fork monitor_status(r0); join_none
      end
      "wait_frames": begin
        void'($sscanf(line, "%s %f", word, r0));
        wait_frames(r0);
      end
      "wait_link_quiet": begin
        void'($sscanf(line, "%s %f %f", word, r0, r1));
        wait_link_quiet(r0, r1);
      end
      "trace_read": begin
        void'($sscanf(line, "%s %s %d", word, s0, a0));
        trace_read(s0, a0);
      end
      "trace_run", "trace_differs": begin
        logic [63:0] mask, pattern;
        void'($sscanf(line, "%s %d %d %h %h", word, a0, a1, mask, pattern));
        s0 = (command == "trace_run") ? "expected" : "must differ from";
        for (int i = a0; i <= a1; i++)
          if (trace_sample_matches(i, mask, pattern) != (command == "trace_run")) begin
            tb_error("tb", $sformatf("trace sample %0d is %016h, %s %016h under mask %016h", i,
                                     i < trace_samples.size() ? trace_samples[i] : 64'h0, s0, pattern, mask));
            break;
          end
      end
      default: tb_error("tb", {"unknown plan command: ", line});
    endcase
  endtask

  task automatic wait_source(int frame, int line);
    while (video.frame_index < frame || (video.frame_index == frame && video.line_index < line)) begin
      if (video.finished) begin
        tb_error("tb", $sformatf("source finished before frame %0d line %0d", frame, line));
        return;
      end
      @(posedge vid_clk or posedge clk_osc);
    end
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    if (!$value$plusargs("plan=%s", plan_path)) begin
      $display("TB RESULT FAIL %s no plan given", scenario);
      $finish;
    end
    void'($value$plusargs("timeout_us=%f", timeout_us));
    fork
      begin
        #(timeout_us * 1.0e6);
        tb_error("tb", $sformatf("scenario time-out at %0.1f us, received: %s", timeout_us, board.summary()));
        finish();
      end
    join_none
    run_plan();
    finish();
  end

  task automatic finish();
    board.final_check();
    if (board.complete_frames() > 0 && receiver.slices_checked == 0)
      tb_error("tb", $sformatf("no slice checksum checked in %0d complete frames", board.complete_frames()));
    $display("TB SUMMARY %s frames: %s", scenario, board.summary());
    if (capture_first >= 0.0)
      $display("TB MEASURE capture active seen from %0.1f to %0.1f us, readout active from %0.1f to %0.1f us",
               capture_first / 1.0e6, capture_last / 1.0e6, readout_first / 1.0e6, readout_last / 1.0e6);
    board.report_rates();
    if (arm_offsets.size() > 0) $display("TB MEASURE ARM edges after the first pixel, offset:count%s", arm_histogram());
    $display("TB SUMMARY %s link packets good %0d cut %0d bad %0d, errors %0d, %0.1f us simulated", scenario,
             receiver.packets_good, receiver.packets_cut, receiver.packets_bad, error_count, $realtime / 1.0e6);
    $display("TB SUMMARY %s slice checksums checked %0d failing %0d", scenario, receiver.slices_checked,
             receiver.slices_failed);
    if (error_count == 0) $display("TB RESULT PASS %s", scenario);
    else $display("TB RESULT FAIL %s %s", scenario, first_error);
    $finish;
  endtask

endmodule
