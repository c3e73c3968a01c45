// Block-prediction vector search over the originals of one group.
module enc_bp_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic [2:0]       phase,           // pixel of the group presented on cur_*
  input  logic             chroma420,
  input  logic             line_odd,
  input  logic             above_luma,
  input  logic             above_chroma,
  input  logic [9:0]       cur_y,           // original pixel of the searched group
  input  logic [9:0]       cur_c,
  input  logic [7:0][9:0]  ref_y,           // same component, 3 + vi container pixels back
  input  logic [7:0][9:0]  ref_c,
  input  logic [9:0]       left_y,          // last container pixel before the group
  input  logic [9:0]       left_c,
  input  logic [9:0]       up_b_y,          // line above at the pixel and one to the left
  input  logic [9:0]       up_c_y,
  input  logic [9:0]       up_b_c,
  input  logic [9:0]       up_c_c,
  output logic             use_bp,          // valid from the phase 2 after the last pixel
  output logic [2:0]       vector
);

  localparam int SW = 14;

  // SAMPLE DIFFERENCES
  function automatic logic [9:0] absdiff(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic logic [9:0] med3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic signed [11:0] grad;
    logic [9:0] lo, hi;
    grad = $signed({2'b00, a}) + $signed({2'b00, b}) - $signed({2'b00, c});
    lo = (a < b) ? a : b;
    hi = (a < b) ? b : a;
    if (grad <= $signed({2'b00, lo})) return lo;
    if (grad >= $signed({2'b00, hi})) return hi;
    return grad[9:0];
  endfunction

  logic        chroma_on;
  logic [9:0]  pred_y, pred_c;
  logic [8:0][10:0] terms;                 // 0..7 vectors, 8 modified median

  always_comb begin
    chroma_on = !chroma420 || (phase[0] == line_odd);
    pred_y = above_luma ? med3(left_y, up_b_y, up_c_y) : left_y;
    pred_c = above_chroma ? med3(left_c, up_b_c, up_c_c) : left_c;
    for (int v = 0; v < 8; v++)
      terms[v] = {1'b0, absdiff(cur_y, ref_y[v])} + (chroma_on ? {1'b0, absdiff(cur_c, ref_c[v])} : 11'd0);
    terms[8] = {1'b0, absdiff(cur_y, pred_y)} + (chroma_on ? {1'b0, absdiff(cur_c, pred_c)} : 11'd0);
  end

  // ACCUMULATE OVER SIX PIXELS
  logic [8:0][SW-1:0] sad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad <= '0;
    end else if (en) begin
      for (int v = 0; v < 9; v++)
        sad[v] <= ((phase == 3'd0) ? '0 : sad[v]) + SW'(terms[v]);
    end
  end

  // MINIMUM, TWO PHASES
  // Ties keep the lower index, as the coding rule asks.
  logic [1:0][SW-1:0] best_sad;
  logic [1:0][1:0]    best_index;
  logic [SW-1:0]      mmap_sad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sad   <= '0;
      best_index <= '0;
      mmap_sad   <= '0;
      use_bp     <= 1'b0;
      vector     <= '0;
    end else if (en) begin
      if (phase == 3'd0) begin
        for (int half = 0; half < 2; half++) begin
          logic [SW-1:0] s0, s1;
          logic [0:0]    i0, i1;
          s0 = (sad[4*half+1] < sad[4*half]) ? sad[4*half+1] : sad[4*half];
          i0 = (sad[4*half+1] < sad[4*half]) ? 1'b1 : 1'b0;
          s1 = (sad[4*half+3] < sad[4*half+2]) ? sad[4*half+3] : sad[4*half+2];
          i1 = (sad[4*half+3] < sad[4*half+2]) ? 1'b1 : 1'b0;
          if (s1 < s0) begin
            best_sad[half]   <= s1;
            best_index[half] <= {1'b1, i1};
          end else begin
            best_sad[half]   <= s0;
            best_index[half] <= {1'b0, i0};
          end
        end
        mmap_sad <= sad[8];
      end
      if (phase == 3'd1) begin
        if (best_sad[1] < best_sad[0]) begin
          use_bp <= best_sad[1] < mmap_sad;
          vector <= {1'b1, best_index[1]};
        end else begin
          use_bp <= best_sad[0] < mmap_sad;
          vector <= {1'b0, best_index[0]};
        end
      end
    end
  end

endmodule
