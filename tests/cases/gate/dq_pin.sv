// One SDRAM DQ pin through the DDR wrapper, placed on the ball of sd_dq[0].
module dq_pin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] d,
  input  logic       oe,
  output logic [1:0] q,
  inout  wire        pad
);

  io_ddr_bidir #(.WIDTH(1)) u_pin (
    .clk (clk), .rst_n (rst_n), .d0 (d[0]), .d1 (d[1]), .oe (oe), .q0 (q[0]), .q1 (q[1]), .pad (pad)
  );

endmodule
