// Quantizer and reconstruction of one sample, in three group phases.
module enc_quant (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stage0,      // en and phase of each stage
  input  logic              stage1,
  input  logic              stage2,
  input  logic [9:0]        x,           // original, held over stages 0 and 1
  input  logic [9:0]        pred,        // held over stages 0 to 2
  input  logic [3:0]        ql,          // valid at stage 1
  input  logic [3:0]        ql_back,     // the same shift from a flop, valid at stage 2
  output logic [9:0]        r_reg,
  output logic [3:0]        size,        // required size of q
  output logic [10:0]       q,           // held from stage 2, two's complement
  output logic [9:0]        q_mpp,       // (x - 512) >> ql, two's complement
  output logic [9:0]        r_mpp
);

  // The loop keeps q << ql, which feeds the reconstruction without a shifter,
  // and takes the size from it. q itself is only needed in the group record,
  // so it is formed a stage later from step_back.
  logic [9:0]  mag;                      // |x - pred|
  logic        neg;                      // q < 0, held from stage 0
  logic [10:0] step_back;                // |q| << ql, held from stage 1
  logic [9:0]  mpp_back;                 // (x - 512) with the low ql bits cleared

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

  // STAGE 1, ROUNDING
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
      step_back <= '0;
      mpp_back  <= '0;
      r_mpp     <= '0;
    end else if (stage1) begin
      step_back <= overflow ? 11'd1024 - (11'd1 << ql) : rounded & ~low_mask;
      mpp_back  <= {~x[9], x[8:0]} & ~low_mask[9:0];
      r_mpp     <= (x & ~low_mask[9:0]) | half[9:0];
    end
  end

  // STAGE 2, SIZE AND RECONSTRUCTION
  // The size of q is bitlen(|q|) + 1, one less for a negative q whose
  // magnitude is a power of two, and |q| is step_back shifted down by ql.
  logic [3:0]         width;
  logic               single;
  logic signed [11:0] sum;

  always_comb begin
    width  = 4'd0;
    single = 1'b0;
    for (int b = 0; b < 11; b++)
      if (step_back[b]) begin
        width  = 4'(b + 1);
        single = (step_back & ~(11'd1 << b)) == 11'd0;
      end
    sum = neg ? $signed({2'b00, pred}) - $signed({1'b0, step_back})
              : $signed({2'b00, pred}) + $signed({1'b0, step_back});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_reg <= '0;
      size  <= '0;
      q     <= '0;
      q_mpp <= '0;
    end else if (stage2) begin
      logic signed [11:0] level;
      level = $signed({1'b0, step_back}) >>> ql_back;
      q     <= 11'(neg ? -level : level);
      q_mpp <= 10'($signed(mpp_back) >>> ql_back);
      if (step_back == 11'd0)
        size <= 4'd0;
      else
        size <= width + 4'd1 - ql_back - ((neg && single) ? 4'd1 : 4'd0);
      if (sum < 0)
        r_reg <= 10'd0;
      else if (sum > 12'sd1023)
        r_reg <= 10'd1023;
      else
        r_reg <= sum[9:0];
    end
  end

endmodule
