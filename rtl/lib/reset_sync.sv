// Reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [1:0] chain;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= 2'b00;
    else         chain <= {chain[0], 1'b1};
  end

  assign rst_n = chain[1];

endmodule
