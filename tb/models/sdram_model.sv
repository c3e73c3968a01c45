`timescale 1ps/1fs
module sdram_model #(
  parameter realtime DQ_IN_DELAY  = 0.0,     // controller pad to part, write data
  parameter realtime DQ_OUT_DELAY = 0.0,     // part to controller pad, read data
  parameter realtime POWERUP      = 200.0e6, // wait after CKE rises, before PRECHARGE ALL
  parameter bit      POWER_DOWN   = 1'b0,    // CKE may fall after initialization
  parameter bit      DQ_OE_PROBE  = 1'b0     // dq_oe carries the controller's enable, else write words stand for it
) (
  input  logic [1:0]  sd_clk,
  input  logic        sd_cke,
  input  logic        sd_cs_n,
  input  logic        sd_ras_n,
  input  logic        sd_cas_n,
  input  logic        sd_we_n,
  input  logic [1:0]  sd_ba,
  input  logic [12:0] sd_a,
  input  logic [7:0]  sd_dqm,
  inout  wire  [63:0] sd_dq,
  input  logic        dq_oe,          // controller output enable at its DQ pads
  input  logic        expect_deselect
);

  // Parts 0 and 1 run on sd_clk[0], parts 2 and 3 on sd_clk[1]
  for (genvar p = 0; p < 4; p++) begin : part
    sdram_part #(.INDEX(p), .DQ_IN_DELAY(DQ_IN_DELAY), .DQ_OUT_DELAY(DQ_OUT_DELAY), .POWERUP(POWERUP),
                 .POWER_DOWN(POWER_DOWN), .DQ_OE_PROBE(DQ_OE_PROBE)) device (
      .clk(sd_clk[p / 2]), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
      .ba(sd_ba), .a(sd_a), .dqm(sd_dqm[2 * p +: 2]), .dq(sd_dq[16 * p +: 16]),
      .dq_oe(dq_oe), .expect_deselect(expect_deselect));
  end

  // A testbench may move the DQ flight times at the start of a run
  function automatic void set_dq_delays(realtime write_delay, realtime read_delay);
    part[0].device.dq_in_delay = write_delay;
    part[1].device.dq_in_delay = write_delay;
    part[2].device.dq_in_delay = write_delay;
    part[3].device.dq_in_delay = write_delay;
    part[0].device.dq_out_delay = read_delay;
    part[1].device.dq_out_delay = read_delay;
    part[2].device.dq_out_delay = read_delay;
    part[3].device.dq_out_delay = read_delay;
  endfunction

  function automatic int initializations();
    return part[0].device.initializations;
  endfunction

  function automatic void expect_reinit_pending();
    part[0].device.expect_reinit_pending();
    part[1].device.expect_reinit_pending();
    part[2].device.expect_reinit_pending();
    part[3].device.expect_reinit_pending();
  endfunction

  function automatic void expect_reinit_confirm();
    part[0].device.expect_reinit_confirm();
    part[1].device.expect_reinit_confirm();
    part[2].device.expect_reinit_confirm();
    part[3].device.expect_reinit_confirm();
  endfunction

  function automatic void expect_reset_cut();
    part[0].device.expect_reset_cut();
    part[1].device.expect_reset_cut();
    part[2].device.expect_reset_cut();
    part[3].device.expect_reset_cut();
  endfunction

  function automatic void expect_reinit_now();
    part[0].device.expect_reinit_now();
    part[1].device.expect_reinit_now();
    part[2].device.expect_reinit_now();
    part[3].device.expect_reinit_now();
  endfunction

  // Frame geometry for the slot bound checks, which stay off until it is given
  function automatic void set_geometry(int width, int height, int slot_base);
    part[0].device.set_geometry(width, height, slot_base);
    part[1].device.set_geometry(width, height, slot_base);
    part[2].device.set_geometry(width, height, slot_base);
    part[3].device.set_geometry(width, height, slot_base);
  endfunction

  // Shortest time allowed between a READ and a WRITE in either order
  function automatic void set_share_gap(realtime gap);
    part[0].device.t_share = gap;
    part[1].device.t_share = gap;
    part[2].device.t_share = gap;
    part[3].device.t_share = gap;
  endfunction

  function automatic longint slot_words_checked();
    return part[0].device.slot_words_checked + part[1].device.slot_words_checked +
           part[2].device.slot_words_checked + part[3].device.slot_words_checked;
  endfunction

  function automatic int slot_errors();
    return part[0].device.slot_errors + part[1].device.slot_errors +
           part[2].device.slot_errors + part[3].device.slot_errors;
  endfunction

  function automatic longint slot_words_masked();
    return part[0].device.slot_words_masked;
  endfunction

  function automatic longint contentions();
    return part[0].device.contentions + part[1].device.contentions + part[2].device.contentions +
           part[3].device.contentions;
  endfunction

  function automatic longint refreshes();
    return part[0].device.refreshes;
  endfunction

  function automatic realtime max_refresh_gap();
    return part[0].device.max_refresh_gap;
  endfunction

  // Byte lanes the parts drive now
  function automatic logic [7:0] dq_driven();
    return {part[3].device.dq_drive, part[2].device.dq_drive, part[1].device.dq_drive, part[0].device.dq_drive};
  endfunction

  function automatic int burst_length();
    return part[0].device.burst_length;
  endfunction

endmodule
