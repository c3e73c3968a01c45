// Black-box declarations of the ECP5 primitives used by the wrappers.
// synth_ecp5 replaces them with its own cell library.
`ifndef SIMULATION
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

(* blackbox *)
module IFS1P3DX (input logic CD, D, SP, SCLK, output logic Q);
endmodule

(* blackbox *)
module OFS1P3DX (input logic CD, D, SP, SCLK, output logic Q);
endmodule

(* blackbox *)
module OFS1P3BX (input logic PD, D, SP, SCLK, output logic Q);
endmodule

(* blackbox *)
module BB (input logic I, T, output logic O, inout wire B);
endmodule

(* blackbox *)
module ODDRX1F (input logic SCLK, RST, D0, D1, output logic Q);
endmodule

(* blackbox *)
module ODDRX2F (input logic SCLK, ECLK, RST, D0, D1, D2, D3, output logic Q);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH   = "CLKOP"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module ECLKSYNCB (input logic ECLKI, STOP, output logic ECLKO);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter string DIV = "2.0"
) (input logic CLKI, RST, ALIGNWD, output logic CDIVX);
endmodule

/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
`endif
