// Prediction of the three samples of one component in a group.
module enc_predict (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic             block,         // BP, else MMAP
  input  logic [2:0]       vector,        // vi
  input  logic             above,         // line above exists
  input  logic [9:0]       left,          // A
  input  logic [2:0][9:0]  up,            // B of samples 0 .. 2
  input  logic [9:0]       up_before,     // C of sample 0
  input  logic [9:0][9:0]  history,       // reconstruction 1 .. 10 container pixels back
  output logic [2:0][9:0]  pred
);

  // MODIFIED MEDIAN
  // median(A, B, A + B - C) is min(A, B) when C is above both, max(A, B) when
  // C is below both, and A + B - C otherwise. One strict compare per pair is
  // enough because every tie gives the same value on each branch. A is
  // compared with C of sample i + 1 as it is compared with B of sample i.
  logic [2:0][9:0]  up_c;
  logic [3:0]       left_below;           // A < u, for C of sample 0 and B of samples 0 .. 2
  logic [2:0]       b_below_c;
  logic [2:0][9:0]  median;               // A without a line above

  always_comb begin
    up_c = {up[1], up[0], up_before};
    left_below[0] = left < up_before;
    for (int i = 0; i < 3; i++) begin
      left_below[i+1] = left < up[i];
      b_below_c[i]    = up[i] < up_c[i];
    end
    for (int i = 0; i < 3; i++) begin
      logic [9:0] grad;                  // used only between min and max, so no wrap
      logic c_high, c_low, a_less_b;
      grad     = left + (up[i] - up_c[i]);
      a_less_b = left_below[i+1];
      c_high   = left_below[i] && b_below_c[i];
      c_low    = !left_below[i] && !b_below_c[i];
      if (!above || (c_high && a_less_b) || (c_low && !a_less_b))
        median[i] = left;
      else if (c_high || c_low)
        median[i] = up[i];
      else
        median[i] = grad;
    end
  end

  // BLOCK VECTOR WINDOW
  // Sample i copies history[2 + vi - i], so the three samples read a window of
  // three neighbours that a three-stage shifter moves by vi.
  logic [5:0][9:0] by_four;
  logic [3:0][9:0] by_two;
  logic [2:0][9:0] window;

  always_comb begin
    for (int k = 0; k < 6; k++) by_four[k] = vector[2] ? history[k + 4] : history[k];
    for (int k = 0; k < 4; k++) by_two[k]  = vector[1] ? by_four[k + 2] : by_four[k];
    for (int k = 0; k < 3; k++) window[k]  = vector[0] ? by_two[k + 1] : by_two[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pred <= '0;
    else if (load)
      for (int i = 0; i < 3; i++)
        pred[i] <= block ? window[2 - i] : median[i];
  end

endmodule
