// Host bridge testbench with a model of the USB bridge chip and the register file.
`timescale 1ns / 1ps

module tb_host;
  import dsc_pkg::*;

  // CLOCKS AND RESETS
  logic clk_usb = 1'b0;
  logic clk_core = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_usb_n = 1'b0;
  logic usb_hold = 1'b1;
  int   usb_reset_count = 0;

  always #8.333 clk_usb = !clk_usb;       // 60 MHz
  always #9.091 clk_core = !clk_core;     // 55 MHz

  // DUT
  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  logic        reg_req, reg_we, reg_ack, reg_err;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        fault_crc, fault_timeout;

  host_bridge dut (.*);

  logic        capture_enable, trace_enable, published_valid, peak_clear;
  logic [4:0]  soft_reset;
  desc_t       published;
  logic [31:0] freq_window;
  logic        trace_req, trace_we, trace_ack;
  logic [7:0]  trace_addr;
  logic [31:0] trace_wdata, trace_rdata;

  reg_file u_regs (
    .clk(clk_core), .rst_por_n(rst_por_n),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_err,
    .capture_enable, .trace_enable, .soft_reset, .published, .published_valid, .freq_window, .peak_clear,
    .bridge_status(16'd0), .bridge_fault_set(6'd0), .frames_committed(32'd0), .freq_measured(16'd0),
    .core_frame_done(1'b0), .core_fault_request_short(1'b0), .core_fault_ebuf_overflow(1'b0),
    .bal_peak('0), .ebuf_peak('0), .link_idle(1'b1), .link_fault_overflow(1'b0), .pll_locked(1'b1),
    .host_fault_crc(fault_crc), .host_fault_timeout(fault_timeout),
    .trace_req, .trace_we, .trace_addr, .trace_wdata, .trace_ack, .trace_rdata);

  trace_capture u_trace (
    .clk(clk_core), .rst_n(rst_core_n), .enable(trace_enable), .probes(64'd0),
    .req(trace_req), .we(trace_we), .addr(trace_addr), .wdata(trace_wdata),
    .ack(trace_ack), .rdata(trace_rdata));

  // USB soft reset, stretched to 16 clocks of the USB domain
  logic usb_soft = 1'b0;
  always @(posedge clk_core) if (soft_reset[4]) usb_soft <= 1'b1;
  always @(posedge clk_usb) begin
    if (usb_soft) begin
      usb_soft <= 1'b0;
      usb_reset_count <= 16;
      usb_hold <= 1'b1;
    end else if (usb_reset_count > 1) usb_reset_count <= usb_reset_count - 1;
    else if (usb_reset_count == 1) begin
      usb_reset_count <= 0;
      usb_hold <= 1'b0;
    end
  end
  always @(posedge clk_usb or posedge usb_hold) rst_usb_n <= usb_hold ? 1'b0 : 1'b1;

  // Shortest time between two register accesses
  int access_gap = 1000;
  int last_access = -1;
  int core_clocks = 0;
  always @(posedge clk_core) begin
    core_clocks <= core_clocks + 1;
    if (reg_req) begin
      if (last_access >= 0 && core_clocks - last_access < access_gap) access_gap = core_clocks - last_access;
      last_access = core_clocks;
    end
  end

  // BAD-INPUT SWITCH
  // +break_tag makes the checker expect the wrong tag in every reply.
  bit break_tag;
  initial break_tag = $test$plusargs("break_tag");

  // USB CHIP MODEL
  // At each rising edge the chip looks at the pins as they are before the edge:
  // a byte moves to the FPGA when oe_n, rd_n and its own rxf_n are low, and a byte
  // moves to the chip when wr_n and its own txe_n are low. It drives the data pins
  // from the edge after it sees oe_n low until the edge after it sees oe_n high.
  logic [7:0] to_fpga[$];
  logic [7:0] from_fpga[$];
  logic       chip_drive = 1'b0;
  logic [7:0] chip_byte = '0;
  int         txe_busy_percent = 0;
  int         bus_errors = 0;
  string      bus_note = "";

  assign usb_data  = chip_drive ? chip_byte : 8'bz;
  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
  end

  // The pads hold no value before the first clock edge, so the model starts at the second.
  int edges = 0;

  always @(posedge clk_usb) begin
    edges <= edges + 1;
    if (edges >= 1 && !rst_usb_n && !(usb_oe_n && usb_rd_n && usb_wr_n)) begin
      bus_errors++;
      bus_note = "strobe active in reset";
    end
    if (edges < 1) ;
    else if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) begin
      if (!chip_drive || usb_data !== to_fpga[0]) begin
        bus_errors++;
        bus_note = "byte read while the chip did not drive";
      end
      void'(to_fpga.pop_front());
    end
    if (edges >= 1 && !usb_wr_n && !usb_txe_n) begin
      if (chip_drive) begin
        bus_errors++;
        bus_note = "write while the chip drives";
      end
      from_fpga.push_back(usb_data);
    end
    if (chip_drive && dut.u_usb.u_data.oe_q) begin
      bus_errors++;
      bus_note = "both sides drive the data pins";
    end
    chip_drive <= !usb_oe_n;
    chip_byte  <= (to_fpga.size() > 0) ? to_fpga[0] : 8'h00;
    usb_rxf_n  <= to_fpga.size() == 0;
    usb_txe_n  <= $urandom_range(0, 99) < txe_busy_percent;
  end

  // COMMANDS
  typedef logic [7:0] bytes_t[$];

  function automatic logic [7:0] crc8(input bytes_t data, input int first, input int last);
    logic [7:0] crc = 8'h00;
    for (int i = first; i <= last; i++) begin
      crc ^= data[i];
      for (int b = 0; b < 8; b++) crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic bytes_t read_command(input logic [7:0] tag, input logic [15:0] address);
    bytes_t b = '{8'hA5, 8'd4, 8'h01, tag, address[15:8], address[7:0]};
    b.push_back(crc8(b, 1, b.size() - 1));
    return b;
  endfunction

  function automatic bytes_t write_command(input logic [7:0] tag, input logic [15:0] address,
                                           input logic [31:0] data);
    bytes_t b = '{8'hA5, 8'd8, 8'h02, tag, address[15:8], address[7:0],
                  data[31:24], data[23:16], data[15:8], data[7:0]};
    b.push_back(crc8(b, 1, b.size() - 1));
    return b;
  endfunction

  task automatic send(input bytes_t b);
    @(negedge clk_usb);
    foreach (b[i]) to_fpga.push_back(b[i]);
  endtask

  // REPLIES
  typedef struct {
    logic [7:0]  status;
    logic [7:0]  tag;
    logic [31:0] data;
  } reply_t;

  // A host finds replies by their sync and CRC. Bytes skipped on the way are
  // counted, and only the reset cases allow any.
  int skipped_bytes = 0;

  task automatic get_replies(input int count, input int limit_cycles, output reply_t replies[$]);
    int waited = 0;
    replies.delete();
    while (from_fpga.size() < 9 * count && waited < limit_cycles) begin
      @(posedge clk_usb);
      waited++;
    end
    while (from_fpga.size() >= 9 && replies.size() < count) begin
      bytes_t b;
      reply_t r;
      for (int i = 0; i < 9; i++) b.push_back(from_fpga[i]);
      if ($test$plusargs("dump_replies")) $display("reply %p", b);
      if (b[0] != 8'h5A || b[1] != 8'd6 || b[8] != crc8(b, 1, 7)) begin
        void'(from_fpga.pop_front());
        skipped_bytes++;
        continue;
      end
      for (int i = 0; i < 9; i++) void'(from_fpga.pop_front());
      r.status = b[2];
      r.tag    = b[3] ^ (break_tag ? 8'h01 : 8'h00);
      r.data   = {b[4], b[5], b[6], b[7]};
      replies.push_back(r);
    end
  endtask

  task automatic quiet_cycles(input int count);
    repeat (count) @(posedge clk_usb);
  endtask

  int failures = 0;

  task automatic result(input string name, input bit pass, input string why);
    if (pass && bus_errors == 0 && skipped_bytes == 0) $display("RESULT PASS %s", name);
    else begin
      $display("RESULT FAIL %s %s", name, bus_errors != 0 ? bus_note :
               why != "" ? why : $sformatf("%0d reply bytes outside a reply", skipped_bytes));
      failures++;
      bus_errors = 0;
    end
    skipped_bytes = 0;
  endtask

  function automatic string check_reply(input reply_t r, input logic [7:0] tag,
                                        input logic [7:0] status, input logic [31:0] data);
    if (r.tag != tag) return $sformatf("tag %h, expected %h", r.tag, tag);
    if (r.status != status) return $sformatf("status %h, expected %h", r.status, status);
    if (r.data != data) return $sformatf("data %h, expected %h", r.data, data);
    return "";
  endfunction

  // Reads one register through the bridge and returns the data.
  task automatic host_read(input logic [15:0] address, output logic [31:0] value, output string why);
    reply_t replies[$];
    send(read_command(8'hEE, address));
    get_replies(1, 2000, replies);
    if (replies.size() != 1) begin
      why = "no reply";
      value = 'x;
    end else begin
      why = check_reply(replies[0], 8'hEE, 8'h00, replies[0].data);
      value = replies[0].data;
    end
  endtask

  // SEQUENCE
  initial begin
    reply_t replies[$];
    logic [31:0] value;
    string why;

    repeat (4) @(posedge clk_core);
    rst_por_n  = 1'b1;
    rst_core_n = 1'b1;
    usb_hold   = 1'b0;
    quiet_cycles(20);

    // one read
    send(read_command(8'h11, 16'h0000));
    get_replies(1, 2000, replies);
    why = replies.size() == 1 ? check_reply(replies[0], 8'h11, 8'h00, 32'h5342_4453) : "no reply";
    result("host_read_id", why == "", why);

    // no fault recorded across the reset
    host_read(16'h0038, value, why);
    if (why == "" && value != 32'd0) why = $sformatf("FAULT_STICKY 0x%08h after reset", value);
    result("host_no_fault_after_reset", why == "", why);

    // a write answers with the written data and sticks
    send(write_command(8'h22, 16'h0010, 32'd1920));
    get_replies(1, 2000, replies);
    why = replies.size() == 1 ? check_reply(replies[0], 8'h22, 8'h00, 32'd1920) : "no reply";
    if (why == "") begin
      host_read(16'h0010, value, why);
      if (why == "" && value != 1920) why = $sformatf("read back %0d", value);
    end
    result("host_write_read", why == "", why);

    // every tag, commands back to back, the chip refusing writes at random
    begin
      bytes_t burst;
      logic [15:0] addresses[4] = '{16'h0000, 16'h0004, 16'h0010, 16'h0048};
      logic [31:0] expected[4] = '{32'h5342_4453, 32'h0001_0000, 32'd1920, {16'd6182, 16'd5900}};
      txe_busy_percent = 30;
      for (int t = 0; t < 256; t++) begin
        bytes_t c;
        c = read_command(8'(t), addresses[t % 4]);
        foreach (c[i]) burst.push_back(c[i]);
      end
      send(burst);
      get_replies(256, 200000, replies);
      why = replies.size() == 256 ? "" : $sformatf("%0d replies", replies.size());
      foreach (replies[t]) if (why == "") begin
        why = check_reply(replies[t], 8'(t), 8'h00, expected[t % 4]);
        if (why != "") why = $sformatf("reply %0d: %s", t, why);
      end
      txe_busy_percent = 0;
      result("host_every_tag_back_to_back", why == "", why);
    end

    // commits back to back are each checked and counted, because the bridge spaces its accesses
    // by more than the 14 clocks of the settings check
    begin
      bytes_t burst;
      logic [31:0] earlier, later;
      host_read(16'h0028, earlier, why);
      access_gap = 1000;
      for (int t = 0; t < 32; t++) begin
        bytes_t c;
        c = write_command(8'(t), 16'h0024, 32'd1);
        foreach (c[i]) burst.push_back(c[i]);
      end
      send(burst);
      get_replies(32, 20000, replies);
      if (why == "" && replies.size() != 32) why = $sformatf("%0d replies", replies.size());
      if (why == "") host_read(16'h0028, later, why);
      if (why == "" && (later[31:16] != earlier[31:16] + 32 || later[1]))
        why = $sformatf("SETTINGS_STATUS %h after 32 commits from %h", later, earlier);
      if (why == "" && access_gap < 16) why = $sformatf("accesses %0d clocks apart", access_gap);
      result("host_commit_spacing", why == "", why);
      $display("host accesses at least %0d core clocks apart", access_gap);
    end

    // bad CRC: not executed, no reply, fault flagged; the next command runs
    begin
      bytes_t bad = write_command(8'h33, 16'h0014, 32'd100);
      logic [31:0] height, sticky;
      bad[10] = bad[10] ^ 8'h40;
      send(bad);
      get_replies(1, 3000, replies);
      why = replies.size() == 0 ? "" : "reply to a bad command";
      if (why == "") host_read(16'h0014, height, why);
      if (why == "" && height != 2160) why = $sformatf("height %0d after a bad command", height);
      if (why == "") host_read(16'h0038, sticky, why);
      if (why == "" && sticky != 32'h200) why = $sformatf("FAULT_STICKY %h", sticky);
      send(write_command(8'h34, 16'h0038, 32'h7FF));
      get_replies(1, 2000, replies);
      result("host_bad_crc", why == "", why);
    end

    // a refused frame is searched again from the byte after its sync
    begin
      bytes_t inner = read_command(8'h44, 16'h0004);
      bytes_t outer = '{8'hA5, 8'd8, 8'h02};
      bytes_t lead = '{8'h00, 8'hA5, 8'd5, 8'hA5, 8'd4, 8'h02, 8'h13};
      foreach (inner[i]) outer.push_back(inner[i]);
      outer.push_back(8'h00);
      if (crc8(outer, 1, 9) == 8'h00) outer[10] = 8'h01;
      send(lead);
      send(outer);
      get_replies(2, 3000, replies);
      why = replies.size() == 1 ? check_reply(replies[0], 8'h44, 8'h00, 32'h0001_0000)
                                : $sformatf("%0d replies", replies.size());
      send(write_command(8'h45, 16'h0038, 32'h7FF));
      get_replies(1, 2000, replies);
      result("host_resync_after_sync", why == "", why);
    end

    // a command cut in its payload is dropped after the gap; the next one runs
    begin
      bytes_t cut = write_command(8'h55, 16'h0014, 32'd200);
      logic [31:0] height, sticky;
      cut = cut[0:6];
      send(cut);
      quiet_cycles(4200);
      send(write_command(8'h56, 16'h001C, 32'd540));
      get_replies(2, 3000, replies);
      why = replies.size() == 1 ? check_reply(replies[0], 8'h56, 8'h00, 32'd540)
                                : $sformatf("%0d replies", replies.size());
      if (why == "") host_read(16'h0014, height, why);
      if (why == "" && height != 2160) why = $sformatf("height %0d after a cut command", height);
      if (why == "") host_read(16'h0038, sticky, why);
      if (why == "" && sticky != 32'h400) why = $sformatf("FAULT_STICKY %h", sticky);
      send(write_command(8'h57, 16'h0038, 32'h7FF));
      get_replies(1, 2000, replies);
      result("host_cut_payload_gap", why == "", why);
    end

    // a pause shorter than the gap limit keeps the command together
    begin
      bytes_t full = write_command(8'h66, 16'h0014, 32'd1080);
      bytes_t head = full[0:6];
      bytes_t tail = full[7:10];
      send(head);
      quiet_cycles(3000);
      send(tail);
      get_replies(1, 3000, replies);
      why = replies.size() == 1 ? check_reply(replies[0], 8'h66, 8'h00, 32'd1080) : "no reply";
      result("host_short_pause_joins", why == "", why);
    end

    // unmapped address
    send(read_command(8'h77, 16'h0FF0));
    get_replies(1, 2000, replies);
    why = replies.size() == 1 ? check_reply(replies[0], 8'h77, 8'h01, 32'd0) : "no reply";
    result("host_unmapped", why == "", why);

    // USB soft reset: the reply leaves before the reset, and the port works after it
    begin
      int resets_before = 0;
      send(write_command(8'h88, 16'h000C, 32'h10));
      get_replies(1, 2000, replies);
      why = replies.size() == 1 ? check_reply(replies[0], 8'h88, 8'h00, 32'h10) : "no reply";
      fork
        begin
          repeat (400) begin
            @(posedge clk_usb);
            if (!rst_usb_n) resets_before++;
          end
        end
      join
      if (why == "" && resets_before == 0) why = "no USB reset seen";
      quiet_cycles(4200);
      if (why == "") host_read(16'h0000, value, why);
      if (why == "" && value != 32'h5342_4453) why = $sformatf("ID %h after the reset", value);
      result("host_usb_soft_reset", why == "", why);
    end

    // core reset in the middle of a burst: replies stay whole and in order, and a
    // command sent in the first cycle after the reset runs
    begin
      bytes_t burst;
      int last_tag = -1;
      for (int t = 0; t < 40; t++) begin
        bytes_t c;
        c = read_command(8'(t), 16'h0004);
        foreach (c[i]) burst.push_back(c[i]);
      end
      send(burst);
      repeat (150) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      repeat (16) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      send(read_command(8'hC0, 16'h0000));
      get_replies(41, 20000, replies);
      why = replies.size() > 1 ? "" : $sformatf("%0d replies", replies.size());
      foreach (replies[r]) if (why == "") begin
        if (r == replies.size() - 1)
          why = check_reply(replies[r], 8'hC0, 8'h00, 32'h5342_4453);
        else begin
          why = check_reply(replies[r], replies[r].tag, 8'h00, 32'h0001_0000);
          if (why == "" && int'(replies[r].tag) <= last_tag) why = "replies out of order";
          last_tag = replies[r].tag;
        end
      end
      // a reply cut by the reply FIFO flush is allowed here
      from_fpga.delete();
      skipped_bytes = 0;
      result("host_core_reset_mid_burst", why == "", why);
    end

    // USB reset in the middle of a burst: the port answers again after the gap
    begin
      bytes_t burst;
      for (int t = 0; t < 40; t++) begin
        bytes_t c;
        c = write_command(8'(t), 16'h0014, 32'd2 * t + 2);
        foreach (c[i]) burst.push_back(c[i]);
      end
      send(burst);
      repeat (120) @(posedge clk_usb);
      usb_hold = 1'b1;
      repeat (16) @(posedge clk_usb);
      usb_hold = 1'b0;
      to_fpga.delete();
      quiet_cycles(4200);
      from_fpga.delete();
      send(read_command(8'hD0, 16'h0000));
      get_replies(1, 3000, replies);
      why = replies.size() == 1 ? check_reply(replies[0], 8'hD0, 8'h00, 32'h5342_4453) : "no reply";
      result("host_usb_reset_mid_burst", why == "", why);
    end

    if (failures != 0) $fatal(1, "%0d host cases failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT FAIL host_timeout simulation did not finish");
    $fatal(1, "time-out");
  end

endmodule
