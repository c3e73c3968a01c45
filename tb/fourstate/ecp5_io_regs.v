`timescale 1ps/1fs

// IOLOGIC registers and the bidirectional buffer without the power-up value that
// GSR would give, so an X the RTL leaves in them reaches the pins.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

// INPUT AND OUTPUT REGISTERS
// The fabric flop of the reset copies, preset while PD is high.
module FD1S3BX (input D, CK, PD, output reg Q);
  always @(posedge CK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else    Q <= D;
  end
endmodule

module IFS1P3DX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

module OFS1P3DX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

module OFS1P3BX (input PD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

// BIDIRECTIONAL BUFFER
// An unknown T drives X, unlike the yosys model, which reads a floating T as 0.
module BB (input I, T, output O, inout B);
  assign B = T === 1'b1 ? 1'bz : T === 1'b0 ? I : 1'bx;
  assign O = B;
endmodule

/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
