// Speed bridge: video capture, SDRAM frame slots and readout to the core.
module speed_bridge
  import dsc_pkg::*;
  import bridge_pkg::*;
#(
  parameter int INIT_CYCLES    = 13_334,
  parameter int REFRESH_CYCLES = 500,
  parameter int REFRESH_FIRST  = 500,
  parameter int CAS_LATENCY    = 3,
  parameter int READ_LATENCY   = CAS_LATENCY + 1,
  parameter int SLOT_BASE      = 0,
  parameter int VIDEO_IN_DELAY = 0
) (
  input  logic              clk_vid,
  input  logic              rst_vid_n,
  input  logic              rst_por_vid_n,   // power-on only, capture start
  input  logic              clk_mem,
  input  logic              rst_mem_n,
  input  logic              rst_por_mem_n,   // power-on only, keeps CKE and the drop count
  input  logic              clk_sdram,
  input  logic              clk_osc,
  input  logic              rst_osc_n,
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_por_core_n,  // power-on only, frame_dropped
  input  logic [39:0]       vid_data,
  input  logic              vid_hs,
  input  logic              vid_vs,
  input  logic              vid_de,
  output logic [1:0]        sd_clk,
  output logic              sd_cke,
  output logic              sd_cs_n,
  output logic              sd_ras_n,
  output logic              sd_cas_n,
  output logic              sd_we_n,
  output logic [1:0]        sd_ba,
  output logic [12:0]       sd_a,
  output logic [7:0]        sd_dqm,
  inout  wire  [63:0]       sd_dq,
  output logic [3:0]        rd_valid,
  output logic [3:0][21:0]  rd_data,
  input  logic [3:0]        rd_pop,
  output logic              desc_req,
  output desc_t             desc,
  input  logic              desc_ack,
  input  logic              frame_done,
  // The port name is fixed by the core interface
  /* verilator lint_off SYMRSVDWORD */
  output logic              abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic              capture_enable,
  input  desc_t             published,
  input  logic              published_valid,
  input  logic [31:0]       freq_window,
  output logic [15:0]       status,
  output logic [5:0]        fault_set,
  output logic [31:0]       frames_committed,
  output logic [15:0]       freq_measured,
  output logic              frame_dropped,
  output logic [9:0]        cf_peak,
  input  logic              peak_clear
);

  localparam logic [31:0] WINDOW_DEFAULT = {16'd6182, 16'd5900};

  // Status outputs of the crossings that nothing here needs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // CROSSING GROUP RESETS
  // Both ends of the vid-mem and mem-core crossings are reset together, so no
  // message sent before a reset of either side is delivered after it. The
  // logic behind the mem and core ends sees the group reset only through a
  // synchronizer and clears on the clock, so a peer reset never lands in the
  // middle of an SDRAM command.
  logic capture_hold;
  // The group resets are also sampled as data, on purpose
  /* verilator lint_off SYNCASYNCNET */
  logic rst_cap_n, rst_vgroup_n, rst_cgroup_mem_n, rst_cgroup_core_n;
  /* verilator lint_on SYNCASYNCNET */
  logic vgroup_live, cgroup_live_mem, cgroup_live_core;

  wire vgroup_arst_n = rst_vid_n && rst_mem_n && !capture_hold;
  wire cgroup_arst_n = rst_mem_n && rst_core_n;

  reset_sync u_rst_cap      (.clk(clk_vid),  .arst_n(vgroup_arst_n), .rst_n(rst_cap_n));
  reset_sync u_rst_vgroup   (.clk(clk_mem),  .arst_n(vgroup_arst_n), .rst_n(rst_vgroup_n));
  reset_sync u_rst_cgroup_m (.clk(clk_mem),  .arst_n(cgroup_arst_n), .rst_n(rst_cgroup_mem_n));
  reset_sync u_rst_cgroup_c (.clk(clk_core), .arst_n(cgroup_arst_n), .rst_n(rst_cgroup_core_n));

  // The SDRAM controller, the DMA and the slot table each take a copy of the
  // memory reset, released together one clock after it.
  // They are also sampled as data, by the simulation checks of the blocks.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sdram_n, rst_dma_n, rst_slots_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_copy u_rst_sdram (.clk(clk_mem), .rst_n(rst_mem_n), .rst_copy_n(rst_sdram_n));
  reset_copy u_rst_dma   (.clk(clk_mem), .rst_n(rst_mem_n), .rst_copy_n(rst_dma_n));
  reset_copy u_rst_slots (.clk(clk_mem), .rst_n(rst_mem_n), .rst_copy_n(rst_slots_n));

  sync_bit u_vgroup_live (.clk(clk_mem),  .rst_n(rst_mem_n),  .d(rst_vgroup_n),      .q(vgroup_live));
  sync_bit u_cgroup_mem  (.clk(clk_mem),  .rst_n(rst_mem_n),  .d(rst_cgroup_mem_n),  .q(cgroup_live_mem));
  sync_bit u_cgroup_core (.clk(clk_core), .rst_n(rst_core_n), .d(rst_cgroup_core_n), .q(cgroup_live_core));

  // SOURCE WATCHDOG
  logic [31:0] window_osc;
  logic        window_valid;
  logic        clock_present, freq_ok, clock_lost, off_window;
  logic [15:0] measured_osc;

  clock_watchdog u_watchdog (
    .clk_vid       (clk_vid),
    .rst_por_vid_n (rst_por_vid_n),
    .clk_osc       (clk_osc),
    .rst_osc_n     (rst_osc_n),
    .freq_window   (window_valid ? window_osc : WINDOW_DEFAULT),
    .capture_hold  (capture_hold),
    .clock_present (clock_present),
    .freq_ok       (freq_ok),
    .freq_measured (measured_osc),
    .lost          (clock_lost),
    .off_window    (off_window)
  );

  // SETTINGS INTO CAPTURE
  desc_t settings_vid;
  logic  settings_valid_vid;
  logic  enable_vid;
  logic  settings_load;
  logic  window_load;

  change_loader #(.WIDTH(64)) u_settings_load (
    .clk (clk_core), .rst_n (rst_core_n), .valid (published_valid), .data (published),
    .load (settings_load)
  );

  handshake_reg #(.WIDTH(64)) u_settings (
    .src_clk (clk_core), .src_rst_n (rst_core_n), .src_load (settings_load),
    .src_data (published), .src_busy (),
    .dst_clk (clk_vid), .dst_rst_n (rst_cap_n), .dst_data (settings_vid),
    .dst_valid (settings_valid_vid), .dst_update ()
  );

  sync_bit u_enable (.clk(clk_vid), .rst_n(rst_cap_n), .d(capture_enable), .q(enable_vid));

  change_loader #(.WIDTH(32)) u_window_load (
    .clk (clk_core), .rst_n (rst_core_n), .valid (1'b1), .data (freq_window),
    .load (window_load)
  );

  handshake_reg #(.WIDTH(32)) u_window (
    .src_clk (clk_core), .src_rst_n (rst_core_n), .src_load (window_load),
    .src_data (freq_window), .src_busy (),
    .dst_clk (clk_osc), .dst_rst_n (rst_osc_n), .dst_data (window_osc),
    .dst_valid (window_valid), .dst_update ()
  );

  // CAPTURE
  logic                arm_vid, abort_vid, starting_vid;
  logic [1:0]          arm_tag_vid, abort_tag_vid;
  logic [15:0]         arm_number_vid;
  logic [1:0]          cf_wr, cf_almost_full;
  logic [CF_WIDTH-1:0] cf_wr_data;
  logic [3:0]          capture_fault;
  logic                capture_armed, capture_active;

  video_capture #(.IN_DELAY(VIDEO_IN_DELAY)) u_capture (
    .clk              (clk_vid),
    .rst_n            (rst_cap_n),
    .vid_data         (vid_data),
    .vid_hs           (vid_hs),
    .vid_vs           (vid_vs),
    .vid_de           (vid_de),
    .capture_enable   (enable_vid),
    .settings_valid   (settings_valid_vid),
    .settings         (settings_vid),
    .arm              (arm_vid),
    .arm_tag          (arm_tag_vid),
    .arm_frame_number (arm_number_vid),
    .abort            (abort_vid),
    .abort_tag        (abort_tag_vid),
    .fifo_wr          (cf_wr),
    .fifo_data        (cf_wr_data),
    .fifo_almost_full (cf_almost_full),
    .fault            (capture_fault),
    .armed            (capture_armed),
    .active           (capture_active),
    .starting         (starting_vid)
  );

  // VID-MEM GROUP
  logic                     arm_mem, abort_mem;
  logic [1:0]               arm_tag_mem, abort_tag_mem;
  logic [15:0]              arm_number_mem;
  logic [17:0]              arm_word_vid;

  // CAPTURE FIFO PAIR
  // Even and odd words of the capture stream, each FIFO with its own Gray
  // pointers. The almost-full flag is registered from the level of the clock
  // before, and 508 leaves room for the four words that can still be on their
  // way, at most two of them in one FIFO. The write stage keeps the push off
  // the block RAM pins. Its word is already counted in the level.
  logic [1:0]                cf_empty, cf_pop;
  logic [1:0][CF_WIDTH-1:0]  cf_rd_data;
  logic [1:0][9:0]           cf_level;

  for (genvar f = 0; f < 2; f++) begin : g_capture_fifo
    logic       full, full_seen;
    logic [9:0] level_seen;

    async_fifo #(.WIDTH(CF_WIDTH), .DEPTH(512), .FULL_REG(1), .WRITE_REG(1)) u_fifo (
      .wr_clk (clk_vid), .wr_rst_n (rst_cap_n), .wr_en (cf_wr[f]), .wr_data (cf_wr_data),
      .wr_full (full), .wr_level (cf_level[f]),
      .rd_clk (clk_mem), .rd_rst_n (rst_vgroup_n), .rd_en (cf_pop[f]), .rd_data (cf_rd_data[f]),
      .rd_empty (cf_empty[f]), .rd_level ()
    );

    always_ff @(posedge clk_vid or negedge rst_cap_n) begin
      if (!rst_cap_n) begin
        full_seen         <= 1'b1;
        level_seen        <= '0;
        cf_almost_full[f] <= 1'b1;
      end else begin
        full_seen         <= full;
        level_seen        <= cf_level[f];
        cf_almost_full[f] <= full_seen || level_seen >= 10'd508;
      end
    end
  end

  // Capture has no use for the slot, so ARM crosses without it
  handshake_reg #(.WIDTH(18)) u_arm (
    .src_clk (clk_mem), .src_rst_n (rst_vgroup_n), .src_load (arm_mem),
    .src_data ({arm_tag_mem, arm_number_mem}), .src_busy (),
    .dst_clk (clk_vid), .dst_rst_n (rst_cap_n), .dst_data (arm_word_vid),
    .dst_valid (), .dst_update (arm_vid)
  );

  assign {arm_tag_vid, arm_number_vid} = arm_word_vid;

  handshake_reg #(.WIDTH(2)) u_abort (
    .src_clk (clk_vid), .src_rst_n (rst_cap_n), .src_load (abort_vid),
    .src_data (abort_tag_vid), .src_busy (),
    .dst_clk (clk_mem), .dst_rst_n (rst_vgroup_n), .dst_data (abort_tag_mem),
    .dst_valid (), .dst_update (abort_mem)
  );

  // SDRAM
  logic             mem_ready;
  logic [3:0]       rd_room, rd_live, rd_grant;
  logic [3:0][12:0] rd_row, wr_row;
  logic [3:0][6:0]  rd_burst;
  logic [3:0][2:0]  rd_words;
  logic             wr_valid, wr_live, wr_grant;
  logic [1:0]       wr_bank, wr_current;
  logic [6:0]       wr_burst;
  logic [3:0][63:0] wr_data;
  logic [3:0]       wr_mask;
  logic [1:0][63:0] mem_rd_data;
  logic             mem_rd_valid;
  logic [1:0]       mem_rd_bank;
  logic [1:0]       mem_rd_keep;

  sdram_ctrl #(
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .REFRESH_FIRST  (REFRESH_FIRST),
    .CAS_LATENCY    (CAS_LATENCY),
    .READ_LATENCY   (READ_LATENCY)
  ) u_sdram (
    .clk        (clk_mem),
    .rst_n      (rst_sdram_n),
    .rst_por_n  (rst_por_mem_n),
    .clk_sdram  (clk_sdram),
    .ready      (mem_ready),
    .rd_room    (rd_room),
    .rd_live    (rd_live),
    .rd_row     (rd_row),
    .rd_burst   (rd_burst),
    .rd_words   (rd_words),
    .rd_grant   (rd_grant),
    .rd_valid   (mem_rd_valid),
    .rd_bank    (mem_rd_bank),
    .rd_keep    (mem_rd_keep),
    .rd_data    (mem_rd_data),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_burst   (wr_burst),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .wr_row     (wr_row),
    .wr_current (wr_current),
    .wr_live    (wr_live),
    .wr_grant   (wr_grant),
    .sd_clk     (sd_clk),
    .sd_cke     (sd_cke),
    .sd_cs_n    (sd_cs_n),
    .sd_ras_n   (sd_ras_n),
    .sd_cas_n   (sd_cas_n),
    .sd_we_n    (sd_we_n),
    .sd_ba      (sd_ba),
    .sd_a       (sd_a),
    .sd_dqm     (sd_dqm),
    .sd_dq      (sd_dq)
  );

  // FRAME DMA AND SLOTS
  logic            writing_valid, writing_slot;
  logic [1:0]      writing_tag;
  logic            marker_valid, marker_eof, marker_request, marker_ok, marker_take;
  logic [1:0]      marker_tag;
  desc_t           frame_desc;
  logic            read_start, read_slot, read_done;
  logic [11:0]     read_width, read_height;
  logic [3:0]      ro_wr, ro_full;
  logic [3:0][41:0] ro_data;
  logic            ready_mem, ack_mem, done_mem;
  desc_t           ready_desc_mem;
  logic            commit_mem, count_update;
  logic [31:0]     count_mem;
  logic [1:0]      slot_held;
  logic            readout_active;

  frame_dma #(.SLOT_BASE (SLOT_BASE)) u_dma (
    .clk            (clk_mem),
    .rst_n          (rst_dma_n),
    .write_flush    (!vgroup_live),
    .read_flush     (!cgroup_live_mem),
    .mem_ready      (mem_ready),
    .cf_valid       (~cf_empty),
    .cf_data        (cf_rd_data),
    .cf_pop         (cf_pop),
    .writing_valid  (writing_valid),
    .writing_tag    (writing_tag),
    .writing_slot   (writing_slot),
    .marker_valid   (marker_valid),
    .marker_eof     (marker_eof),
    .marker_tag     (marker_tag),
    .marker_request (marker_request),
    .marker_ok      (marker_ok),
    .marker_take    (marker_take),
    .frame_desc     (frame_desc),
    .read_start     (read_start),
    .read_slot      (read_slot),
    .read_frame_width  (read_width),
    .read_frame_height (read_height),
    .read_done      (read_done),
    .ro_wr          (ro_wr),
    .ro_data        (ro_data),
    .ro_full        (ro_full),
    .rd_room        (rd_room),
    .rd_live        (rd_live),
    .rd_row         (rd_row),
    .rd_burst       (rd_burst),
    .rd_words       (rd_words),
    .rd_grant       (rd_grant),
    .rd_valid       (mem_rd_valid),
    .rd_bank        (mem_rd_bank),
    .rd_keep        (mem_rd_keep),
    .rd_data        (mem_rd_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_burst       (wr_burst),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .wr_row         (wr_row),
    .wr_current     (wr_current),
    .wr_live        (wr_live),
    .wr_grant       (wr_grant)
  );

  slot_ctrl u_slots (
    .clk              (clk_mem),
    .rst_n            (rst_slots_n),
    .mem_ready        (mem_ready),
    .vid_flush        (!vgroup_live),
    .core_flush       (!cgroup_live_mem),
    .marker_valid     (marker_valid),
    .marker_eof       (marker_eof),
    .marker_tag       (marker_tag),
    .marker_request   (marker_request),
    .marker_ok        (marker_ok),
    .marker_take      (marker_take),
    .frame_desc       (frame_desc),
    .abort            (abort_mem),
    .abort_tag        (abort_tag_mem),
    .arm              (arm_mem),
    .arm_tag          (arm_tag_mem),
    .arm_frame_number (arm_number_mem),
    .writing_valid    (writing_valid),
    .writing_tag      (writing_tag),
    .writing_slot     (writing_slot),
    .count_update     (count_update),
    .count_copy       (count_mem),
    .commit           (commit_mem),
    .ready            (ready_mem),
    .ready_desc       (ready_desc_mem),
    .ack              (ack_mem),
    .read_done        (read_done),
    .done             (done_mem),
    .read_start       (read_start),
    .read_slot        (read_slot),
    .read_width       (read_width),
    .read_height      (read_height),
    .slot_held        (slot_held),
    .readout_active   (readout_active)
  );

  // MEM-CORE GROUP
  logic  ready_core, ack_core, done_core;
  desc_t ready_desc_core;

  // A readout FIFO counts as full six entries early. Its level and full flag
  // pass a register before the compare, because the level is a Gray decode
  // and a subtraction inside the FIFO. An entry is a pixel pair, which the
  // clk_core side hands to the core one pixel at a time.
  for (genvar s = 0; s < 4; s++) begin : g_readout
    logic        empty, full, full_seen;
    logic [9:0]  level, level_seen;
    logic [41:0] pair;                         // {sof, sol, pixel0, pixel1}
    logic        second;                       // pixel1 is presented
    logic [9:0]  entries;
    logic        primed;                       // 12 entries or more, as registered

    async_fifo #(.WIDTH(42), .DEPTH(512)) u_fifo (
      .wr_clk (clk_mem), .wr_rst_n (rst_cgroup_mem_n), .wr_en (ro_wr[s]), .wr_data (ro_data[s]),
      .wr_full (full), .wr_level (level),
      .rd_clk (clk_core), .rd_rst_n (rst_cgroup_core_n), .rd_en (rd_pop[s] && second), .rd_data (pair),
      .rd_empty (empty), .rd_level (entries)
    );

    // The first pixel of a slice waits for twelve entries. A burst returns
    // about 120 ns after its READ, so a slot lost to a refresh at the start
    // of a readout would otherwise leave the core without pixels after the
    // first burst.
    assign rd_valid[s] = !empty && (second || !pair[41] || primed);
    assign rd_data[s]  = second ? {2'b00, pair[19:0]} : pair[41:20];

    always_ff @(posedge clk_core or negedge rst_cgroup_core_n) begin
      if (!rst_cgroup_core_n) begin
        second <= 1'b0;
        primed <= 1'b0;
      end else begin
        primed <= entries >= 10'd12;
        if (rd_pop[s] && rd_valid[s])
          second <= !second;
      end
    end

    always_ff @(posedge clk_mem or negedge rst_cgroup_mem_n) begin
      if (!rst_cgroup_mem_n) begin
        full_seen  <= 1'b1;
        level_seen <= '0;
        ro_full[s] <= 1'b1;
      end else begin
        full_seen  <= full;
        level_seen <= level;
        ro_full[s] <= full_seen || level_seen >= 10'd506;
      end
    end
  end

  handshake_reg #(.WIDTH(64)) u_ready (
    .src_clk (clk_mem), .src_rst_n (rst_cgroup_mem_n), .src_load (ready_mem),
    .src_data (ready_desc_mem), .src_busy (),
    .dst_clk (clk_core), .dst_rst_n (rst_cgroup_core_n), .dst_data (ready_desc_core),
    .dst_valid (), .dst_update (ready_core)
  );

  pulse_sync u_ack (
    .src_clk (clk_core), .src_rst_n (rst_cgroup_core_n), .src_pulse (ack_core),
    .dst_clk (clk_mem), .dst_rst_n (rst_cgroup_mem_n), .dst_pulse (ack_mem)
  );

  pulse_sync u_done (
    .src_clk (clk_core), .src_rst_n (rst_cgroup_core_n), .src_pulse (done_core),
    .dst_clk (clk_mem), .dst_rst_n (rst_cgroup_mem_n), .dst_pulse (done_mem)
  );

  readout_port u_port (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .flush      (!cgroup_live_core),
    .ready      (ready_core),
    .ready_desc (ready_desc_core),
    .desc_req   (desc_req),
    .desc       (desc),
    .desc_ack   (desc_ack),
    .frame_done (frame_done),
    .ack        (ack_core),
    .done       (done_core),
    .abort      (abort)
  );

  // COMMIT COUNT
  // Kept on clk_osc, which only the power-on reset clears, and copied back
  // to mem for frame_number and to core for FRAMES_COMMITTED. The pulse source
  // is on the power-on reset, so a mem reset cannot cut a commit already sent.
  logic        commit_osc;
  logic [31:0] count_osc;
  logic        count_load;

  pulse_sync u_commit (
    .src_clk (clk_mem), .src_rst_n (rst_por_mem_n), .src_pulse (commit_mem),
    .dst_clk (clk_osc), .dst_rst_n (rst_osc_n), .dst_pulse (commit_osc)
  );

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) count_osc <= '0;
    else if (commit_osc) count_osc <= count_osc + 32'd1;
  end

  change_loader #(.WIDTH(32)) u_count_load (
    .clk (clk_osc), .rst_n (rst_osc_n), .valid (1'b1), .data (count_osc), .load (count_load)
  );

  handshake_reg #(.WIDTH(32)) u_count_mem (
    .src_clk (clk_osc), .src_rst_n (rst_osc_n), .src_load (count_load),
    .src_data (count_osc), .src_busy (),
    .dst_clk (clk_mem), .dst_rst_n (rst_mem_n), .dst_data (count_mem),
    .dst_valid (), .dst_update (count_update)
  );

  handshake_reg #(.WIDTH(32)) u_count_core (
    .src_clk (clk_osc), .src_rst_n (rst_osc_n), .src_load (count_load),
    .src_data (count_osc), .src_busy (),
    .dst_clk (clk_core), .dst_rst_n (rst_core_n), .dst_data (frames_committed),
    .dst_valid (), .dst_update ()
  );

  // STATUS INTO CORE
  logic [8:1] status_core;
  logic [6:0] window_age;                     // bit 6 is STATUS bit 10

  sync_bit u_st_armed   (.clk(clk_core), .rst_n(rst_core_n), .d(capture_armed),  .q(status_core[1]));
  sync_bit u_st_active  (.clk(clk_core), .rst_n(rst_core_n), .d(capture_active), .q(status_core[2]));
  sync_bit u_st_readout (.clk(clk_core), .rst_n(rst_core_n), .d(readout_active), .q(status_core[3]));
  sync_bit u_st_slot0   (.clk(clk_core), .rst_n(rst_core_n), .d(slot_held[0]),   .q(status_core[4]));
  sync_bit u_st_slot1   (.clk(clk_core), .rst_n(rst_core_n), .d(slot_held[1]),   .q(status_core[5]));
  sync_bit u_st_clock   (.clk(clk_core), .rst_n(rst_core_n), .d(clock_present),  .q(status_core[6]));
  sync_bit u_st_window  (.clk(clk_core), .rst_n(rst_core_n), .d(freq_ok),        .q(status_core[7]));
  sync_bit u_st_memory  (.clk(clk_core), .rst_n(rst_core_n), .d(mem_ready),      .q(status_core[8]));

  assign status = {5'd0, window_age[6], 1'b0, status_core, 1'b0};

  logic measured_load;

  change_loader #(.WIDTH(16)) u_measured_load (
    .clk (clk_osc), .rst_n (rst_osc_n), .valid (1'b1), .data (measured_osc),
    .load (measured_load)
  );

  handshake_reg #(.WIDTH(16)) u_measured (
    .src_clk (clk_osc), .src_rst_n (rst_osc_n), .src_load (measured_load),
    .src_data (measured_osc), .src_busy (),
    .dst_clk (clk_core), .dst_rst_n (rst_core_n), .dst_data (freq_measured),
    .dst_valid (), .dst_update ()
  );

  // DROPPED FRAMES
  // A started capture whose WRITING slot falls without a commit is one drop,
  // whatever freed the slot, a mem reset included. Everything here is on the
  // power-on resets, so neither a vid reset right after the start nor a mem or
  // core reset loses the count. A vid flush can free the slot before the start
  // pulse arrives, and late then waits for that pulse, which always comes
  // before the next grant. A mem reset clears writing_valid through the slot
  // table's asynchronous reset, which the reset controller asserts from a
  // clk_mem register, so the flops here see the fall one clock later as data.
  logic start_mem;
  logic writing_seen, started, late, dropped_mem;
  logic writing_fell;

  pulse_sync u_start (
    .src_clk (clk_vid), .src_rst_n (rst_por_vid_n), .src_pulse (starting_vid),
    .dst_clk (clk_mem), .dst_rst_n (rst_por_mem_n), .dst_pulse (start_mem)
  );

  assign writing_fell = writing_seen && !writing_valid;

  always_ff @(posedge clk_mem or negedge rst_por_mem_n) begin
    if (!rst_por_mem_n) begin
      writing_seen <= 1'b0;
      started      <= 1'b0;
      late         <= 1'b0;
      dropped_mem  <= 1'b0;
    end else begin
      writing_seen <= writing_valid;
      dropped_mem  <= 1'b0;

      if (writing_valid && !writing_seen) begin
        started <= 1'b0;
        late    <= 1'b0;
      end else if (writing_fell) begin
        started <= 1'b0;
        if (!commit_mem) begin
          dropped_mem <= started || start_mem;
          late        <= !(started || start_mem);
        end
      end else if (start_mem) begin
        if (late) begin
          dropped_mem <= 1'b1;
          late        <= 1'b0;
        end else begin
          started <= 1'b1;
        end
      end
    end
  end

  pulse_sync u_dropped (
    .src_clk (clk_mem), .src_rst_n (rst_por_mem_n), .src_pulse (dropped_mem),
    .dst_clk (clk_core), .dst_rst_n (rst_por_core_n), .dst_pulse (frame_dropped)
  );

`ifdef SIMULATION
  always_ff @(posedge clk_mem)
    if (rst_por_mem_n && start_mem && !writing_valid && !writing_seen && !late)
      $error("speed_bridge: capture start with no WRITING slot");
`endif

  // CAPTURE FIFO PEAK
  // The vid side sends the highest write level seen since its last transfer
  // and starts a new window at every transfer. The core side keeps the
  // highest value received, so PEAK_CLEAR needs no path back into clk_vid.
  // The vid side is on rst_vid_n, so a window survives a capture hold.
  // The pair holds at most 1,018 words, so its level fits ten bits.
  logic [9:0] level_vid, window_peak, window_core;
  logic       window_busy, window_update;

  always_ff @(posedge clk_vid or negedge rst_vid_n) begin
    if (!rst_vid_n) begin
      level_vid   <= '0;
      window_peak <= '0;
    end else begin
      level_vid <= cf_level[0] + cf_level[1];
      if (!window_busy)
        window_peak <= level_vid;
      else if (level_vid > window_peak)
        window_peak <= level_vid;
    end
  end

  handshake_reg #(.WIDTH(10)) u_cf_peak (
    .src_clk (clk_vid), .src_rst_n (rst_vid_n), .src_load (!window_busy),
    .src_data (window_peak), .src_busy (window_busy),
    .dst_clk (clk_core), .dst_rst_n (rst_core_n), .dst_data (window_core),
    .dst_valid (), .dst_update (window_update)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      cf_peak <= '0;
    else if (peak_clear)
      cf_peak <= '0;
    else if (window_update && window_core > cf_peak)
      cf_peak <= window_core;
  end

  // Age of the last window in core clocks, saturating. At 64 the window is
  // overdue, because the source clock stopped or the vid side is in reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      window_age <= '0;
    else if (window_update)
      window_age <= '0;
    else if (!window_age[6])
      window_age <= window_age + 7'd1;
  end

  // FAULT PULSES INTO CORE
  for (genvar f = 0; f < 4; f++) begin : g_capture_fault
    pulse_sync u_fault (
      .src_clk (clk_vid), .src_rst_n (rst_cap_n), .src_pulse (capture_fault[f]),
      .dst_clk (clk_core), .dst_rst_n (rst_core_n), .dst_pulse (fault_set[2 + f])
    );
  end

  pulse_sync u_fault_lost (
    .src_clk (clk_osc), .src_rst_n (rst_osc_n), .src_pulse (clock_lost),
    .dst_clk (clk_core), .dst_rst_n (rst_core_n), .dst_pulse (fault_set[0])
  );

  pulse_sync u_fault_window (
    .src_clk (clk_osc), .src_rst_n (rst_osc_n), .src_pulse (off_window),
    .dst_clk (clk_core), .dst_rst_n (rst_core_n), .dst_pulse (fault_set[1])
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
