// Fabric stand-ins for the I/O cells, for out-of-context placement only.

// The I/O cells share one file by project convention.
/* verilator lint_off DECLFILENAME */

// A placed block has no pads, so DELAY has no cell to set here.
module io_in_reg #(
  parameter int WIDTH = 1,
  parameter int DELAY = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) q <= pad;

endmodule


module io_out_reg #(
  parameter int          WIDTH       = 1,
  parameter logic [63:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= RESET_VALUE[WIDTH-1:0];
    else        pad <= d;
  end

endmodule


// An out-of-context block has no tristate pads, so DQ is read only here and
// the output registers are kept for their input paths.
module io_bidir_reg #(
  parameter int WIDTH = 1,
  parameter int DELAY = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  input  logic             oe,
  output logic [WIDTH-1:0] q,
  inout  wire  [WIDTH-1:0] pad
);

  (* keep *) logic [WIDTH-1:0] out_q;
  (* keep *) logic             oe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= '0;
      oe_q  <= 1'b0;
    end else begin
      out_q <= d;
      oe_q  <= oe;
    end
  end

  always_ff @(posedge clk) q <= pad;

endmodule


module io_clk_fwd (
  input  logic clk,
  input  logic rst_n,
  output logic pad
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= 1'b0;
    else        pad <= !pad;
  end

endmodule


// The gearbox becomes a word register and a bit select on the slow clock, so
// every bit of d stays on a timed path. eclk has no part in it.
module io_oddrx2 (
  input  logic       sclk,
  input  logic       eclk,
  input  logic       rst,
  input  logic [3:0] d,
  output logic       pad
);

  logic [3:0] word;
  logic [1:0] phase;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) begin
      word  <= '0;
      phase <= '0;
      pad   <= 1'b0;
    end else begin
      word  <= d;
      phase <= phase + 2'd1;
      pad   <= word[phase];
    end
  end

endmodule

/* verilator lint_on DECLFILENAME */
