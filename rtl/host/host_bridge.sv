// USB host port: framed commands in, register bus master, tagged replies out.
module host_bridge #(
  parameter int USB_IN_DELAY = 0          // DELAYG steps on the ten USB inputs
) (
  input  logic        clk_usb,
  input  logic        rst_usb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,
  output logic        fault_crc,
  output logic        fault_timeout
);

  localparam int CMD_DEPTH   = 16;
  localparam int REPLY_DEPTH = 16;

  // USB SIDE
  logic       rx_push;
  logic [8:0] rx_data;
  logic       rx_full;
  logic [4:0] rx_level;
  logic       rx_room;
  logic       cmd_push;
  logic [8:0] cmd_word;
  logic [7:0] tx_data;
  logic       tx_empty;
  logic       tx_pop;

  // The command FIFO is placed by the core, across the die from the USB pins, so
  // the push and the room flag each pass a flop on the way. The room threshold
  // covers the two bytes this adds to the three a read strobe has in flight.
  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      cmd_push <= 1'b0;
      cmd_word <= '0;
      rx_room  <= 1'b0;
    end else begin
      cmd_push <= rx_push;
      cmd_word <= rx_data;
      rx_room  <= !rx_full && rx_level <= 5'(CMD_DEPTH - 6);
    end
  end

  usb_fifo_if #(.IN_DELAY(USB_IN_DELAY)) u_usb (
    .clk       (clk_usb),
    .rst_n     (rst_usb_n),
    .usb_data  (usb_data),
    .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n),
    .usb_rd_n  (usb_rd_n),
    .usb_wr_n  (usb_wr_n),
    .usb_oe_n  (usb_oe_n),
    .rx_push   (rx_push),
    .rx_data   (rx_data),
    .rx_room   (rx_room),
    .tx_data   (tx_data),
    .tx_empty  (tx_empty),
    .tx_pop    (tx_pop)
  );

  // CROSSINGS
  logic [8:0] cmd_data;
  logic       cmd_empty;
  logic       cmd_pop;
  logic       reply_push;
  logic [7:0] reply_data;
  logic       reply_full;
  logic [4:0] reply_level;
  logic       reply_room;

  assign reply_room = !reply_full && reply_level <= 5'(REPLY_DEPTH - 9);

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(9), .DEPTH(CMD_DEPTH)) u_cmd_fifo (
    .wr_clk   (clk_usb),
    .wr_rst_n (rst_usb_n),
    .wr_en    (cmd_push),
    .wr_data  (cmd_word),
    .wr_full  (rx_full),
    .wr_level (rx_level),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_en    (cmd_pop),
    .rd_data  (cmd_data),
    .rd_empty (cmd_empty),
    .rd_level ()
  );

  async_fifo #(.WIDTH(8), .DEPTH(REPLY_DEPTH)) u_reply_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (reply_push),
    .wr_data  (reply_data),
    .wr_full  (reply_full),
    .wr_level (reply_level),
    .rd_clk   (clk_usb),
    .rd_rst_n (rst_usb_n),
    .rd_en    (tx_pop),
    .rd_data  (tx_data),
    .rd_empty (tx_empty),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE SIDE
  host_cmd u_cmd (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cmd_data      (cmd_data),
    .cmd_empty     (cmd_empty),
    .cmd_pop       (cmd_pop),
    .reply_push    (reply_push),
    .reply_data    (reply_data),
    .reply_room    (reply_room),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .fault_crc     (fault_crc),
    .fault_timeout (fault_timeout)
  );

endmodule
