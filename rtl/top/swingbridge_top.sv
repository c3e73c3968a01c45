// Top level of the compression subsystem prototype on the LFE5U-85F.
module swingbridge_top
  import dsc_pkg::*;
#(
  // DELAYG steps on the video and USB inputs. 127 is the largest setting,
  // about 3.2 ns at an assumed 25 ps a step, and the closest to the middle of
  // the video window.
  parameter int VIDEO_IN_DELAY = 127,
  parameter int USB_IN_DELAY   = 127
) (
  input  logic        clk_osc,
  input  logic        rst_n,
  input  logic        vid_clk,
  input  logic [39:0] vid_data,
  input  logic        vid_hs,
  input  logic        vid_vs,
  input  logic        vid_de,
  output logic [1:0]  sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [7:0]  sd_dqm,
  inout  wire  [63:0] sd_dq,
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic [3:0]  lvds_data,
  output logic        lvds_clk,
  output logic [3:0]  status_led
);

  // CLOCKS AND RESETS
  logic clk_mem, clk_sdram, clk_core, clk_link, clk_link_e;
  logic link_gear_rst;
  logic locked;
  logic rst_osc_n, rst_vid_n, rst_mem_n, rst_core_n, rst_link_n, rst_usb_n, rst_por_core_n;
  logic rst_por_mem_n, rst_por_vid_n;
  logic [4:0] soft_reset;

  clock_gen u_clock_gen (
    .clk_osc      (clk_osc),
    .rst_osc_n    (rst_osc_n),
    .clk_mem      (clk_mem),
    .clk_sdram    (clk_sdram),
    .clk_core     (clk_core),
    .clk_link_e   (clk_link_e),
    .clk_link     (clk_link),
    .link_gear_rst(link_gear_rst),
    .locked       (locked)
  );

  reset_ctrl u_reset_ctrl (
    .rst_n         (rst_n),
    .clk_osc       (clk_osc),
    .clk_vid       (vid_clk),
    .clk_mem       (clk_mem),
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_usb       (usb_clk),
    .locked        (locked),
    .soft_reset    (soft_reset),
    .rst_osc_n     (rst_osc_n),
    .rst_vid_n     (rst_vid_n),
    .rst_mem_n     (rst_mem_n),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_usb_n     (rst_usb_n),
    .rst_por_core_n(rst_por_core_n),
    .rst_por_mem_n (rst_por_mem_n),
    .rst_por_vid_n (rst_por_vid_n)
  );

  // SPEED BRIDGE
  logic [3:0]       rd_valid;
  logic [3:0][21:0] rd_data;
  logic [3:0]       rd_pop;
  logic             desc_req;
  desc_t            desc;
  logic             desc_ack;
  logic             frame_done;
  logic             frame_abort;
  logic             capture_enable;
  desc_t            published;
  logic             published_valid;
  logic [31:0]      freq_window;
  logic [15:0]      bridge_status;
  logic [5:0]       bridge_fault_set;
  logic [31:0]      frames_committed;
  logic [15:0]      freq_measured;
  logic             frame_dropped;
  logic [9:0]       cf_peak;
  logic             peak_clear;

  // 200 us of power-up wait and one refresh every 7.5 us, in clk_mem cycles
  speed_bridge #(
    .INIT_CYCLES    (13_334),
    .REFRESH_CYCLES (500),
    .REFRESH_FIRST  (500),
    .READ_LATENCY   (4),
    .VIDEO_IN_DELAY (VIDEO_IN_DELAY)
  ) u_speed_bridge (
    .clk_vid         (vid_clk),
    .rst_vid_n       (rst_vid_n),
    .rst_por_vid_n   (rst_por_vid_n),
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .rst_por_mem_n   (rst_por_mem_n),
    .clk_sdram       (clk_sdram),
    .clk_osc         (clk_osc),
    .rst_osc_n       (rst_osc_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_por_core_n  (rst_por_core_n),
    .vid_data        (vid_data),
    .vid_hs          (vid_hs),
    .vid_vs          (vid_vs),
    .vid_de          (vid_de),
    .sd_clk          (sd_clk),
    .sd_cke          (sd_cke),
    .sd_cs_n         (sd_cs_n),
    .sd_ras_n        (sd_ras_n),
    .sd_cas_n        (sd_cas_n),
    .sd_we_n         (sd_we_n),
    .sd_ba           (sd_ba),
    .sd_a            (sd_a),
    .sd_dqm          (sd_dqm),
    .sd_dq           (sd_dq),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .desc_req        (desc_req),
    .desc            (desc),
    .desc_ack        (desc_ack),
    .frame_done      (frame_done),
    .abort           (frame_abort),
    .capture_enable  (capture_enable),
    .published       (published),
    .published_valid (published_valid),
    .freq_window     (freq_window),
    .status          (bridge_status),
    .fault_set       (bridge_fault_set),
    .frames_committed(frames_committed),
    .freq_measured   (freq_measured),
    .frame_dropped   (frame_dropped),
    .cf_peak         (cf_peak),
    .peak_clear      (peak_clear)
  );

  // COMPRESSION CORE
  logic             lf_wr;
  logic [63:0]      lf_data;
  logic             lf_sop, lf_eop, lf_drop, lf_full, lf_drained;
  logic [3:0][15:0] bal_peak;
  logic [3:0][15:0] ebuf_peak;
  logic             fault_request_short, fault_ebuf_overflow;
  logic [63:0]      probes;

  dsc_core u_dsc_core (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_pop             (rd_pop),
    .desc_req           (desc_req),
    .desc               (desc),
    .desc_ack           (desc_ack),
    .frame_done         (frame_done),
    .abort              (frame_abort),
    .lf_wr              (lf_wr),
    .lf_data            (lf_data),
    .lf_sop             (lf_sop),
    .lf_eop             (lf_eop),
    .lf_drop            (lf_drop),
    .lf_full            (lf_full),
    .lf_drained         (lf_drained),
    .bal_peak           (bal_peak),
    .ebuf_peak          (ebuf_peak),
    .peak_clear         (peak_clear),
    .fault_request_short(fault_request_short),
    .fault_ebuf_overflow(fault_ebuf_overflow),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy               (),
    /* verilator lint_on PINCONNECTEMPTY */
    .probes             (probes)
  );

  // LINK TRANSMITTER
  logic link_idle, link_fault_overflow, link_sending;

  link_tx u_link_tx (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .lf_wr              (lf_wr),
    .lf_data            (lf_data),
    .lf_sop             (lf_sop),
    .lf_eop             (lf_eop),
    .lf_drop            (lf_drop),
    .lf_full            (lf_full),
    .lf_drained         (lf_drained),
    .clk_link           (clk_link),
    .clk_link_e         (clk_link_e),
    .rst_link_n         (rst_link_n),
    .link_gear_rst      (link_gear_rst),
    .lvds_data          (lvds_data),
    .lvds_clk           (lvds_clk),
    .link_idle          (link_idle),
    .link_fault_overflow(link_fault_overflow),
    .link_sending       (link_sending)
  );

  // HOST BRIDGE, REGISTERS AND TRACE
  logic        reg_req, reg_we, reg_ack, reg_err;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        host_fault_crc, host_fault_timeout;
  logic        trace_enable;
  logic        trace_req, trace_we, trace_ack;
  logic [7:0]  trace_addr;
  logic [31:0] trace_wdata, trace_rdata;
  logic        pll_locked_core;

  host_bridge #(.USB_IN_DELAY(USB_IN_DELAY)) u_host_bridge (
    .clk_usb      (usb_clk),
    .rst_usb_n    (rst_usb_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .fault_crc    (host_fault_crc),
    .fault_timeout(host_fault_timeout)
  );

  sync_bit u_locked_core (.clk(clk_core), .rst_n(rst_por_core_n), .d(locked), .q(pll_locked_core));

  reg_file u_reg_file (
    .clk                     (clk_core),
    .rst_por_n               (rst_por_core_n),
    .reg_req                 (reg_req),
    .reg_we                  (reg_we),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .reg_err                 (reg_err),
    .capture_enable          (capture_enable),
    .trace_enable            (trace_enable),
    .soft_reset              (soft_reset),
    .published               (published),
    .published_valid         (published_valid),
    .freq_window             (freq_window),
    .peak_clear              (peak_clear),
    .bridge_status           (bridge_status),
    .bridge_fault_set        (bridge_fault_set),
    .bridge_frame_dropped    (frame_dropped),
    .frames_committed        (frames_committed),
    .freq_measured           (freq_measured),
    .core_frame_done         (frame_done),
    .core_fault_request_short(fault_request_short),
    .core_fault_ebuf_overflow(fault_ebuf_overflow),
    .bal_peak                (bal_peak),
    .ebuf_peak               (ebuf_peak),
    .cf_peak                 (cf_peak),
    .link_idle               (link_idle),
    .link_fault_overflow     (link_fault_overflow),
    .pll_locked              (pll_locked_core),
    .host_fault_crc          (host_fault_crc),
    .host_fault_timeout      (host_fault_timeout),
    .trace_req               (trace_req),
    .trace_we                (trace_we),
    .trace_addr              (trace_addr),
    .trace_wdata             (trace_wdata),
    .trace_ack               (trace_ack),
    .trace_rdata             (trace_rdata)
  );

  trace_capture u_trace_capture (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .enable (trace_enable),
    .probes (probes),
    .req    (trace_req),
    .we     (trace_we),
    .addr   (trace_addr),
    .wdata  (trace_wdata),
    .ack    (trace_ack),
    .rdata  (trace_rdata)
  );

  // STATUS LEDS
  // The register file keeps FAULT_STICKY to itself, so the LED follows a copy
  // built from the same fault pulses and the same write-one-to-clear writes.
  localparam logic [15:0] FAULT_STICKY_ADDR = 16'h0038;

  logic [10:0] fault_set_all;
  logic [10:0] fault_copy;
  logic        fault_clear_write;
  logic [3:1]  led_core;
  logic [2:0]  led_osc;

  assign fault_set_all = {host_fault_timeout, host_fault_crc, link_fault_overflow,
                          fault_ebuf_overflow, fault_request_short, bridge_fault_set};
  assign fault_clear_write = reg_req && reg_we && reg_addr == FAULT_STICKY_ADDR;

  always_ff @(posedge clk_core or negedge rst_por_core_n) begin
    if (!rst_por_core_n) begin
      fault_copy <= '0;
      led_core   <= '0;
    end else begin
      fault_copy <= (fault_copy & ~(fault_clear_write ? reg_wdata[10:0] : 11'd0)) | fault_set_all;
      led_core   <= {link_sending, |fault_copy, bridge_status[2]};
    end
  end

  sync_bit u_led1 (.clk(clk_osc), .rst_n(rst_osc_n), .d(led_core[1]), .q(led_osc[0]));
  sync_bit u_led2 (.clk(clk_osc), .rst_n(rst_osc_n), .d(led_core[2]), .q(led_osc[1]));
  sync_bit u_led3 (.clk(clk_osc), .rst_n(rst_osc_n), .d(led_core[3]), .q(led_osc[2]));

  io_out_reg #(.WIDTH(4)) u_led_pads (
    .clk  (clk_osc),
    .rst_n(rst_osc_n),
    .d    ({led_osc, locked}),
    .pad  (status_led)
  );

endmodule
