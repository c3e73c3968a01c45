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


// A DDR cell takes both halves at the rising edge, so each becomes a rising-edge
// flop here and the paths into D0 and D1 keep their full period.
module io_ddr_out #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  output logic [WIDTH-1:0] pad
);

  (* keep *) logic [WIDTH-1:0] second;
  wire                         clear = RESET && !rst_n;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      pad    <= '0;
      second <= '0;
    end else begin
      pad    <= d0;
      second <= d1;
    end
  end

endmodule


module io_ddr_bidir #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  input  logic             oe,
  output logic [WIDTH-1:0] q0,
  output logic [WIDTH-1:0] q1,
  inout  wire  [WIDTH-1:0] pad
);

  (* keep *) logic [WIDTH-1:0] first, second;
  (* keep *) logic             oe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= '0;
      second <= '0;
      oe_q   <= 1'b0;
    end else begin
      first  <= d0;
      second <= d1;
      oe_q   <= oe;
    end
  end

  always_ff @(posedge clk) begin
    q0 <= pad;
    q1 <= pad;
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
