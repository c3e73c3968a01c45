// Register in place of the gearbox, for out-of-context timing of link_tx only.
module io_oddrx2 (
  input  logic       sclk,
  input  logic       eclk,
  input  logic       rst,
  input  logic [3:0] d,
  output logic       pad
);

  logic [3:0] word;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) word <= '0;
    else     word <= d;
  end

  // every bit reaches the pin, so no register is trimmed away
  assign pad = ^word ^ eclk;

endmodule
