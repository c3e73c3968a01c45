// Synchronous FIFO port of the USB bridge chip, one byte stream each way.
module usb_fifo_if #(
  parameter int IN_DELAY = 0
) (
  input  logic       clk,
  input  logic       rst_n,

  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  output logic       rx_push,         // byte or gap mark to the command FIFO
  output logic [8:0] rx_data,         // {gap, byte}
  input  logic       rx_room,         // from a flop, room for every byte in flight
  input  logic [7:0] tx_data,         // reply FIFO head
  input  logic       tx_empty,
  output logic       tx_pop
);

  localparam int GAP_LIMIT = 4096;

  // PADS
  // The pad registers sit in the I/O cells. Each has a copy in the fabric, and the
  // copies one cycle late hold what the chip saw at the last clock edge.
  logic       oe_n_next, rd_n_next, wr_n_next, drive_next;
  logic [7:0] out_next;
  logic       oe_n_pad, rd_n_pad, wr_n_pad;
  logic       oe_n_seen, rd_n_seen, wr_n_seen;
  logic       rxf_n_q, txe_n_q;
  logic [7:0] in_q;

  io_out_reg #(.WIDTH(3), .RESET_VALUE(64'h7)) u_strobes (
    .clk(clk), .rst_n(rst_n),
    .d({oe_n_next, rd_n_next, wr_n_next}), .pad({usb_oe_n, usb_rd_n, usb_wr_n}));

  io_bidir_reg #(.WIDTH(8), .DELAY(IN_DELAY)) u_data (
    .clk(clk), .rst_n(rst_n), .d(out_next), .oe(drive_next), .q(in_q), .pad(usb_data));

  io_in_reg #(.WIDTH(2), .DELAY(IN_DELAY)) u_flags (
    .clk(clk), .pad({usb_rxf_n, usb_txe_n}), .q({rxf_n_q, txe_n_q}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {oe_n_pad, rd_n_pad, wr_n_pad}    <= 3'b111;
      {oe_n_seen, rd_n_seen, wr_n_seen} <= 3'b111;
    end else begin
      {oe_n_pad, rd_n_pad, wr_n_pad}    <= {oe_n_next, rd_n_next, wr_n_next};
      {oe_n_seen, rd_n_seen, wr_n_seen} <= {oe_n_pad, rd_n_pad, wr_n_pad};
    end
  end

  // TRANSFERS AT THE LAST EDGE
  logic byte_in;
  logic byte_out;

  assign byte_in  = !oe_n_seen && !rd_n_seen && !rxf_n_q;
  assign byte_out = !wr_n_seen && !txe_n_q;

  // BUS SEQUENCE
  typedef enum logic [2:0] {
    S_IDLE, S_READ_OE, S_READ, S_TURN, S_WRITE, S_WRITE_WAIT
  } state_t;

  state_t     state;
  logic       in_flight;              // written byte whose edge is not yet seen
  logic [7:0] out_byte;
  logic       reply_ready;

  assign reply_ready = (in_flight || !tx_empty) && !txe_n_q;

  always_comb begin
    oe_n_next  = 1'b1;
    rd_n_next  = 1'b1;
    wr_n_next  = 1'b1;
    drive_next = 1'b0;
    tx_pop     = 1'b0;
    out_next   = out_byte;

    case (state)
      S_READ_OE: oe_n_next = 1'b0;
      S_READ: begin
        if (!rxf_n_q && rx_room && !reply_ready) begin
          oe_n_next = 1'b0;
          rd_n_next = 1'b0;
        end
      end
      S_WRITE: begin
        drive_next = 1'b1;
        // a byte refused at the last edge is sent again
        if (in_flight && !byte_out) begin
          wr_n_next = 1'b0;
        end else if (!tx_empty) begin
          wr_n_next = 1'b0;
          out_next  = tx_data;
          tx_pop    = 1'b1;
        end
      end
      S_WRITE_WAIT: drive_next = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= S_IDLE;
      in_flight <= 1'b0;
      out_byte  <= '0;
    end else begin
      out_byte <= out_next;

      case (state)
        S_IDLE: begin
          if (reply_ready)                state <= S_WRITE;
          else if (!rxf_n_q && rx_room)   state <= S_READ_OE;
        end
        S_READ_OE: state <= S_READ;
        S_READ: begin
          if (rd_n_next) state <= S_TURN;
        end
        // The chip lets go of the bus after the edge that sees oe_n high, one
        // cycle after it leaves the pad register, so we wait here first.
        S_TURN: state <= S_IDLE;
        S_WRITE: begin
          if (!wr_n_next) begin
            in_flight <= 1'b1;
            state     <= S_WRITE_WAIT;
          end else begin
            in_flight <= 1'b0;
            state     <= S_IDLE;
          end
        end
        S_WRITE_WAIT: state <= S_WRITE;
        default: state <= S_IDLE;
      endcase
    end
  end

  // GAP MARK
  // Cycles in which the chip has no byte to give are counted. The count starts
  // over at every byte and marks the command stream once, after GAP_LIMIT+1 cycles.
  logic [12:0] gap_count;
  logic        gap_marked;
  logic        gap_push;

  assign gap_push = !gap_marked && gap_count == 13'(GAP_LIMIT + 1) && rx_room && !byte_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count  <= '0;
      gap_marked <= 1'b0;
    end else if (byte_in) begin
      gap_count  <= '0;
      gap_marked <= 1'b0;
    end else begin
      if (rxf_n_q && gap_count != 13'(GAP_LIMIT + 1)) gap_count <= gap_count + 13'd1;
      if (gap_push) gap_marked <= 1'b1;
    end
  end

  assign rx_push = byte_in || gap_push;
  assign rx_data = {gap_push, in_q};

endmodule
