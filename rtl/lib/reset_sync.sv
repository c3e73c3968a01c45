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

/* verilator lint_off DECLFILENAME */

// Local copy of a domain reset for one large block. It asserts with its source
// and releases one clock after it. The flop holds the reset high, so after
// flattening it drives the block's flop reset pins with no inverter between.
// Synthesis gets a flop primitive, which it does not merge with the other
// copies, so each copy is a net of its own near its block.
module reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic rst_copy_n
);

  logic held;

`ifdef SIMULATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= 1'b1;
    else        held <= 1'b0;
  end
`else
  FD1S3BX u_held (.D(1'b0), .CK(clk), .PD(!rst_n), .Q(held));
`endif

  assign rst_copy_n = !held;

endmodule

/* verilator lint_on DECLFILENAME */
