`timescale 1ps/1fs
module usb_selftest;
  import tb_pkg::*;

  wire  [7:0] usb_data;
  logic       usb_clk, usb_rxf_n, usb_txe_n;
  logic       usb_rd_n = 1'b1, usb_wr_n = 1'b1, usb_oe_n = 1'b1;
  logic [7:0] write_byte = '0;
  logic       write_drive = 1'b0;

  assign usb_data = write_drive ? write_byte : 'z;

  usb_host host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .expect_idle_strobes(1'b0));

  string test_case;
  logic [31:0] registers [16];
  logic [7:0]  received[$];
  logic [7:0]  replies[$];
  int          executed = 0;

  // Bridge side written from the framing rules alone
  always @(posedge usb_clk) begin
    logic writing;
    if (usb_rd_n == 1'b0 && usb_rxf_n == 1'b0) received.push_back(usb_data);
    writing = (usb_wr_n == 1'b0);
    if (writing && usb_txe_n == 1'b0) writing = 1'b0;
    if (writing) ;
    else if (replies.size() > 0 && usb_oe_n == 1'b1 && usb_rxf_n == 1'b1) begin
      write_byte <= replies.pop_front();
      write_drive <= 1'b1;
      usb_wr_n <= 1'b0;
    end else begin
      write_drive <= 1'b0;
      usb_wr_n <= 1'b1;
    end
    usb_oe_n <= usb_rxf_n || writing;
    usb_rd_n <= usb_rxf_n || usb_oe_n || writing;
  end

  always @(posedge usb_clk) begin
    while (received.size() > 0 && received[0] != 8'hA5) void'(received.pop_front());
    if (received.size() >= 2 && received.size() >= received[1] + 3) begin
      logic [7:0] crc;
      logic [7:0] length;
      logic [31:0] data;
      logic [3:0] index;
      length = received[1];
      crc = 8'h00;
      for (int i = 1; i < length + 2; i++) crc = crc8_byte(crc, received[i]);
      if (crc == received[length + 2]) begin
        index = received[5][5:2];
        if (received[2] == 8'h02) registers[index] = {received[6], received[7], received[8], received[9]};
        data = registers[index];
        executed++;
        replies.push_back(8'h5A);
        replies.push_back(8'd6);
        replies.push_back(8'h00);
        replies.push_back(test_case == "bad_tag" ? received[3] + 8'd1 : received[3]);
        for (int i = 3; i >= 0; i--) replies.push_back(data[8 * i +: 8]);
        crc = 8'h00;
        for (int i = replies.size() - 7; i < replies.size(); i++) crc = crc8_byte(crc, replies[i]);
        replies.push_back(test_case == "bad_crc" ? ~crc : crc);
        repeat (length + 3) void'(received.pop_front());
      end else
        void'(received.pop_front());
    end
  end

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("case=%s", test_case)) test_case = "good";
    host.rx_gap_permille = 300;
    host.tx_gap_permille = 300;
    host.start();
    host.reg_write(16'h0010, 32'h0000_0180);
    host.reg_write(16'h0014, 32'h0000_0008);
    host.send_partial(1'b1, 16'h0010, 32'h0000_0999, 7, 1'b0);
    host.wait_cycles(100);
    host.send_partial(1'b1, 16'h0010, 32'h0000_0777, 11, 1'b1);
    host.reg_read(16'h0010, value);
    if (value != 32'h0000_0180) tb_error("selftest", $sformatf("read back %08h", value));
    host.reg_read(16'h0014, value);
    if (value != 32'h0000_0008) tb_error("selftest", $sformatf("read back %08h", value));
    host.wait_cycles(50);
    if (test_case == "good") begin
      if (error_count == 0 && executed == 4) $display("RESULT PASS usb_host_good");
      else $display("RESULT FAIL usb_host_good %0d commands executed, %s", executed, first_error);
    end else begin
      if (error_count != 0) $display("RESULT PASS usb_host_rejects_%s", test_case);
      else $display("RESULT FAIL usb_host_rejects_%s no error reported", test_case);
    end
    $finish;
  end

endmodule
