`timescale 1ps/1fs
module tb_fourstate;

  // BOARD
  localparam realtime RESET_START = 1000.0;
  localparam realtime RESET_END   = 2.001e6;   // held for 2 us, as in tb_top
  localparam realtime RUN_END     = 60.0e6;

  reg clk_osc = 1'b0;
  reg vid_clk = 1'b0;
  reg usb_clk = 1'b0;
  reg rst_n   = 1'b1;

  always #(20000.0) clk_osc = !clk_osc;      // 25 MHz
  always #(3367.0) vid_clk = !vid_clk;       // 148.5 MHz
  always #(8333.0) usb_clk = !usb_clk;       // 60 MHz

  // DEVICE
  wire [1:0]  sd_clk;
  wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [12:0] sd_a;
  wire [7:0]  sd_dqm;
  wire [63:0] sd_dq;
  wire [7:0]  usb_data;
  wire        usb_rd_n, usb_wr_n, usb_oe_n;
  wire [3:0]  lvds_data;
  wire        lvds_clk;
  wire [3:0]  status_led;

  // The source is idle and the USB chip has nothing to send and no room
  swingbridge_top dut (
    .clk_osc(clk_osc), .rst_n(rst_n),
    .vid_clk(vid_clk), .vid_data(40'd0), .vid_hs(1'b0), .vid_vs(1'b0), .vid_de(1'b0),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm), .sd_dq(sd_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(1'b1), .usb_txe_n(1'b1),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .lvds_data(lvds_data), .lvds_clk(lvds_clk), .status_led(status_led));

  // CHECKED SIGNALS
  wire [41:0] outputs = {sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm,
                         usb_rd_n, usb_wr_n, usb_oe_n, lvds_data, lvds_clk, status_led};
  wire [71:0] inouts  = {sd_dq, usb_data};

  // PLANTED FAULT
  // +plant_x forces an X onto sd_cs_n for 1 us, to show that the check fails.
  initial begin
    if ($test$plusargs("plant_x")) begin
      #(10.0e6);
      force dut.sd_cs_n = 1'bx;
      #(1.0e6);
      release dut.sd_cs_n;
    end
  end

  // MONITOR
  // Sampled every nanosecond and on every change, from the release of the board reset.
  // Each signal reports its first bad sample only.
  reg checking = 1'b0;
  integer output_errors = 0;
  integer inout_errors = 0;
  integer control_errors = 0;
  integer lvds_clk_edges = 0;
  integer index;
  reg unknown;
  reg [63:0] seen = 64'd0;
  integer id;
  string kinds [0:63];
  string names [0:63];
  realtime first_bad [0:63];
  realtime last_bad [0:63];

  task automatic sample(input string kind, input string name, input [63:0] value, inout integer errors);
    begin
      if ($isunknown(value)) begin
        if (!seen[id]) begin
          $display("TB ERROR %0.3f us: %0s %0s is %b", $realtime / 1.0e6, kind, name, value);
          kinds[id] = kind;
          names[id] = name;
          first_bad[id] = $realtime;
        end
        seen[id] = 1'b1;
        last_bad[id] = $realtime;
        errors = errors + 1;
      end
      id = id + 1;
    end
  endtask

  task automatic check;
    begin
      if (checking) begin
        id = 0;
        sample("output", "sd_clk", sd_clk, output_errors);
        sample("output", "sd_cke", sd_cke, output_errors);
        sample("output", "sd_cs_n", sd_cs_n, output_errors);
        sample("output", "sd_ras_n", sd_ras_n, output_errors);
        sample("output", "sd_cas_n", sd_cas_n, output_errors);
        sample("output", "sd_we_n", sd_we_n, output_errors);
        sample("output", "sd_ba", sd_ba, output_errors);
        sample("output", "sd_a", sd_a, output_errors);
        sample("output", "sd_dqm", sd_dqm, output_errors);
        sample("output", "usb_rd_n", usb_rd_n, output_errors);
        sample("output", "usb_wr_n", usb_wr_n, output_errors);
        sample("output", "usb_oe_n", usb_oe_n, output_errors);
        sample("output", "lvds_data", lvds_data, output_errors);
        sample("output", "lvds_clk", lvds_clk, output_errors);
        sample("output", "status_led", status_led, output_errors);

        unknown = 1'b0;
        for (index = 0; index < 72; index = index + 1)
          if (inouts[index] === 1'bx) unknown = 1'b1;
        if (unknown) begin
          if (!seen[63]) begin
            $display("TB ERROR %0.3f us: inout X, sd_dq %h usb_data %h", $realtime / 1.0e6, sd_dq, usb_data);
            kinds[63] = "inout";
            names[63] = $isunknown(sd_dq) ? "sd_dq" : "usb_data";
            first_bad[63] = $realtime;
          end
          seen[63] = 1'b1;
          last_bad[63] = $realtime;
          inout_errors = inout_errors + 1;
        end

        sample("control", "clk_mem", dut.clk_mem, control_errors);
        sample("control", "clk_sdram", dut.clk_sdram, control_errors);
        sample("control", "clk_core", dut.clk_core, control_errors);
        sample("control", "clk_link", dut.clk_link, control_errors);
        sample("control", "clk_link_e", dut.clk_link_e, control_errors);
        sample("control", "link_gear_rst", dut.link_gear_rst, control_errors);
        sample("control", "locked", dut.locked, control_errors);
        sample("control", "rst_osc_n", dut.rst_osc_n, control_errors);
        sample("control", "rst_vid_n", dut.rst_vid_n, control_errors);
        sample("control", "rst_mem_n", dut.rst_mem_n, control_errors);
        sample("control", "rst_core_n", dut.rst_core_n, control_errors);
        sample("control", "rst_link_n", dut.rst_link_n, control_errors);
        sample("control", "rst_usb_n", dut.rst_usb_n, control_errors);
        sample("control", "rst_por_core_n", dut.rst_por_core_n, control_errors);
        sample("control", "soft_reset", dut.soft_reset, control_errors);
        sample("control", "rd_valid", dut.rd_valid, control_errors);
        sample("control", "rd_pop", dut.rd_pop, control_errors);
        sample("control", "desc_req", dut.desc_req, control_errors);
        sample("control", "desc_ack", dut.desc_ack, control_errors);
        sample("control", "frame_done", dut.frame_done, control_errors);
        sample("control", "frame_abort", dut.frame_abort, control_errors);
        sample("control", "capture_enable", dut.capture_enable, control_errors);
        sample("control", "published_valid", dut.published_valid, control_errors);
        sample("control", "u_dsc_core.en", dut.\u_dsc_core.en , control_errors);
        sample("control", "lf_wr", dut.lf_wr, control_errors);
        sample("control", "lf_sop", dut.lf_sop, control_errors);
        sample("control", "lf_eop", dut.lf_eop, control_errors);
        sample("control", "lf_drop", dut.lf_drop, control_errors);
        sample("control", "lf_full", dut.lf_full, control_errors);
        sample("control", "peak_clear", dut.peak_clear, control_errors);
        sample("control", "reg_req", dut.reg_req, control_errors);
        sample("control", "reg_we", dut.reg_we, control_errors);
        sample("control", "reg_ack", dut.reg_ack, control_errors);
        sample("control", "reg_err", dut.reg_err, control_errors);
        sample("control", "trace_enable", dut.trace_enable, control_errors);
        sample("control", "trace_req", dut.trace_req, control_errors);
        sample("control", "trace_we", dut.trace_we, control_errors);
        sample("control", "trace_ack", dut.trace_ack, control_errors);
        sample("control", "link_idle", dut.link_idle, control_errors);
        sample("control", "link_sending", dut.link_sending, control_errors);
        sample("control", "link_fault_overflow", dut.link_fault_overflow, control_errors);
        sample("control", "fault_request_short", dut.fault_request_short, control_errors);
        sample("control", "fault_ebuf_overflow", dut.fault_ebuf_overflow, control_errors);
        sample("control", "host_fault_crc", dut.host_fault_crc, control_errors);
        sample("control", "host_fault_timeout", dut.host_fault_timeout, control_errors);
        sample("control", "bridge_fault_set", dut.bridge_fault_set, control_errors);
      end
    end
  endtask

  always @(outputs or inouts) check;
  always @(posedge dut.clk_core or negedge dut.clk_core or dut.rst_core_n or dut.rst_mem_n) check;

  initial begin
    #(RESET_END);
    checking = 1'b1;
    while ($realtime < RUN_END) begin
      #(1000.0);
      check;
      reset_levels;
    end
  end

  always @(posedge lvds_clk) lvds_clk_edges = lvds_clk_edges + 1;

  // SDRAM PINS
  // The command cells have no reset and hold 0 until the first clk_mem edge, with
  // CKE low. From that edge the pins show DESELECT while rst_mem_n is low, then CKE
  // rises together with the first NOP on the fifth clk_mem edge after the release,
  // because the SDRAM controller's reset copy releases one clock after rst_mem_n.
  // DQ stays released for the whole run, because no WRITE can come before the
  // power-up wait ends.
  localparam integer CKE_EDGE = 5;

  integer pin_errors = 0;
  integer mem_edges  = 0;
  integer cke_edge   = -1;
  string  pin_first  = "";

  task automatic pin_error(input string what);
    begin
      if (pin_errors == 0) begin
        pin_first = $sformatf("%0.3f us: %0s", $realtime / 1.0e6, what);
        $display("TB ERROR %0s", pin_first);
      end
      pin_errors = pin_errors + 1;
    end
  endtask

  reg mem_running = 1'b0;

  always @(posedge dut.clk_mem) begin
    if (checking && dut.rst_mem_n === 1'b1) mem_edges = mem_edges + 1;
    mem_running <= 1'b1;
  end

  // Also called every nanosecond, because clk_mem does not run for the first part of the reset
  task automatic reset_levels;
    begin
      if (sd_dq !== {64{1'bz}})
        pin_error($sformatf("sd_dq driven (%h)", sd_dq));
      if (dut.rst_mem_n !== 1'b1 &&
          ({sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} !== {1'b0, mem_running ? 4'b1111 : 4'b0000} ||
           {sd_ba, sd_a} !== 15'd0 || sd_dqm !== 8'd0))
        pin_error($sformatf("in reset, cke %b command %b%b%b%b address %h dqm %h, clk_mem %0s", sd_cke,
                            sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, {sd_ba, sd_a}, sd_dqm,
                            mem_running ? "running" : "not started"));
    end
  endtask

  always @(negedge dut.clk_mem) begin
    if (checking) begin
      reset_levels;
      if (dut.rst_mem_n === 1'b1 && cke_edge < 0) begin
        if (sd_cke === 1'b1) begin
          cke_edge = mem_edges;
          if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} !== 4'b0111)
            pin_error($sformatf("CKE rose with command %b%b%b%b", sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n));
        end else if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} !== 4'b1111) begin
          pin_error("a command other than DESELECT before CKE");
        end
      end else if (dut.rst_mem_n === 1'b1 && sd_cke !== 1'b1) begin
        pin_error("CKE fell after it rose");
      end
    end
  end

  // VERDICT
  // The board reset falls after time 0, so the asynchronous resets see an edge.
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    #(RESET_END - RESET_START);
    rst_n = 1'b1;
    #(RUN_END - RESET_END + 1000.0);
    $display("TB MEASURE %0d lvds_clk edges, status_led %b, resets osc %b vid %b mem %b core %b link %b usb %b",
             lvds_clk_edges, status_led, dut.rst_osc_n, dut.rst_vid_n, dut.rst_mem_n, dut.rst_core_n,
             dut.rst_link_n, dut.rst_usb_n);
    for (index = 0; index < 64; index = index + 1)
      if (seen[index])
        $display("TB SUMMARY %0s %0s unknown from %0.3f us to %0.3f us", kinds[index], names[index],
                 first_bad[index] / 1.0e6, last_bad[index] / 1.0e6);
    if (output_errors == 0) $display("RESULT PASS fourstate:outputs");
    else $display("RESULT FAIL fourstate:outputs %0d samples with X or Z", output_errors);
    if (inout_errors == 0) $display("RESULT PASS fourstate:inouts");
    else $display("RESULT FAIL fourstate:inouts %0d samples with X", inout_errors);
    if (control_errors == 0) $display("RESULT PASS fourstate:controls");
    else $display("RESULT FAIL fourstate:controls %0d samples with X or Z", control_errors);
    if (pin_errors == 0 && cke_edge == CKE_EDGE)
      $display("RESULT PASS fourstate:sdram_pins CKE high with the first NOP on clk_mem edge %0d after the release", cke_edge);
    else if (pin_errors == 0)
      $display("RESULT FAIL fourstate:sdram_pins CKE high on clk_mem edge %0d after the release, expected %0d",
               cke_edge, CKE_EDGE);
    else
      $display("RESULT FAIL fourstate:sdram_pins %0d bad samples, first at %0s", pin_errors, pin_first);
    if (status_led[0] === 1'b1 && lvds_clk_edges > 100 &&
        {dut.rst_osc_n, dut.rst_vid_n, dut.rst_mem_n, dut.rst_core_n, dut.rst_link_n, dut.rst_usb_n} === 6'b111111)
      $display("RESULT PASS fourstate:alive");
    else
      $display("RESULT FAIL fourstate:alive PLLs not locked, a domain still in reset or no link clock");
    $finish;
  end

endmodule
