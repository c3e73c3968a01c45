// Quantizer and reconstruction of one sample, in three group phases.
module enc_quant (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stage0,      // en and phase of each stage
  input  logic              stage1,
  input  logic              stage2,
  input  logic [9:0]        x,           // original, held over stages 0 and 1
  input  logic [9:0]        pred,        // held over stages 0 to 2
  input  logic [3:0]        ql,          // valid from stage 1
  output logic signed [10:0] q_reg,
  output logic [9:0]        r_reg,
  output logic [3:0]        size,        // required size of q_reg
  output logic signed [9:0] q_mpp,
  output logic [9:0]        r_mpp
);

  logic [9:0]  mag;                      // |x - pred|
  logic        neg;
  logic [9:0]  level;                    // quantized magnitude after the clamp
  logic [10:0] step_back;                // level << ql

  // STAGE 0, RESIDUAL MAGNITUDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
      neg <= 1'b0;
    end else if (stage0) begin
      neg <= x < pred;
      mag <= (x < pred) ? pred - x : x - pred;
    end
  end

  // STAGE 1, SHIFT WITH ROUNDING
  logic [10:0] half;
  logic [10:0] low_mask;
  logic [10:0] rounded;
  logic        overflow;

  always_comb begin
    low_mask = (11'd1 << ql) - 11'd1;
    half     = (11'd1 << ql) >> 1;
    rounded  = {1'b0, mag} + half;
    // Only a positive residual can round up to 2^(10-ql), one past the largest
    // code, so bit 10 of the rounded magnitude is the whole clamp test.
    overflow = rounded[10] && !neg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level     <= '0;
      step_back <= '0;
      q_mpp     <= '0;
      r_mpp     <= '0;
    end else if (stage1) begin
      if (overflow) begin
        level     <= 10'((11'd1024 >> ql) - 11'd1);
        step_back <= 11'd1024 - (11'd1 << ql);
      end else begin
        level     <= 10'(rounded >> ql);
        step_back <= rounded & ~low_mask;
      end
      q_mpp <= $signed({~x[9], x[8:0]}) >>> ql;
      r_mpp <= (x & ~low_mask[9:0]) | half[9:0];
    end
  end

  // STAGE 2, VALUE, SIZE AND RECONSTRUCTION
  logic [9:0]         level_less;
  logic [9:0]         magnitude_bits;
  logic [3:0]         width;
  logic signed [11:0] sum;

  always_comb begin
    level_less     = level - 10'd1;
    magnitude_bits = neg ? level_less : level;
    width = 4'd0;
    for (int b = 0; b < 10; b++)
      if (magnitude_bits[b]) width = 4'(b + 1);
    sum = neg ? $signed({2'b00, pred}) - $signed({1'b0, step_back})
              : $signed({2'b00, pred}) + $signed({1'b0, step_back});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_reg  <= '0;
      r_reg  <= '0;
      size   <= '0;
    end else if (stage2) begin
      q_reg <= neg ? -$signed({1'b0, level}) : $signed({1'b0, level});
      size  <= (level == 10'd0) ? 4'd0 : width + 4'd1;
      if (sum < 0)
        r_reg <= 10'd0;
      else if (sum > 12'sd1023)
        r_reg <= 10'd1023;
      else
        r_reg <= sum[9:0];
    end
  end

endmodule
