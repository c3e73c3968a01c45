// Rate control, buffer fullness, stuffing and end-of-slice guard of one slice.
module enc_rate
  import dsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               prep0,         // en and phase of each step
  input  logic               prep1,
  input  logic               choose,
  input  logic               finish,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rc_set_t            set,           // frame constants, only T, QP limits and QP values used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][8:0]    step_up,       // BPG + OFS[j] + HI
  input  logic [7:0][8:0]    target,        // BPG + OFS[j]
  input  logic [7:0][8:0]    step_down,     // BPG + OFS[j] - HI
  input  logic [7:0]         budget,        // BPG
  input  logic signed [25:0] guard_start,   // K(0) = (BPG - 15) * G_total - 474
  input  logic               first,         // group is the first of its slice
  input  logic               flat,
  input  logic               draining,      // group index >= X
  input  logic [7:0]         bits,          // coded size, valid at finish
  output logic [3:0]         qp,            // valid after choose
  output logic               stuff,         // combinational at finish
  output logic signed [13:0] fullness       // F after the finished group
);

  // F stays within 0 .. T[6] + MAXG + 15 * X (4,373 bits), so 14 bits hold it.
  // Guard level K(g) = L0 + CAP(g-1) - MAXG + 15, so group g is forced to
  // QP 15 when F(g-1) > K(g). It starts at K(0) and moves by 15 - drain(g).
  logic signed [25:0] guard_level;
  logic               guard;
  logic [2:0]         step_code;             // 0 .. 4 for steps -2 .. +2
  logic [3:0]         qp_low, qp_high;
  logic               top_range;             // j = 7, where flatness is ignored

  // PREPARATION FROM F(g-1)
  logic signed [13:0] base;                  // F(g-1) - drain(g)
  logic signed [25:0] level_next;            // K(g+1)
  logic               drain_now;             // drain(g) is BPG
  logic signed [9:0]  guard_margin;          // K(g+1) - base, limited to -64 .. 320
  logic [6:0][8:0]    level_gap;             // T[i] - base, limited to 0 .. 256
  logic [8:0]         stuff_gap;             // -base, limited to 0 .. 256

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base       <= '0;
      level_next <= '0;
    end else if (prep0) begin
      base       <= (first ? 14'sd0 : fullness) - (draining ? $signed({6'd0, budget}) : 14'sd0);
      level_next <= (first ? guard_start : guard_level) + 26'sd15 - (draining ? $signed({18'd0, budget}) : 26'sd0);
    end
  end

  // bits is at most 255, so a gap below 0 or above 255 only has to keep its
  // side, and base + bits >= T[i] becomes bits >= level_gap[i] without an add.
  function automatic logic [8:0] limit_gap(input logic signed [14:0] gap);
    if (gap < 15'sd0)   return 9'd0;
    if (gap > 15'sd256) return 9'd256;
    return gap[8:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_now    <= 1'b0;
      guard_margin <= '0;
      level_gap    <= '0;
      stuff_gap    <= '0;
    end else if (prep1) begin
      logic signed [25:0] margin;
      drain_now <= draining;
      margin = level_next - 26'(base);
      if (margin < -26'sd64)
        guard_margin <= -10'sd64;
      else if (margin > 26'sd320)
        guard_margin <= 10'sd320;
      else
        guard_margin <= margin[9:0];
      for (int i = 0; i < 7; i++)
        level_gap[i] <= limit_gap($signed({3'd0, set.thresh[i]}) - 15'(base));
      stuff_gap <= limit_gap(-15'(base));
    end
  end

  // FINISH, FULLNESS AND NEXT RANGE
  // bits is compared with the step levels of all eight ranges while the range
  // itself is found, and the hot range then picks the results. The thresholds
  // rise, so exactly one range is hot.
  logic [6:0] above_t;
  logic [7:0] range_hot;
  logic [8:0] bits9;
  logic signed [13:0] raw;                   // F(g) before stuffing
  logic [7:0] over_up, over_target, at_target, over_down;
  logic [3:0] low_sel, high_sel;

  always_comb begin
    bits9 = {1'b0, bits};
    raw   = base + $signed({6'd0, bits});
    stuff = drain_now && bits9 < stuff_gap;
    for (int i = 0; i < 7; i++) above_t[i] = bits9 >= level_gap[i] && !stuff;
    for (int j = 0; j < 8; j++) begin
      range_hot[j]   = ((j == 0) || above_t[j == 0 ? 0 : j - 1]) && ((j == 7) || !above_t[j == 7 ? 6 : j]);
      over_up[j]     = bits9 > step_up[j];
      over_target[j] = bits9 > target[j];
      at_target[j]   = bits9 == target[j];
      over_down[j]   = bits9 >= step_down[j];
    end
    low_sel  = '0;
    high_sel = '0;
    for (int j = 0; j < 8; j++) begin
      low_sel  |= range_hot[j] ? set.min_qp[j] : 4'd0;
      high_sel |= range_hot[j] ? set.max_qp[j] : 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fullness    <= '0;
      guard_level <= '0;
      guard       <= 1'b0;
      step_code   <= 3'd2;
      qp_low      <= '0;
      qp_high     <= '0;
      top_range   <= 1'b0;
    end else if (finish) begin
      fullness    <= raw + (stuff ? 14'sd48 : 14'sd0);
      guard_level <= level_next;
      if (stuff)
        guard <= $signed({1'b0, bits9}) + 10'sd48 > guard_margin;
      else
        guard <= $signed({1'b0, bits9}) > guard_margin;
      top_range   <= range_hot[7];
      qp_low      <= low_sel;
      qp_high     <= high_sel;
      if ((range_hot & over_up) != 8'd0)          step_code <= 3'd4;
      else if ((range_hot & over_target) != 8'd0) step_code <= 3'd3;
      else if ((range_hot & at_target) != 8'd0)   step_code <= 3'd2;
      else if ((range_hot & over_down) != 8'd0)   step_code <= 3'd1;
      else                                        step_code <= 3'd0;
    end
  end

  // CHOOSE QP
  logic [5:0] qp_sum;                        // -2 .. 17, two's complement
  logic [3:0] qp_rc;

  always_comb begin
    qp_sum = 6'(qp) + 6'(step_code) - 6'd2;
    if (first)
      qp_rc = set.init_qp;
    else if (qp_sum[5] || qp_sum < 6'(qp_low))
      qp_rc = qp_low;
    else if (qp_sum > 6'(qp_high))
      qp_rc = qp_high;
    else
      qp_rc = qp_sum[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      qp <= '0;
    else if (choose) begin
      if (first ? guard_start < 0 : guard)
        qp <= 4'd15;
      else if (flat && (first || !top_range) && qp_rc > set.flat_qp)
        qp <= set.flat_qp;
      else
        qp <= qp_rc;
    end
  end

endmodule
