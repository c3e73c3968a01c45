// Shift-and-add multiplier, one multiplier bit per clock.
module serial_multiplier #(
  parameter int A_BITS = 9,
  parameter int B_BITS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [A_BITS-1:0]        a,
  input  logic [B_BITS-1:0]        b,
  output logic [A_BITS+B_BITS-1:0] product,
  output logic                     busy
);

  logic [A_BITS-1:0]          multiplicand;
  logic [B_BITS-1:0]          multiplier;
  logic [$clog2(B_BITS+1)-1:0] steps;

  assign busy = steps != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier   <= '0;
      steps        <= '0;
      product      <= '0;
    end else if (start) begin
      multiplicand <= a;
      multiplier   <= b;
      steps        <= B_BITS[$clog2(B_BITS+1)-1:0];
      product      <= '0;
    end else if (busy) begin
      product    <= (product << 1) + (multiplier[B_BITS-1] ? {{B_BITS{1'b0}}, multiplicand} : '0);
      multiplier <= multiplier << 1;
      steps      <= steps - 1'b1;
    end
  end

endmodule
