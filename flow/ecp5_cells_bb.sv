// Synthesis declarations of the device primitives that the RTL instantiates.

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOS_DIV       = 8,
  parameter int    CLKOS2_DIV      = 8,
  parameter int    CLKOS3_DIV      = 8,
  parameter string CLKOP_ENABLE    = "ENABLED",
  parameter string CLKOS_ENABLE    = "DISABLED",
  parameter string CLKOS2_ENABLE   = "DISABLED",
  parameter string CLKOS3_ENABLE   = "DISABLED",
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOS_CPHASE    = 0,
  parameter int    CLKOS2_CPHASE   = 0,
  parameter int    CLKOS3_CPHASE   = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter int    CLKOS_FPHASE    = 0,
  parameter int    CLKOS2_FPHASE   = 0,
  parameter int    CLKOS3_FPHASE   = 0,
  parameter string FEEDBK_PATH     = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string STDBY_ENABLE    = "DISABLED",
  parameter string DPHASE_SOURCE   = "DISABLED",
  parameter string PLLRST_ENA      = "DISABLED",
  parameter string INTFB_WAKE      = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (input CLKI, input RST, input ALIGNWD, output CDIVX);
endmodule

(* blackbox *)
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
endmodule

// DEL_VALUE defaults to the string DELAY0, which nextpnr reads as no tap
// count. slang writes every parameter onto the cell, and an integer default
// would override the taps of DEL_MODE.
(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter        DEL_VALUE = "DELAY0"
) (input A, output Z);
endmodule

(* blackbox *)
module IDDRX1F #(parameter string GSR = "ENABLED") (input D, input SCLK, input RST, output Q0, output Q1);
endmodule

(* blackbox *)
module ODDRX1F #(parameter string GSR = "ENABLED") (input D0, input D1, input SCLK, input RST, output Q);
endmodule

(* blackbox *)
module IDDRX2F #(parameter string GSR = "ENABLED") (
  input D, input SCLK, input ECLK, input RST, input ALIGNWD,
  output Q0, output Q1, output Q2, output Q3
);
endmodule

(* blackbox *)
module ODDRX2F #(parameter string GSR = "ENABLED") (
  input D0, input D1, input D2, input D3, input SCLK, input ECLK, input RST, output Q
);
endmodule
