// LVDS link transmitter with a store-and-forward link FIFO.
module link_tx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lf_wr,
  input  logic [63:0] lf_data,
  input  logic        lf_sop,
  input  logic        lf_eop,
  input  logic        lf_drop,
  output logic        lf_full,
  output logic        lf_drained,
  input  logic        clk_link,
  input  logic        clk_link_e,
  input  logic        rst_link_n,
  input  logic        link_gear_rst,
  output logic [3:0]  lvds_data,
  output logic        lvds_clk,
  output logic        link_idle,
  output logic        link_fault_overflow,
  output logic        link_sending
);

  import link_defs_pkg::*;

  localparam int WORDS   = 1024;       // two 482-word packets and room to spare
  localparam int PACKETS = 32;
  localparam int MARK_LEVEL_BITS = $clog2(PACKETS) + 1;

  // CORE SIDE
  logic        data_full;
  logic [$clog2(WORDS):0] data_level;
  logic        data_closed;
  logic        skip;
  logic        data_push;
  logic        mark_full;
  logic [MARK_LEVEL_BITS-1:0] mark_level;
  logic [1:0]  end_delay;
  logic [1:0]  drop_delay;

  // Two marks may still be on their way into the mark FIFO.
  assign lf_full   = data_full || mark_full || mark_level >= MARK_LEVEL_BITS'(PACKETS - 2);
  assign data_push = lf_wr && !lf_full && (lf_sop || !skip);

  // A link reset flushes the FIFO while the core may be in the middle of a
  // packet. The words up to the next sop are taken from the core and dropped,
  // so a packet tail never reaches the link. The FIFO shows a flush as full
  // with a level of zero.
  assign data_closed = data_full && data_level == '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)                  skip <= 1'b0;
    else if (data_closed)             skip <= 1'b1;
    else if (lf_wr && !lf_full && lf_sop) skip <= 1'b0;
  end

  // The end mark of a packet is written two cycles after its eop word, so it never
  // reaches the link side before the last data word does. Both FIFOs cross their
  // pointers with the same synchronizer depth.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_delay           <= '0;
      drop_delay          <= '0;
      link_fault_overflow <= 1'b0;
    end else begin
      end_delay           <= {end_delay[0], data_push && lf_eop};
      drop_delay          <= {drop_delay[0], lf_drop};
      link_fault_overflow <= lf_wr && lf_full;
    end
  end

  // The levels count a word until the read side's pointer is back here, so
  // an empty FIFO pair means the link has taken every word and end mark.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) lf_drained <= 1'b0;
    else lf_drained <= data_level == '0 && mark_level == '0 && end_delay == '0 && !data_push;
  end

  // LINK-SIDE RESETS
  // The gearbox reset clears the lane stage, the framer and the FIFO read side.
  // The link reset clears all but the lane stage.
  logic        gear_rst_n;
  logic        framer_rst_n;

  reset_sync u_gear_reset (.clk(clk_link), .arst_n(!link_gear_rst), .rst_n(gear_rst_n));

  // The framer and FIFO read side take their reset from a synchronizer of their
  // own, because the gearbox one is placed by the LVDS pins and its gated output
  // crossed the die into every read-side flop (8.0 ns on one whole-device seed).
  reset_sync u_framer_reset (.clk(clk_link), .arst_n(rst_link_n && gear_rst_n), .rst_n(framer_rst_n));

  // LINK FIFO
  // The drop flag travels with the end mark, not with the data words.
  logic [64:0] data_word;          // {eop, data}
  logic        data_empty;
  logic        data_pop;
  logic        mark_drop;
  logic        mark_empty;
  logic        mark_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  // The words leave through the block RAM output register, because the read
  // latch alone takes 4.26 ns of the 6.67 ns link clock.
  async_fifo #(.WIDTH(65), .DEPTH(WORDS), .OUTPUT_REG(1'b1)) u_data_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (data_push),
    .wr_data  ({lf_eop, lf_data}),
    .wr_full  (data_full),
    .wr_level (data_level),
    .rd_clk   (clk_link),
    .rd_rst_n (framer_rst_n),
    .rd_en    (data_pop),
    .rd_data  (data_word),
    .rd_empty (data_empty),
    .rd_level ()
  );

  async_fifo #(.WIDTH(1), .DEPTH(PACKETS)) u_mark_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (end_delay[1]),
    .wr_data  (drop_delay[1]),
    .wr_full  (mark_full),
    .wr_level (mark_level),
    .rd_clk   (clk_link),
    .rd_rst_n (framer_rst_n),
    .rd_en    (mark_pop),
    .rd_data  (mark_drop),
    .rd_empty (mark_empty),
    .rd_level ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // LINK SIDE
  kind_t       kind;
  logic [15:0] word;
  logic        idle_out;
  logic        idle_next;
  logic        idle_next_low;
  logic        sending;
  logic        quiet;

  link_framer u_framer (
    .clk           (clk_link),
    .rst_n         (framer_rst_n),
    .data_word     (data_word),
    .data_empty    (data_empty),
    .data_pop      (data_pop),
    .mark_drop     (mark_drop),
    .mark_empty    (mark_empty),
    .mark_pop      (mark_pop),
    .idle_out      (idle_out),
    .idle_next     (idle_next),
    .idle_next_low (idle_next_low),
    .kind          (kind),
    .word          (word),
    .sending       (sending),
    .quiet         (quiet)
  );

  link_lanes u_lanes (
    .clk_link      (clk_link),
    .clk_link_e    (clk_link_e),
    .link_gear_rst (link_gear_rst),
    .rst_n         (gear_rst_n),
    .kind          (kind),
    .word          (word),
    .idle_out      (idle_out),
    .idle_next     (idle_next),
    .idle_next_low (idle_next_low),
    .lvds_data     (lvds_data),
    .lvds_clk      (lvds_clk)
  );

  // STATUS TO THE CORE
  sync_bit #(.RESET_VALUE(1'b1)) u_idle_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(quiet), .q(link_idle));

  sync_bit u_sending_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(sending), .q(link_sending));

endmodule
