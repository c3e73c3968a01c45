// Slice encoder: prediction, quantization, sizes and rate control of one slice column.
module slice_encoder
  import dsc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       en,
  input  logic       pix_valid,
  input  logic       pix_sof,
  input  logic       pix_sol,
  input  logic [9:0] pix_y,
  input  logic [9:0] pix_c,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t      cfg,                  // frame number and bpp are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       grp_valid,
  output grp_rec_t   grp
);

  // FRAME CONSTANTS
  // These registers run without en. cfg is stable for 16 clocks before the
  // first pixel, so they settle before any enabled clock uses them.
  rc_set_t            set;
  logic [7:0]         budget;
  logic [7:0]         gpl;
  logic [7:0]         gpl_last;
  logic [11:0]        sh_last;
  logic [11:0]        h_last;
  logic               chroma420;
  logic signed [25:0] guard_start;
  logic [11:0]        width_units;         // W/64 x 43, so W/192 = width_units >> 7
  logic [12:0]        line_cost;           // GPL x (BPG - 15)
  logic [7:0][8:0]    step_up;
  logic [7:0][8:0]    target;
  logic [7:0][8:0]    step_down;

  // W is 192 n, so W/64 = 3n and 3n x 43 / 128 = n + n/128 gives n exactly.
  assign width_units = (12'(cfg.width[11:6]) << 5) + (12'(cfg.width[11:6]) << 3)
                     + (12'(cfg.width[11:6]) << 1) + 12'(cfg.width[11:6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set          <= '0;
      budget       <= '0;
      gpl          <= '0;
      gpl_last     <= '0;
      sh_last      <= '0;
      h_last       <= '0;
      chroma420    <= 1'b0;
      line_cost    <= '0;
      guard_start  <= '0;
      step_up      <= '0;
      target       <= '0;
      step_down    <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        logic [8:0] t;
        t = (9'(rc_set(cfg.rc_set).bpp) << 2) + (9'(rc_set(cfg.rc_set).bpp) << 1) + 9'($signed(rc_set(cfg.rc_set).offset[j]));
        target[j]    <= t;
        step_up[j]   <= t + 9'(rc_set(cfg.rc_set).hi);
        step_down[j] <= t - 9'(rc_set(cfg.rc_set).hi);
      end
      set          <= rc_set(cfg.rc_set);
      budget       <= (8'(rc_set(cfg.rc_set).bpp) << 2) + (8'(rc_set(cfg.rc_set).bpp) << 1);
      gpl          <= 8'(width_units >> 7) << 3;
      gpl_last     <= (8'(width_units >> 7) << 3) - 8'd1;
      sh_last      <= cfg.slice_height - 12'd1;
      h_last       <= cfg.height - 12'd1;
      chroma420    <= cfg.chroma;
      if (set.bpp == 4'd8)
        line_cost <= (13'(gpl) << 5) + 13'(gpl);
      else
        line_cost <= (13'(gpl) << 4) + (13'(gpl) << 2) + 13'(gpl);
      guard_start  <= $signed(26'(cfg.slice_height) * 26'(line_cost)) - 26'sd474;
    end
  end

  // INPUT PIXELS AND PHASE
  logic              take;
  logic [2:0]        phase;                // pixel of the group now in pixels[0]
  logic              in_valid;
  logic [21:0][19:0] pixels;               // {y, c}, newest first

  assign take = en && pix_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= 3'd5;
      in_valid <= 1'b0;
      pixels   <= '0;
    end else if (en) begin
      phase    <= (take && pix_sol) || phase == 3'd5 ? 3'd0 : phase + 3'd1;
      in_valid <= pix_valid;
      pixels   <= {pixels[20:0], pix_y, pix_c};
    end
  end

  // LINE AND GROUP COUNTERS
  logic [11:0] frame_line;
  logic [11:0] slice_line;
  logic [7:0]  line_group;
  logic [8:0]  base_pixel;                 // first container pixel of the group
  logic [7:0]  group_index;                // index in slice, saturating

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_line <= '0;
      slice_line <= '0;
      line_group <= '0;
      base_pixel <= '0;
    end else if (take) begin
      if (pix_sol) begin
        line_group <= '0;
        base_pixel <= '0;
        if (pix_sof) begin
          frame_line <= '0;
          slice_line <= '0;
        end else begin
          frame_line <= frame_line + 12'd1;
          slice_line <= (slice_line == sh_last) ? 12'd0 : slice_line + 12'd1;
        end
      end else if (phase == 3'd5) begin
        line_group <= line_group + 8'd1;
        base_pixel <= base_pixel + 9'd3;
      end
    end
  end

  // GROUP LOAD
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       slice_last;
    logic       frame_last;
    logic       line_last;
    logic       line_start;
    logic       bp_allowed;
    logic       above_luma;
    logic       above_chroma;
    logic       odd;
    logic       draining;
    logic [8:0] base;
  } meta_t;

  meta_t                 meta;             // group in the coding front end
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t                 meta_back;        // the same group in the back end
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][2:0][9:0]  x;                // originals by component slot
  logic                  load;
  logic                  is_first;
  logic [7:0]            next_index;

  assign load       = en && phase == 3'd5;
  assign is_first   = slice_line == 12'd0 && line_group == 8'd0;
  assign next_index = is_first ? 8'd0 : (group_index == 8'hFF ? group_index : group_index + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta        <= '0;
      meta_back   <= '0;
      x           <= '0;
      group_index <= '0;
    end else if (en && phase == 3'd2) begin
      meta_back.valid <= 1'b0;             // the record of this group goes out now
    end else if (load) begin
      meta.valid        <= in_valid;
      meta.first        <= is_first;
      meta.slice_last   <= slice_line == sh_last && line_group == gpl_last;
      meta.frame_last   <= frame_line == h_last && line_group == gpl_last;
      meta.line_last    <= line_group == gpl_last;
      meta.line_start   <= line_group == 8'd0;
      meta.bp_allowed   <= line_group >= 8'd5;
      meta.above_luma   <= slice_line != 12'd0;
      meta.above_chroma <= chroma420 ? slice_line >= 12'd2 : slice_line != 12'd0;
      meta.odd          <= slice_line[0];
      meta.draining     <= next_index >= set.init_delay;
      meta.base         <= base_pixel;
      meta_back         <= meta;
      if (in_valid) group_index <= next_index;
      for (int i = 0; i < 3; i++) begin
        x[COMP_Y0][i] <= pixels[5-2*i][19:10];
        x[COMP_Y1][i] <= pixels[4-2*i][19:10];
        x[COMP_CB][i] <= (chroma420 && slice_line[0]) ? pixels[4-2*i][9:0] : pixels[5-2*i][9:0];
        x[COMP_CR][i] <= pixels[4-2*i][9:0];
      end
    end
  end

  function automatic logic is_active(input int c, input logic c420);
    return !(c == COMP_CR && c420);
  endfunction

  function automatic logic is_luma(input int c);
    return c == COMP_Y0 || c == COMP_Y1;
  endfunction

  // FLATNESS
  // max - min <= FLAT_THR is tested as three pairwise differences, where the
  // third is formed from the low bits of the first two. FLAT_THR is read from
  // the set table directly and is the same constant in both sets.
  logic flat_now;                          // valid from phase 1
  logic flat;                              // held for the group in the back end
  logic signed [3:0] flat_limit;

  assign flat_limit = 4'(rc_set(cfg.rc_set).flat_thr);

  // |v| <= limit for a limit below 8, tested on the low four bits once the
  // upper bits are known to be a sign extension, so no carry chain is needed.
  function automatic logic in_band(input logic signed [10:0] v, input logic signed [3:0] limit);
    logic signed [3:0] low;
    low = v[3:0];
    return (v[10:3] == {8{v[3]}}) && low <= limit && low >= -limit;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flat_now <= 1'b0;
    end else if (en && phase == 3'd0) begin
      logic all_flat;
      all_flat = 1'b1;
      for (int c = 0; c < 4; c++) begin
        logic signed [10:0] a, b;
        logic signed [5:0]  ab;
        a  = $signed({1'b0, x[c][0]}) - $signed({1'b0, x[c][1]});
        b  = $signed({1'b0, x[c][0]}) - $signed({1'b0, x[c][2]});
        ab = 6'(a) - 6'(b);
        if (is_active(c, chroma420) && !(in_band(a, flat_limit) && in_band(b, flat_limit) && in_band(11'(ab), flat_limit)))
          all_flat = 1'b0;
      end
      flat_now <= all_flat;
    end
  end

  // LINE ABOVE BUFFER
  // Luma holds {Y1, Y0} per container pixel. Chroma holds one sample per
  // address {pixel, plane}, so the 4:2:0 planes are written line by line
  // without a read-modify-write.
  logic [2:0]            read_slot;
  logic [8:0]            read_base;
  logic                  read_odd;
  logic [8:0]            read_pixel;
  logic                  luma_rd_en;
  logic [19:0]           luma_rd_data;
  logic [9:0]            chroma_rd_data;
  logic [2:0]            fetch_slot;
  logic [2:0][19:0]      luma_pre;
  logic [5:0][9:0]       chroma_pre;
  logic [3:0][2:0][9:0]  up;               // line above of the group in the front end
  logic [3:0][9:0]       up_left;          // line above, last pixel of the previous group

  always_comb begin
    read_slot  = (phase >= 3'd4) ? phase - 3'd4 : phase + 3'd2;
    fetch_slot = (phase == 3'd5) ? 3'd0 : phase + 3'd1;
    read_pixel = read_base + 9'(read_slot >> 1);
    luma_rd_en = en && read_slot < 3'd3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base  <= '0;
      read_odd   <= 1'b0;
      luma_pre   <= '0;
      chroma_pre <= '0;
      up         <= '0;
      up_left    <= '0;
    end else if (en) begin
      if (phase == 3'd3) begin
        if (line_group == gpl_last) begin
          read_base <= '0;
          read_odd  <= (slice_line == sh_last) ? 1'b0 : !slice_line[0];
        end else begin
          read_base <= base_pixel + 9'd3;
          read_odd  <= slice_line[0];
        end
      end
      if (fetch_slot < 3'd3) luma_pre[fetch_slot] <= luma_rd_data;
      chroma_pre[fetch_slot] <= chroma_rd_data;
      if (phase == 3'd5) begin
        for (int i = 0; i < 3; i++) begin
          up[COMP_Y0][i] <= luma_pre[i][9:0];
          up[COMP_Y1][i] <= luma_pre[i][19:10];
          up[COMP_CB][i] <= chroma_pre[2*i];
          up[COMP_CR][i] <= chroma_pre[2*i+1];
        end
        for (int c = 0; c < 4; c++) up_left[c] <= up[c][2];
      end
    end
  end

  logic [3:0][3:0][2:0][9:0] recon;        // last four groups, newest first
  logic [2:0]                write_slot;
  logic                      write_valid;
  logic [8:0]                write_base;
  logic                      write_odd;
  logic [8:0]                write_pixel;

  always_comb begin
    write_slot  = (phase >= 3'd2) ? phase - 3'd2 : phase + 3'd4;
    write_pixel = write_base + 9'(write_slot >> 1);
  end

  ram_sdp #(.WIDTH(20), .DEPTH(512), .READ_OLD(1'b0)) u_luma_above (
    .clk     (clk),
    .wr_en   (en && write_valid && write_slot < 3'd3),
    .wr_addr (write_base + 9'(write_slot)),
    .wr_data ({recon[0][COMP_Y1][write_slot[1:0]], recon[0][COMP_Y0][write_slot[1:0]]}),
    .rd_en   (luma_rd_en),
    .rd_addr (read_base + 9'(read_slot)),
    .rd_data (luma_rd_data)
  );

  ram_sdp #(.WIDTH(10), .DEPTH(1024), .READ_OLD(1'b0)) u_chroma_above (
    .clk     (clk),
    .wr_en   (en && write_valid),
    .wr_addr ({write_pixel, chroma420 ? write_odd : write_slot[0]}),
    .wr_data ((chroma420 || !write_slot[0]) ? recon[0][COMP_CB][write_slot[2:1]]
                                             : recon[0][COMP_CR][write_slot[2:1]]),
    .rd_en   (en),
    .rd_addr ({read_pixel, chroma420 ? read_odd : read_slot[0]}),
    .rd_data (chroma_rd_data)
  );

  // BLOCK PREDICTION SEARCH
  // The search runs on the pixels as they arrive, with the line above still in
  // the fetch registers, so its result is ready a whole group before use.
  logic [7:0][9:0] ref_y, ref_c;
  logic [1:0]      search_pixel;
  logic            search_odd;
  logic [1:0][19:0] search_left;           // odd and even pixel before the arriving group
  logic [9:0]      search_b_y, search_c_y;
  logic            use_bp;
  logic [2:0]      bp_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      search_left <= '0;
    else if (load)
      search_left <= {pixels[0], pixels[1]};
  end

  always_comb begin
    search_pixel = 2'(phase >> 1);
    search_odd   = phase[0];
    for (int v = 0; v < 8; v++) begin
      ref_y[v] = pixels[7+2*v][19:10];
      ref_c[v] = pixels[7+2*v][9:0];
    end
    search_b_y = search_odd ? luma_pre[search_pixel][19:10] : luma_pre[search_pixel][9:0];
    if (search_pixel == 2'd0)
      search_c_y = search_odd ? up[COMP_Y1][2] : up[COMP_Y0][2];
    else
      search_c_y = search_odd ? luma_pre[search_pixel - 2'd1][19:10] : luma_pre[search_pixel - 2'd1][9:0];
  end

  enc_bp_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .en           (en),
    .phase        (phase),
    .chroma420    (chroma420),
    .line_odd     (slice_line[0]),
    .above_luma   (slice_line != 12'd0),
    .above_chroma (chroma420 ? slice_line >= 12'd2 : slice_line != 12'd0),
    .left_y       (search_left[search_odd][19:10]),
    .left_c       (search_left[search_odd][9:0]),
    .up_b_y       (search_b_y),
    .up_c_y       (search_c_y),
    .up_b_c       (chroma_pre[phase]),
    .up_c_c       (search_pixel == 2'd0 ? up[search_odd ? COMP_CR : COMP_CB][2] : chroma_pre[phase - 3'd2]),
    .cur_y        (pixels[1][19:10]),
    .cur_c        (pixels[1][9:0]),
    .ref_y        (ref_y),
    .ref_c        (ref_c),
    .use_bp       (use_bp),
    .vector       (bp_vector)
  );

  // PREDICTION, PHASE 2
  logic [3:0][2:0][9:0] pred;
  logic                 bp_now;
  logic                 mode_bp;
  logic [2:0]           vector;

  assign bp_now = use_bp && meta.bp_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_bp <= 1'b0;
      vector  <= '0;
    end else if (en && phase == 3'd2) begin
      mode_bp <= bp_now;
      vector  <= bp_now ? bp_vector : 3'd0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_predict
    logic             above;
    logic [9:0]       left;
    logic [9:0][9:0]  history;

    always_comb begin
      above = is_luma(c) ? meta.above_luma : meta.above_chroma;
      if (!meta.line_start)
        left = recon[0][c][2];
      else
        left = above ? up[c][0] : 10'd512;
      for (int m = 0; m < 10; m++) history[m] = recon[m / 3][c][2 - m % 3];
    end

    enc_predict u_predict (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (en && phase == 3'd2),
      .block     (bp_now),
      .vector    (bp_vector),
      .above     (above),
      .left      (left),
      .up        (up[c]),
      .up_before (meta.line_start ? up[c][0] : up_left[c]),
      .history   (history),
      .pred      (pred[c])
    );
  end

  // RATE CONTROL
  logic [3:0]         qp;
  logic               stuff;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] fullness;            // read only by the unit testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         bits;
  logic               choose;

  assign choose = en && phase == 3'd3 && meta.valid;

  enc_rate u_rate (
    .clk         (clk),
    .rst_n       (rst_n),
    .prep0       (choose),
    .prep1       (en && phase == 3'd4 && meta.valid),
    .choose      (choose),
    .finish      (en && phase == 3'd2 && meta_back.valid),
    .set         (set),
    .step_up     (step_up),
    .target      (target),
    .step_down   (step_down),
    .budget      (budget),
    .guard_start (guard_start),
    .first       (meta.first),
    .flat        (flat_now),
    .draining    (meta.draining),
    .bits        (bits),
    .qp          (qp),
    .stuff       (stuff),
    .fullness    (fullness)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flat <= 1'b0;
    else if (en && phase == 3'd3)
      flat <= flat_now;
  end

  // QUANTIZERS, PHASES 3 TO 5
  logic [3:0]                  ql_luma_now, ql_chroma_now;
  logic [3:0]                  ql_luma_back, ql_chroma_back;
  logic [3:0][3:0]             ql;         // from qp, needed at phase 4
  logic [3:0][3:0]             ql_back;    // the same from flops, phases 5 to 3
  logic [3:0][2:0][9:0]        r_reg;
  logic [3:0][2:0][3:0]        need;
  logic [3:0][2:0][10:0]       q;
  logic [3:0][2:0][9:0]        q_mpp;
  logic [3:0][2:0][9:0]        r_mpp;

  always_comb begin
    ql_luma_now   = ql_luma(qp);
    ql_chroma_now = ql_chroma(qp);
    for (int c = 0; c < 4; c++) begin
      ql[c]      = is_luma(c) ? ql_luma_now : ql_chroma_now;
      ql_back[c] = is_luma(c) ? ql_luma_back : ql_chroma_back;
    end
  end

  // The shift flops follow qp a clock behind, on every clock. qp only moves on
  // an enabled phase 3, and the next enabled clock is phase 4 or a line restart
  // at phase 0. Neither reads ql_back, so every reader sees ql(qp).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ql_luma_back   <= ql_luma(4'd0);
      ql_chroma_back <= ql_chroma(4'd0);
    end else begin
      ql_luma_back   <= ql_luma_now;
      ql_chroma_back <= ql_chroma_now;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_comp
    for (genvar i = 0; i < 3; i++) begin : g_sample
      enc_quant u_quant (
        .clk       (clk),
        .rst_n     (rst_n),
        .stage0    (en && phase == 3'd3),
        .stage1    (en && phase == 3'd4),
        .stage2    (en && phase == 3'd5),
        .x         (x[c][i]),
        .pred      (pred[c][i]),
        .ql        (ql[c]),
        .ql_back   (ql_back[c]),
        .r_reg     (r_reg[c][i]),
        .size      (need[c][i]),
        .q         (q[c][i]),
        .q_mpp     (q_mpp[c][i]),
        .r_mpp     (r_mpp[c][i])
      );
    end
  end

  // SIZES
  logic [3:0][3:0] state;                  // size state by component, Cb and Cr apart
  logic [3:0][3:0] predicted;              // Q
  logic [3:0][3:0] size_limit;             // S(ql)
  logic [7:0]      mpp_bits;

  function automatic int state_of(input int c, input logic c420, input logic odd);
    if (c == COMP_CB && c420 && odd) return COMP_CR;
    return c;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpp_bits   <= '0;
      predicted  <= '0;
      size_limit <= '0;
    end else begin
      if (en && phase == 3'd4) begin
        logic [7:0] luma_sample, chroma_sample;
        luma_sample   = 8'd10 - 8'(ql_luma_now);
        chroma_sample = 8'd10 - 8'(ql_chroma_now);
        mpp_bits <= 8'd3 + (luma_sample << 2) + (luma_sample << 1) + (chroma_sample << 1) + chroma_sample
                  + (chroma420 ? 8'd0 : (chroma_sample << 1) + chroma_sample);
      end
      if (en && phase == 3'd5)
        for (int c = 0; c < 4; c++) begin
          logic [4:0] st;
          st = meta.first ? 5'd0 : 5'(state[state_of(c, chroma420, meta.odd)]);
          size_limit[c] <= size_max(ql_back[c]);
          if (st <= 5'(ql_back[c]))
            predicted[c] <= 4'd0;
          else if (st - 5'(ql_back[c]) > 5'(size_max(ql_back[c])))
            predicted[c] <= size_max(ql_back[c]);
          else
            predicted[c] <= 4'(st - 5'(ql_back[c]));
        end
    end
  end

  logic [3:0][3:0] required;               // R
  logic [3:0][3:0] coded;                  // s
  logic [3:0][5:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      required <= '0;
      coded    <= '0;
      length   <= '0;
    end else if (en && phase == 3'd0) begin
      for (int c = 0; c < 4; c++) begin
        logic [3:0] r, s;
        r = need[c][0];
        if (need[c][1] > r) r = need[c][1];
        if (need[c][2] > r) r = need[c][2];
        s = (r > predicted[c]) ? r : predicted[c];
        required[c] <= r;
        coded[c]    <= s;
        length[c]   <= !is_active(c, chroma420) ? 6'd0
                     : (6'(s) << 2) - 6'(predicted[c]) + ((s != size_limit[c]) ? 6'd1 : 6'd0);
      end
    end
  end

  // MODE DECISION, PHASE 1
  // The header is taken off the MPP size a phase early, so the decision is the
  // element sum against a register.
  logic       mpp;
  logic [7:0] element_bits;
  logic [7:0] mpp_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mpp_limit <= '0;
    else if (en && phase == 3'd5)
      mpp_limit <= mpp_bits - (mode_bp ? 8'd6 : 8'd2);
  end

  // Summed as a tree, so the compare follows two adders, not four. An
  // inactive component has a length of 0.
  assign element_bits = (8'(length[COMP_Y0]) + 8'(length[COMP_CB])) + (8'(length[COMP_CR]) + 8'(length[COMP_Y1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpp         <= 1'b0;
      bits        <= '0;
      state       <= '0;
      recon       <= '0;
      write_valid <= 1'b0;
      write_base  <= '0;
      write_odd   <= 1'b0;
    end else if (en && phase == 3'd1) begin
      logic choose_mpp;
      choose_mpp = element_bits > mpp_limit;
      mpp  <= choose_mpp;
      bits <= choose_mpp ? mpp_bits : element_bits + (mode_bp ? 8'd6 : 8'd2);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 3; i++)
          recon[0][c][i] <= choose_mpp ? r_mpp[c][i] : r_reg[c][i];
      recon[3:1] <= recon[2:0];
      write_valid <= meta_back.valid;
      write_base  <= meta_back.base;
      write_odd   <= meta_back.odd;
      if (meta_back.valid) begin
        for (int p = 0; p < 4; p++)
          if (meta_back.first) state[p] <= 4'd0;
        for (int c = 0; c < 4; c++)
          if (is_active(c, chroma420) && !choose_mpp)
            state[state_of(c, chroma420, meta_back.odd)] <= required[c] + ql_back[c];
      end
    end
  end

  // GROUP RECORD, PHASE 2
  logic record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid    <= 1'b0;
      record_valid <= 1'b0;
      grp          <= '0;
    end else if (en) begin
      grp_valid <= phase == 3'd3 && record_valid;
      if (phase == 3'd2) begin
        record_valid    <= meta_back.valid;
        grp.slice_first <= meta_back.first;
        grp.slice_last  <= meta_back.slice_last;
        grp.frame_last  <= meta_back.frame_last;
        grp.line_last   <= meta_back.line_last;
        grp.flat        <= flat;
        grp.mode        <= mpp ? MODE_MPP : (mode_bp ? MODE_BP : MODE_MMAP);
        grp.vi          <= mpp ? 3'd0 : vector;
        grp.stuff       <= stuff && meta_back.valid;
        grp.bits        <= bits;
        grp.qp          <= qp;
        for (int c = 0; c < 4; c++) begin
          grp.comp[c].active    <= is_active(c, chroma420);
          grp.comp[c].ql        <= is_active(c, chroma420) ? ql_back[c] : 4'd0;
          grp.comp[c].pred_size <= (mpp || !is_active(c, chroma420)) ? 4'd0 : predicted[c];
          grp.comp[c].size      <= !is_active(c, chroma420) ? 4'd0 : mpp ? 4'd10 - ql_back[c] : coded[c];
          for (int i = 0; i < 3; i++)
            grp.comp[c].q[i]    <= !is_active(c, chroma420) ? 11'd0 : mpp ? 11'($signed(q_mpp[c][i])) : q[c][i];
        end
      end
      if (phase == 3'd3)
        record_valid <= 1'b0;
    end
  end

endmodule
