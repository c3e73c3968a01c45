`timescale 1ps/1fs

/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */

// PLL
// Outputs are built from a tick of one eighth of a VCO period, so the fine phase
// steps land exactly. Only CLKOP feedback is modelled. LOCK rises after 64 input
// cycles and drops when CLKI stops for more than two periods, as in the wrapper view.
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter         PLLRST_ENA    = "DISABLED",
  parameter         PLL_LOCK_MODE = 0,
  parameter         STDBY_ENABLE  = "DISABLED",
  parameter         REFIN_RESET   = "DISABLED",
  parameter         SYNC_ENABLE   = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE = "DISABLED",
  parameter         PLL_LOCK_DELAY = 200,
  parameter         INTFB_WAKE    = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  localparam integer LOCK_CYCLES = 64;

  initial begin
    if (FEEDBK_PATH != "CLKOP") begin
      $display("TB ERROR EHXPLLL %m: feedback path %0s is not modelled", FEEDBK_PATH);
      $finish;
    end
  end

  // INPUT PERIOD AND LOCK
  realtime in_period = 40000.0;
  realtime in_last   = 0.0;
  integer  in_edges  = 0;
  reg      locked    = 1'b0;

  always @(posedge CLKI) begin
    if (in_edges > 0) in_period = $realtime - in_last;
    in_last = $realtime;
    if (in_edges < LOCK_CYCLES) in_edges = in_edges + 1;
    locked = in_edges >= LOCK_CYCLES;
  end

  initial forever begin
    #(in_period * 2.5);
    if ($realtime - in_last > in_period * 2.0) begin
      locked   = 1'b0;
      in_edges = 0;
    end
  end

  // OUTPUT DIVIDERS
  // Phases are counted in eighths of a VCO period, relative to CLKOP.
  localparam integer OP_SPAN = 8 * CLKOP_DIV;
  localparam integer OS_SPAN = 8 * CLKOS_DIV;
  localparam integer OS2_SPAN = 8 * CLKOS2_DIV;
  localparam integer OS3_SPAN = 8 * CLKOS3_DIV;
  localparam integer OS_SHIFT  = 8 * (CLKOS_CPHASE - CLKOP_CPHASE) + CLKOS_FPHASE - CLKOP_FPHASE;
  localparam integer OS2_SHIFT = 8 * (CLKOS2_CPHASE - CLKOP_CPHASE) + CLKOS2_FPHASE - CLKOP_FPHASE;
  localparam integer OS3_SHIFT = 8 * (CLKOS3_CPHASE - CLKOP_CPHASE) + CLKOS3_FPHASE - CLKOP_FPHASE;

  realtime tick;
  realtime next_tick;
  integer  phase = 0;
  reg      op_q  = 1'b0;
  reg      os_q  = 1'b0;
  reg      os2_q = 1'b0;
  reg      os3_q = 1'b0;

  function automatic reg high(input integer at, input integer shift, input integer span);
    integer position;
    begin
      position = (at - shift) % span;
      if (position < 0) position = position + span;
      high = position < span / 2;
    end
  endfunction

  initial begin
    next_tick = 0.0;
    forever begin
      tick = in_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV / 8.0;
      if (!locked) begin
        phase = 0;
        op_q  = 1'b0;
        os_q  = 1'b0;
        os2_q = 1'b0;
        os3_q = 1'b0;
        @(posedge locked);
        next_tick = $realtime;
      end else begin
        op_q  = high(phase, 0, OP_SPAN);
        os_q  = high(phase, OS_SHIFT, OS_SPAN);
        os2_q = high(phase, OS2_SHIFT, OS2_SPAN);
        os3_q = high(phase, OS3_SHIFT, OS3_SPAN);
        phase = (phase + 1) % (OP_SPAN * OS_SPAN * OS2_SPAN * OS3_SPAN);
        next_tick = next_tick + tick;
        #(next_tick - $realtime);
      end
    end
  end

  assign CLKOP    = CLKOP_ENABLE == "ENABLED" ? op_q : 1'b0;
  assign CLKOS    = CLKOS_ENABLE == "ENABLED" ? os_q : 1'b0;
  assign CLKOS2   = CLKOS2_ENABLE == "ENABLED" ? os2_q : 1'b0;
  assign CLKOS3   = CLKOS3_ENABLE == "ENABLED" ? os3_q : 1'b0;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule


// EDGE CLOCK STOP
// STOP is taken on the falling edge, so the output never shows a short pulse.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_q = 1'b1;

  always @(negedge ECLKI) stop_q <= STOP;

  assign ECLKO = ECLKI & !stop_q;

endmodule


// EDGE CLOCK DIVIDER
// Rises with the first edge clock edge after RST falls.
module CLKDIVF #(
  parameter DIV = "2.0",
  parameter GSR = "DISABLED"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided = 1'b0;

  initial begin
    if (DIV != "2.0") begin
      $display("TB ERROR CLKDIVF %m: division %0s is not modelled", DIV);
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else     divided <= !divided;
  end

  assign CDIVX = divided;

endmodule


// 4:1 OUTPUT GEARBOX
// The word is taken at the edge clock edge on which SCLK rises, where SCLK still
// shows its old level. D0 leaves first. This gives one SCLK cycle of latency on
// every lane alike, which the link receiver does not see.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output Q
);

  reg [3:0] word = 4'b0;
  reg [1:0] slot = 2'd0;
  reg       out_q = 1'b0;

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      word  <= 4'b0;
      slot  <= 2'd0;
      out_q <= 1'b0;
    end else if (ECLK && !SCLK) begin
      word  <= {D3, D2, D1, D0};
      slot  <= 2'd1;
      out_q <= D0;
    end else if (ECLK) begin
      slot  <= 2'd3;
      out_q <= word[2];
    end else begin
      out_q <= word[slot];
    end
  end

  assign Q = out_q;

endmodule


// 2:1 OUTPUT REGISTER
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg second = 1'b0;
  reg out_q  = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      second <= 1'b0;
      out_q  <= 1'b0;
    end else if (SCLK) begin
      second <= D1;
      out_q  <= D0;
    end else begin
      out_q <= second;
    end
  end

  assign Q = out_q;

endmodule

// 1:2 INPUT REGISTER
// The pad is sampled at both edges, and the next rising edge shows the rising
// sample on Q0 and the falling sample on Q1.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;
  reg q0_q = 1'b0;
  reg q1_q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      q0_q        <= 1'b0;
      q1_q        <= 1'b0;
    end else begin
      rise_sample <= D;
      q0_q        <= rise_sample;
      q1_q        <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  assign Q0 = q0_q;
  assign Q1 = q1_q;

endmodule

// INPUT DELAY
// 25 ps a tap, the nominal step, as a transport delay.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  reg delayed = 1'b0;

  initial begin
    if (DEL_MODE != "USER_DEFINED") begin
      $display("TB ERROR DELAYG %m: delay mode %0s is not modelled", DEL_MODE);
      $finish;
    end
  end

  always @(A) delayed <= #(DEL_VALUE * 25.0) A;

  assign Z = delayed;

endmodule

// MULTIPLIER
// synth_ecp5 maps only combinational products, so every register stage must be NONE.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED") begin
      $display("TB ERROR MULT18X18D %m: registered or bypass mode is not modelled");
      $finish;
    end
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [18:0] a_ext = {SIGNEDA & a[17], a};
  wire signed [18:0] b_ext = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_ext * b_ext;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */

// I/O BUFFER
// Stands in for TRELLIS_IO, whose yosys model compares T with z, which Verilator
// refuses in a netlist. The netlist is written with this cell type instead.
module TRELLIS_IO_MODEL #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
