// Source clock watchdog: loss detection and frequency window on clk_osc.
module clock_watchdog #(
  parameter int LOSS_CYCLES   = 32,
  parameter int WINDOW_CYCLES = 1024
) (
  input  logic        clk_vid,
  input  logic        rst_por_vid_n,   // power-on only, so a vid soft reset never breaks a window
  input  logic        clk_osc,
  input  logic        rst_osc_n,
  input  logic [31:0] freq_window,     // {high, low}
  output logic        capture_hold,    // clk_osc level, resets capture while set
  output logic        clock_present,
  output logic        freq_ok,
  output logic [15:0] freq_measured,
  output logic        lost,            // one-cycle pulses
  output logic        off_window
);

  // SOURCE COUNTER
  logic [15:0] vid_count;
  logic [15:0] vid_gray;

  always_ff @(posedge clk_vid or negedge rst_por_vid_n) begin
    if (!rst_por_vid_n) begin
      vid_count <= '0;
      vid_gray  <= '0;
    end else begin
      vid_count <= vid_count + 16'd1;
      vid_gray  <= (vid_count + 16'd1) ^ ((vid_count + 16'd1) >> 1);
    end
  end

  // CROSSING
  // Only one bit of the Gray count changes per clk_vid cycle, so per-bit
  // synchronizers give a value that was held at some time.
  logic [15:0] gray_sync;
  logic        toggle_sync;

  for (genvar i = 0; i < 16; i++) begin : g_gray
    sync_bit u_sync (.clk(clk_osc), .rst_n(rst_osc_n), .d(vid_gray[i]), .q(gray_sync[i]));
  end

  // Bit 4 changes every 16 clk_vid cycles. A faster bit can alias against
  // 25 MHz (a 75 MHz toggle samples as a constant).
  sync_bit u_toggle (.clk(clk_osc), .rst_n(rst_osc_n), .d(vid_count[4]), .q(toggle_sync));

  function automatic logic [15:0] to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  wire [15:0] sampled = to_binary(gray_sync);

  // LOSS
  logic       toggle_last;
  logic [5:0] quiet;

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      toggle_last   <= 1'b0;
      quiet         <= '0;
      clock_present <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        quiet         <= '0;
        clock_present <= 1'b1;
      end else if (quiet != 6'(LOSS_CYCLES - 1)) begin
        quiet <= quiet + 6'd1;
      end else begin
        clock_present <= 1'b0;
      end
    end
  end

  // FREQUENCY WINDOW
  logic [$clog2(WINDOW_CYCLES)-1:0] window_timer;
  logic [15:0] window_start;
  logic        window_primed;           // a start sample exists
  logic        window_clean;            // no loss since the start sample
  logic        measured;

  wire window_end = window_timer == '1;
  wire [15:0] window_count = sampled - window_start;

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      window_timer  <= '0;
      window_start  <= '0;
      window_primed <= 1'b0;
      window_clean  <= 1'b0;
      measured      <= 1'b0;
      freq_measured <= '0;
      freq_ok       <= 1'b0;
    end else begin
      window_timer <= window_timer + 1'b1;
      measured     <= 1'b0;
      if (!clock_present)
        window_clean <= 1'b0;
      if (window_end) begin
        window_start  <= sampled;
        window_primed <= 1'b1;
        window_clean  <= clock_present;
        if (window_primed) begin
          measured      <= window_clean && clock_present;
          freq_measured <= window_count;
          freq_ok       <= window_clean && clock_present &&
                           window_count >= freq_window[15:0] &&
                           window_count <= freq_window[31:16];
        end
      end
      if (!clock_present)
        freq_ok <= 1'b0;
    end
  end

  // HOLD AND FAULTS
  // Capture is held from power-on until the first clean window, and again from
  // any loss or bad window until a clean window lands inside the limits.
  logic was_off;

  always_ff @(posedge clk_osc or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      capture_hold <= 1'b1;
      lost         <= 1'b0;
      off_window   <= 1'b0;
      was_off      <= 1'b0;
    end else begin
      lost       <= 1'b0;
      off_window <= 1'b0;
      if (measured)
        was_off <= !freq_ok;
      if (clock_present && quiet == 6'(LOSS_CYCLES - 1) && toggle_sync == toggle_last) begin
        capture_hold <= 1'b1;
        lost         <= 1'b1;
      end else if (measured) begin
        if (freq_ok) begin
          capture_hold <= 1'b0;
        end else begin
          if (!was_off)
            off_window <= 1'b1;
          capture_hold <= 1'b1;
        end
      end
    end
  end

endmodule
