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
  input  rc_set_t            set,           // frame constants, bpp, X and FLAT_THR unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]         budget,        // BPG
  input  logic signed [25:0] guard_start,   // K(0) = (BPG - 15) * G_total - 474
  input  logic               first,         // group is the first of its slice
  input  logic               flat,
  input  logic               draining,      // group index >= X
  input  logic [7:0]         bits,          // coded size, valid at finish
  output logic [3:0]         qp,            // valid after choose
  output logic               stuff,         // combinational at finish
  output logic signed [25:0] fullness       // F after the finished group
);

  // Guard level K(g) = L0 + CAP(g-1) - MAXG + 15, so group g is forced to QP 15
  // when F(g-1) > K(g). It starts at K(0) and moves by 15 - drain(g) per group.
  logic signed [25:0] guard_level;
  logic               guard;
  logic [2:0]         step_code;             // 0 .. 4 for steps -2 .. +2
  logic [3:0]         qp_low, qp_high;
  logic               top_range;             // j = 7, where flatness is ignored

  // PREPARATION FROM F(g-1)
  logic signed [25:0] base;                  // F(g-1) - drain(g)
  logic signed [25:0] level_next;            // K(g+1)
  logic [6:0][8:0]    range_at;              // bits at which F(g) reaches T[i]
  logic [8:0]         stuff_below;
  logic [8:0]         guard_at, guard_at_stuffed;

  function automatic logic [8:0] sat9(input logic signed [25:0] v);
    if (v < 0) return 9'd0;
    if (v > 26'sd256) return 9'd256;
    return v[8:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base       <= '0;
      level_next <= '0;
    end else if (prep0) begin
      base       <= (first ? 26'sd0 : fullness) - (draining ? 26'(budget) : 26'sd0);
      level_next <= (first ? guard_start : guard_level) + 26'sd15 - (draining ? 26'(budget) : 26'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_at         <= '0;
      stuff_below      <= '0;
      guard_at         <= '0;
      guard_at_stuffed <= '0;
    end else if (prep1) begin
      for (int i = 0; i < 7; i++)
        range_at[i] <= sat9($signed({14'd0, set.thresh[i]}) - base);
      stuff_below      <= draining ? sat9(-base) : 9'd0;
      guard_at         <= sat9(level_next - base + 26'sd1);
      guard_at_stuffed <= sat9(level_next - base - 26'sd47);
    end
  end

  // FINISH, FULLNESS AND NEXT RANGE
  logic [6:0]  above_t;
  logic [7:0]  range_hot;
  logic [8:0]  bits9;
  logic [7:0][2:0] step_of;

  always_comb begin
    bits9 = {1'b0, bits};
    stuff = bits9 < stuff_below;
    for (int i = 0; i < 7; i++) above_t[i] = (bits9 >= range_at[i]) && !stuff;
    for (int j = 0; j < 8; j++)
      range_hot[j] = ((j == 0) || above_t[j == 0 ? 0 : j - 1]) && ((j == 7) || !above_t[j == 7 ? 6 : j]);
    for (int j = 0; j < 8; j++) begin
      logic [8:0] target;
      target = 9'(budget) + 9'($signed(set.offset[j]));
      if (bits9 > target + 9'(set.hi))       step_of[j] = 3'd4;
      else if (bits9 > target)               step_of[j] = 3'd3;
      else if (bits9 == target)              step_of[j] = 3'd2;
      else if (bits9 + 9'(set.hi) >= target) step_of[j] = 3'd1;
      else                                   step_of[j] = 3'd0;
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
      fullness    <= base + 26'(bits) + (stuff ? 26'sd48 : 26'sd0);
      guard_level <= level_next;
      guard       <= stuff ? (bits9 >= guard_at_stuffed) : (bits9 >= guard_at);
      top_range   <= range_hot[7];
      step_code   <= '0;
      qp_low      <= '0;
      qp_high     <= '0;
      for (int j = 0; j < 8; j++)
        if (range_hot[j]) begin
          step_code <= step_of[j];
          qp_low    <= set.min_qp[j];
          qp_high   <= set.max_qp[j];
        end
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
