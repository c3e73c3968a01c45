// Reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // The chain holds the reset asserted high, so the flop that releases it
  // drives the LSR pins of its domain without an inverter. The ECP5 flops
  // take only an active-high LSR, and an inverter LUT in front of a domain
  // reset net sent it across the die through one more hop (12.35 ns of
  // routing on one whole-device seed).
  (* async_reg = "true" *) logic [1:0] chain;

`ifdef SIMULATION
  // The device starts every flop at its set or reset value, so the chain
  // starts asserted. Verilator starts it at 0 and runs an asynchronous reset
  // only on an edge of arst_n.
  initial chain = 2'b11;
`endif

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= 2'b11;
    else         chain <= {chain[0], 1'b0};
  end

  assign rst_n = !chain[1];

endmodule
