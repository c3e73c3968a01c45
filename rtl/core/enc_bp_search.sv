// Block-prediction vector search over the originals of one group.
module enc_bp_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic [2:0]       phase,           // pixel of the group presented on the predictor inputs
  input  logic             chroma420,
  input  logic             line_odd,
  input  logic             above_luma,
  input  logic             above_chroma,
  input  logic [9:0]       left_y,          // last container pixel before the group
  input  logic [9:0]       left_c,
  input  logic [9:0]       up_b_y,          // line above at the pixel and one to the left
  input  logic [9:0]       up_c_y,
  input  logic [9:0]       up_b_c,
  input  logic [9:0]       up_c_c,
  input  logic [9:0]       cur_y,           // the same pixel one clock later
  input  logic [9:0]       cur_c,
  input  logic [7:0][9:0]  ref_y,           // same component, 3 + vi container pixels back
  input  logic [7:0][9:0]  ref_c,
  output logic             use_bp,          // from phase 4 of the next group period
  output logic [2:0]       vector
);

  localparam int SW = 14;

  // a + b - c <= min(a, b) is c >= max(a, b), and a + b - c >= max(a, b) is
  // c <= min(a, b), so the compares run beside the add instead of after it.
  function automatic logic [9:0] med3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic [9:0] lo, hi;
    lo = (a < b) ? a : b;
    hi = (a < b) ? b : a;
    if (c >= a && c >= b) return lo;
    if (c <= a && c <= b) return hi;
    return a + b - c;
  endfunction

  // STAGE 1, MODIFIED MEDIAN OF THE PIXEL
  logic [9:0] pred_y, pred_c;
  logic       chroma_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_y    <= '0;
      pred_c    <= '0;
      chroma_on <= 1'b0;
    end else if (en) begin
      pred_y    <= above_luma ? med3(left_y, up_b_y, up_c_y) : left_y;
      pred_c    <= above_chroma ? med3(left_c, up_b_c, up_c_c) : left_c;
      chroma_on <= !chroma420 || (phase[0] == line_odd);
    end
  end

  // STAGE 2, DIFFERENCES
  // |d| is d with its bits inverted, plus one, when d < 0. Both plus-ones are
  // added together with the inverted values.
  logic [8:0][10:0] terms;                 // 0..7 vectors, 8 modified median
  logic [8:0][9:0]  other_y, other_c;

  assign other_y = {pred_y, ref_y};
  assign other_c = {pred_c, ref_c};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms <= '0;
    end else if (en) begin
      for (int v = 0; v < 9; v++) begin
        logic [10:0] dy, dc;
        dy = {1'b0, cur_y} - {1'b0, other_y[v]};
        dc = chroma_on ? {1'b0, cur_c} - {1'b0, other_c[v]} : 11'd0;
        terms[v] <= 11'(dy[9:0] ^ {10{dy[10]}}) + 11'(dc[9:0] ^ {10{dc[10]}}) + 11'(dy[10]) + 11'(dc[10]);
      end
    end
  end

  // STAGE 3, SUMS OVER SIX PIXELS
  logic [8:0][SW-1:0] sad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad <= '0;
    end else if (en) begin
      for (int v = 0; v < 9; v++)
        sad[v] <= ((phase == 3'd2) ? '0 : sad[v]) + SW'(terms[v]);
    end
  end

  // MINIMUM, PHASES 2 AND 3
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
      if (phase == 3'd2) begin
        for (int half = 0; half < 2; half++) begin
          logic [SW-1:0] s0, s1;
          logic          i0, i1;
          i0 = sad[4*half+1] < sad[4*half];
          s0 = i0 ? sad[4*half+1] : sad[4*half];
          i1 = sad[4*half+3] < sad[4*half+2];
          s1 = i1 ? sad[4*half+3] : sad[4*half+2];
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
      if (phase == 3'd3) begin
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
