// Fabric stand-ins for the I/O cell primitives, so one port can be placed without pins.
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rising, falling;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) rising <= 1'b0;
    else     rising <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else     falling <= D;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) {Q1, Q0} <= '0;
    else     {Q1, Q0} <= {falling, rising};

endmodule

// The falling-edge half is left out because only the fabric paths into the register matter here.
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic D1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q
);

  always_ff @(posedge SCLK or posedge RST)
    if (RST) Q <= 1'b0;
    else     Q <= D0;

endmodule
