// I/O registers and output gearboxes placed in the ECP5 IOLOGIC.

// The I/O cells share one file by project convention.
/* verilator lint_off DECLFILENAME */

// INPUT REGISTER
module io_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

`ifdef SIMULATION
  always_ff @(posedge clk) q <= pad;
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    IFS1P3DX u_ff (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(pad[i]), .Q(q[i]));
  end
`endif

endmodule


// OUTPUT REGISTER
module io_out_reg #(
  parameter int          WIDTH       = 1,
  parameter logic [63:0] RESET_VALUE = '0   // bit i is the reset level of pad[i]
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

`ifdef SIMULATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= RESET_VALUE[WIDTH-1:0];
    else        pad <= d;
  end
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_set
      OFS1P3BX u_ff (.SCLK(clk), .SP(1'b1), .PD(!rst_n), .D(d[i]), .Q(pad[i]));
    end else begin : g_clear
      OFS1P3DX u_ff (.SCLK(clk), .SP(1'b1), .CD(!rst_n), .D(d[i]), .Q(pad[i]));
    end
  end
`endif

endmodule


// BIDIRECTIONAL REGISTERS
// Reset releases the pad, with the output enable off and the output data 0.
module io_bidir_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  input  logic             oe,
  output logic [WIDTH-1:0] q,
  inout  wire  [WIDTH-1:0] pad
);

`ifdef SIMULATION
  logic [WIDTH-1:0] out_q;
  logic             oe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= '0;
      oe_q  <= 1'b0;
    end else begin
      out_q <= d;
      oe_q  <= oe;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= '0;
    else        q <= pad;

  assign pad = oe_q ? out_q : 'z;
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic out_q;
    logic tristate_q;
    logic in_d;

    // The buffer takes an active-high tristate, so the enable flop is preset
    OFS1P3DX u_out (.SCLK(clk), .SP(1'b1), .CD(!rst_n), .D(d[i]), .Q(out_q));
    OFS1P3BX u_oe  (.SCLK(clk), .SP(1'b1), .PD(!rst_n), .D(!oe), .Q(tristate_q));
    // The three flops of a pin share one IOLOGIC set/reset line, so the input flop takes the reset too
    IFS1P3DX u_in  (.SCLK(clk), .SP(1'b1), .CD(!rst_n), .D(in_d), .Q(q[i]));
    BB       u_pad (.I(out_q), .T(tristate_q), .O(in_d), .B(pad[i]));
  end
`endif

endmodule


// FORWARDED CLOCK
module io_clk_fwd (
  input  logic clk,
  input  logic rst_n,
  output logic pad
);

`ifdef SIMULATION
  assign pad = rst_n & clk;
`else
  ODDRX1F u_oddr (.SCLK(clk), .RST(!rst_n), .D0(1'b1), .D1(1'b0), .Q(pad));
`endif

endmodule


// DDR OUTPUT
// d0 leaves at the rising edge and d1 at the falling edge. Both are taken at the rising edge.
module io_ddr_out #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0   // rst_n clears the pad to 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  output logic [WIDTH-1:0] pad
);

`ifdef SIMULATION
  logic [WIDTH-1:0] second;
  wire              clear = RESET && !rst_n;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) second <= '0;
    else       second <= d1;
  end

  always_ff @(posedge clk or negedge clk or posedge clear) begin
    if (clear)    pad <= '0;
    else if (clk) pad <= d0;
    else          pad <= second;
  end
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F u_oddr (.SCLK(clk), .RST(RESET && !rst_n), .D0(d0[i]), .D1(d1[i]), .Q(pad[i]));
  end
`endif

endmodule


// DDR BIDIRECTIONAL PIN
// q0 and q1 hold the rising and the falling sample of the cycle before, the
// earlier word in q0. Reset releases the pad and clears both directions.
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

`ifdef SIMULATION
  logic [WIDTH-1:0] out_q;
  logic [WIDTH-1:0] second;
  logic             oe_q;
  logic [WIDTH-1:0] rise_sample, fall_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second      <= '0;
      oe_q        <= 1'b0;
      rise_sample <= '0;
      q0          <= '0;
      q1          <= '0;
    end else begin
      second      <= d1;
      oe_q        <= oe;
      rise_sample <= pad;
      q0          <= rise_sample;
      q1          <= fall_sample;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) fall_sample <= '0;
    else        fall_sample <= pad;
  end

  always_ff @(posedge clk or negedge clk or negedge rst_n) begin
    if (!rst_n)   out_q <= '0;
    else if (clk) out_q <= d0;
    else          out_q <= second;
  end

  assign pad = oe_q ? out_q : 'z;
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic out_q;
    logic tristate_q;
    logic in_d;

    // The tristate flop must stay a plain OFS1P3BX to land on IOLTO beside the DDR cells
    ODDRX1F  u_out (.SCLK(clk), .RST(!rst_n), .D0(d0[i]), .D1(d1[i]), .Q(out_q));
    OFS1P3BX u_oe  (.SCLK(clk), .SP(1'b1), .PD(!rst_n), .D(!oe), .Q(tristate_q));
    IDDRX1F  u_in  (.SCLK(clk), .RST(!rst_n), .D(in_d), .Q0(q0[i]), .Q1(q1[i]));
    BB       u_pad (.I(out_q), .T(tristate_q), .O(in_d), .B(pad[i]));
  end
`endif

endmodule


// INPUT DELAY
// A fixed DELAYG in front of an input register. DEL_VALUE counts delay taps of
// 25 ps nominal, a figure the Trellis timing data does not hold.
module io_in_delay #(
  parameter int WIDTH     = 1,
  parameter int DEL_VALUE = 0   // 0 to 127
) (
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] z
);

`ifdef SIMULATION
  always @(pad) z <= #(DEL_VALUE * 25ps) pad;
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DEL_VALUE)) u_delay (.A(pad[i]), .Z(z[i]));
  end
`endif

endmodule


// 4:1 OUTPUT GEARBOX
// d[3] leaves the pin first and d[0] last, so a link nibble maps straight across.
module io_oddrx2 (
  input  logic       sclk,
  input  logic       eclk,
  input  logic       rst,
  input  logic [3:0] d,
  output logic       pad
);

`ifdef SIMULATION
  // Behavioural view without the gearbox latency. sclk rises with eclk, so the
  // two clock levels name the bit time within the word.
  logic [3:0] word;

  always_ff @(posedge sclk or posedge rst) begin
    if (rst) word <= '0;
    else     word <= d;
  end

  assign pad = word[{sclk, eclk}];
`else
  ODDRX2F u_oddr (.SCLK(sclk), .ECLK(eclk), .RST(rst),
                  .D0(d[3]), .D1(d[2]), .D2(d[1]), .D3(d[0]), .Q(pad));
`endif

endmodule

/* verilator lint_on DECLFILENAME */
