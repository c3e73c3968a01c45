`timescale 1ps/1fs
module usb_host (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       expect_idle_strobes
);
  import tb_pkg::*;

  localparam realtime PERIOD = 1.0e6 / 60.0;
  localparam realtime CLOCK_TO_OUT = 2000.0;     // chip output delay after the rising edge
  localparam int IDLE_BEFORE_FIRST = 4200;       // more than the 4,096-cycle command gap
  localparam realtime REPLY_TIMEOUT = 200.0e6;

  // CHIP CLOCK
  logic clock_run = 1'b1;
  initial usb_clk = 1'b0;
  always begin
    #(PERIOD / 2.0);
    if (clock_run) usb_clk = ~usb_clk;
  end

  // CHIP FIFOS
  logic [7:0] to_device[$];
  logic [7:0] from_device[$];
  int   rx_gap_permille = 0;
  int   tx_gap_permille = 0;
  int unsigned random_state = 32'h2545_F491;

  logic       data_drive = 1'b0;
  logic [7:0] data_value = '0;
  assign usb_data = data_drive ? data_value : 'z;

  longint cycles = 0;
  longint last_command_cycle = -1;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Both directions of the chip, one byte per clock edge with the strobe low
  always @(posedge usb_clk) begin
    logic read_taken;
    logic oe_sampled;
    cycles++;
    read_taken = 1'b0;
    oe_sampled = (usb_oe_n == 1'b0);

    // The first edges are not checked, because flops with an asynchronous reset start at 0 in a
    // two-state simulator
    if (expect_idle_strobes && cycles > 2 && !(usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1))
      tb_error("usb host", "bridge strobes active in reset");

    if (usb_wr_n == 1'b0 && cycles > 2) begin
      if (usb_oe_n == 1'b0) tb_error("usb host", "WR# and OE# asserted together");
      if (data_drive) tb_error("usb host", "WR# asserted while the chip drives the data bus");
      if (usb_txe_n == 1'b0) from_device.push_back(usb_data);
    end

    if (usb_rd_n == 1'b0 && usb_rxf_n == 1'b0) begin
      if (!data_drive) tb_error("usb host", "RD# asserted before OE#");
      else begin
        void'(to_device.pop_front());
        read_taken = 1'b1;
      end
    end

    #(CLOCK_TO_OUT);
    usb_txe_n = (tx_gap_permille != 0 && next_random() % 1000 < tx_gap_permille);
    if (to_device.size() == 0 || (!read_taken && usb_rxf_n && rx_gap_permille != 0 &&
                                  next_random() % 1000 < rx_gap_permille))
      usb_rxf_n = 1'b1;
    else
      usb_rxf_n = 1'b0;
    data_drive = oe_sampled;
    data_value = (to_device.size() != 0) ? to_device[0] : 8'h00;
  end

  // REPLIES
  typedef struct {
    logic [7:0]  status;
    logic [7:0]  tag;
    logic [31:0] data;
  } reply_t;
  reply_t replies[$];
  logic [7:0] outstanding[$];
  int reply_errors = 0;

  always @(posedge usb_clk) begin
    while (from_device.size() > 0 && from_device[0] != 8'h5A) begin
      tb_error("usb host", $sformatf("byte %02h outside a reply", from_device[0]));
      void'(from_device.pop_front());
    end
    if (from_device.size() >= 9) begin
      logic [7:0] crc;
      reply_t reply;
      crc = 8'h00;
      for (int i = 1; i < 8; i++) crc = crc8_byte(crc, from_device[i]);
      if (from_device[1] != 8'd6) begin
        reply_errors++;
        tb_error("usb host", $sformatf("reply length %0d", from_device[1]));
        void'(from_device.pop_front());
      end else begin
        if (crc != from_device[8]) begin
          reply_errors++;
          tb_error("usb host", $sformatf("reply CRC %02h, expected %02h", from_device[8], crc));
        end
        reply.status = from_device[2];
        reply.tag = from_device[3];
        reply.data = {from_device[4], from_device[5], from_device[6], from_device[7]};
        repeat (9) void'(from_device.pop_front());
        if (outstanding.size() == 0) begin
          reply_errors++;
          tb_error("usb host", $sformatf("reply with tag %02h and no command outstanding", reply.tag));
        end else begin
          if (reply.tag != outstanding[0]) begin
            reply_errors++;
            tb_error("usb host", $sformatf("reply tag %02h, expected %02h", reply.tag, outstanding[0]));
          end
          void'(outstanding.pop_front());
          replies.push_back(reply);
        end
      end
    end
  end

  // COMMANDS
  logic [7:0] next_tag = 8'h10;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge usb_clk);
  endtask

  // A host keeps quiet for more than the command gap before its first command
  task automatic start();
    while (cycles < IDLE_BEFORE_FIRST) @(posedge usb_clk);
  endtask

  task automatic send_bytes(logic [7:0] bytes[$]);
    @(posedge usb_clk);
    foreach (bytes[i]) to_device.push_back(bytes[i]);
    last_command_cycle = cycles;
  endtask

  function automatic void build_command(output logic [7:0] bytes[$], input logic write, input logic [7:0] tag,
                                        input logic [15:0] address, input logic [31:0] data);
    logic [7:0] crc;
    bytes.delete();
    bytes.push_back(8'hA5);
    bytes.push_back(write ? 8'd8 : 8'd4);
    bytes.push_back(write ? 8'h02 : 8'h01);
    bytes.push_back(tag);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    if (write) for (int i = 3; i >= 0; i--) bytes.push_back(data[8 * i +: 8]);
    crc = 8'h00;
    for (int i = 1; i < bytes.size(); i++) crc = crc8_byte(crc, bytes[i]);
    bytes.push_back(crc);
  endfunction

  task automatic wait_reply(input logic [7:0] tag, output reply_t reply, output logic ok);
    realtime deadline;
    deadline = $realtime + REPLY_TIMEOUT;
    ok = 1'b0;
    while ($realtime < deadline) begin
      @(posedge usb_clk);
      if (replies.size() > 0) begin
        reply = replies.pop_front();
        ok = (reply.tag == tag);
        return;
      end
    end
    tb_error("usb host", $sformatf("no reply for tag %02h", tag));
    outstanding.delete();
  endtask

  // One command at a time, because a background poll and the plan share the port
  logic command_busy = 1'b0;

  task automatic command(input logic write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] result, output logic [7:0] status);
    logic [7:0] bytes[$];
    logic [7:0] tag;
    reply_t reply;
    logic ok;
    while (command_busy) @(posedge usb_clk);
    command_busy = 1'b1;
    tag = next_tag;
    next_tag++;
    build_command(bytes, write, tag, address, data);
    outstanding.push_back(tag);
    send_bytes(bytes);
    wait_reply(tag, reply, ok);
    result = ok ? reply.data : 32'hDEAD_DEAD;
    status = ok ? reply.status : 8'hFF;
    if (ok && write && reply.data != data)
      tb_error("usb host", $sformatf("write reply echoes %08h, %08h written", reply.data, data));
    command_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic [7:0] status;
    command(1'b1, address, data, result, status);
    if (status != 8'h00)
      tb_error("usb host", $sformatf("write %04h status %02h", address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    command(1'b0, address, 32'h0, data, status);
    if (status != 8'h00)
      tb_error("usb host", $sformatf("read %04h status %02h", address, status));
  endtask

  // Reads sent back to back and answered in order, for long readouts
  task automatic reg_read_block(input logic [15:0] addresses[$], output logic [31:0] data[$]);
    logic [7:0] tags[$];
    while (command_busy) @(posedge usb_clk);
    command_busy = 1'b1;
    data.delete();
    foreach (addresses[i]) begin
      logic [7:0] bytes[$];
      build_command(bytes, 1'b0, next_tag, addresses[i], 32'h0);
      outstanding.push_back(next_tag);
      tags.push_back(next_tag);
      next_tag++;
      foreach (bytes[b]) to_device.push_back(bytes[b]);
    end
    last_command_cycle = cycles;
    foreach (tags[i]) begin
      reply_t reply;
      logic ok;
      wait_reply(tags[i], reply, ok);
      if (!ok || reply.status != 8'h00) begin
        tb_error("usb host", $sformatf("block read %04h status %02h", addresses[i], ok ? reply.status : 8'hFF));
        data.push_back(32'hDEAD_DEAD);
      end else data.push_back(reply.data);
    end
    command_busy = 1'b0;
  endtask

  // Unmapped addresses answer with status 1
  task automatic reg_read_status(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    command(1'b0, address, 32'h0, data, status);
  endtask

  // A frame that must not execute, so no reply is expected
  task automatic send_partial(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input int keep_bytes, input logic corrupt_crc);
    logic [7:0] bytes[$];
    while (command_busy) @(posedge usb_clk);
    build_command(bytes, write, next_tag, address, data);
    next_tag++;
    if (corrupt_crc) bytes[bytes.size() - 1] ^= 8'h5A;
    while (bytes.size() > keep_bytes) void'(bytes.pop_back());
    send_bytes(bytes);
  endtask

endmodule
