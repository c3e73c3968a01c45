// Link output stage: CRC, idle fill, packet closing and the lane gearboxes.
module link_lanes (
  input  logic        clk_link,
  input  logic        clk_link_e,
  input  logic        link_gear_rst,
  input  logic        rst_n,          // link_gear_rst synchronized to clk_link
  input  link_defs_pkg::kind_t kind,
  input  logic [15:0] word,
  output logic        idle_out,
  output logic        idle_next,      // idle in the next clock if kind is K_IDLE then
  output logic        idle_next_low,  // and that word is 0x0000
  output logic [3:0]  lvds_data,
  output logic        lvds_clk
);

  import link_defs_pkg::*;

  // This stage runs on the gearbox reset alone. It keeps its state through a link
  // reset, so it can still close a cut packet with two CRC words while the framer
  // is held in reset. The framer outputs change asynchronously when rst_link_n
  // asserts; a sample taken in that cycle can only leave a wrong CRC in a packet
  // that is being cut anyway.

  // WORD SELECT
  logic [15:0] out_word;
  logic [31:0] crc;
  logic        in_packet;
  logic        closing;          // second CRC word of a cut packet is next
  logic        idle_high;        // next idle word is 0xFFFF

  logic        cut;
  logic        idle_toggle;

  assign cut         = !closing && in_packet && kind == K_IDLE;
  assign idle_out    = !closing && !cut && kind == K_IDLE;
  assign idle_toggle = !closing && !cut && !(kind inside {K_SYNC, K_BODY, K_CRC_HIGH, K_CRC_LOW});

  // The framer decides a start one clock ahead, so it reads whether the word
  // after this one would be idle, and which idle word, if it sends K_IDLE then.
  always_comb begin
    if (closing)                idle_next = 1'b1;
    else if (cut)               idle_next = 1'b0;
    else if (kind == K_SYNC)    idle_next = 1'b0;
    else if (kind == K_CRC_LOW) idle_next = 1'b1;
    else                        idle_next = !in_packet;
  end

  assign idle_next_low = idle_toggle ? idle_high : !idle_high;

`ifdef SIMULATION
  logic ahead_valid;
  logic idle_ahead;
  logic idle_ahead_low;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid    <= 1'b0;
      idle_ahead     <= 1'b0;
      idle_ahead_low <= 1'b0;
    end else begin
      ahead_valid    <= 1'b1;
      idle_ahead     <= idle_next;
      idle_ahead_low <= idle_next_low;
    end
  end

  // The check reads the reset as data, on purpose
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_link)
    if (rst_n && ahead_valid && kind == K_IDLE
        && (idle_out != idle_ahead || (idle_out && idle_high == idle_ahead_low)))
      $error("link_lanes: idle word differs from the one announced a clock before");
  /* verilator lint_on SYNCASYNCNET */
`endif

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      out_word  <= '0;
      in_packet <= 1'b0;
      closing   <= 1'b0;
      idle_high <= 1'b1;
    end else if (closing) begin
      out_word  <= crc[15:0];
      closing   <= 1'b0;
      in_packet <= 1'b0;
    end else if (cut) begin
      // an inverted CRC is the register before the final inversion
      out_word <= crc[31:16];
      closing  <= 1'b1;
    end else begin
      case (kind)
        K_SYNC: begin
          out_word  <= word;
          in_packet <= 1'b1;
        end
        K_BODY: out_word <= word;
        K_CRC_HIGH: out_word <= ~crc[31:16];
        K_CRC_LOW: begin
          out_word  <= ~crc[15:0];
          in_packet <= 1'b0;
        end
        default: begin
          out_word  <= idle_high ? 16'hFFFF : 16'h0000;
          idle_high <= !idle_high;
        end
      endcase
    end
  end

  // CRC
  // The register has an enable and a set of its own, decoded from kind. Each
  // bit of the update is the parity of its own taps of {crc, word}, because
  // the update written as a loop mapped one or two LUT levels deeper.
  function automatic logic [47:0] crc_taps(input logic [4:0] index);
    logic [47:0] taps;
    logic [31:0] column;
    for (int j = 0; j < 48; j++) begin
      column  = j < 16 ? crc32_word('0, 16'(1) << j) : crc32_word(32'(1) << (j - 16), '0);
      taps[j] = column[index];
    end
    return taps;
  endfunction

  logic [47:0] crc_in;
  logic [31:0] crc_body;
  logic        crc_start;
  logic        crc_step;

  assign crc_in    = {crc, word};
  assign crc_start = !closing && kind == K_SYNC;
  assign crc_step  = !closing && kind == K_BODY;

  for (genvar b = 0; b < 32; b++) begin : g_crc
    localparam logic [47:0] TAPS = crc_taps(5'(b));
    assign crc_body[b] = ^(crc_in & TAPS);
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n)         crc <= '1;
    else if (crc_start) crc <= '1;
    else if (crc_step)  crc <= crc_body;
  end

`ifdef SIMULATION
  always_ff @(posedge clk_link)
    if (crc_step && crc_body != crc32_word(crc, word))
      $error("link_lanes: CRC taps differ from the CRC function");
`endif

  // GEARBOXES
  // Lane l sends bits 4l+3 down to 4l, and io_oddrx2 sends d[3] first.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    io_oddrx2 u_gear (
      .sclk(clk_link), .eclk(clk_link_e), .rst(link_gear_rst),
      .d(out_word[4*l +: 4]), .pad(lvds_data[l]));
  end

  io_oddrx2 u_clock_gear (
    .sclk(clk_link), .eclk(clk_link_e), .rst(link_gear_rst),
    .d(4'b1100), .pad(lvds_clk));

endmodule
