// Behavioural model of the ECP5 fixed input delay.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WAITCONST */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter         DEL_VALUE = 0
) (
  input  A,
  output Z
);

  // Tap count of each mode as nextpnr packs it. A mode left out here stops
  // the simulation rather than run with a delay of zero.
  localparam int TAPS = DEL_MODE == "SCLK_ZEROHOLD" ? 59
                      : DEL_MODE == "USER_DEFINED"  ? DEL_VALUE
                      : -1;

  realtime tap_ns = 0.025;
  logic    delayed = 1'b0;

  initial if (TAPS < 0) $fatal(1, "DELAYG mode %s has no model", DEL_MODE);

  assign Z = delayed;

  always @(A) delayed <= #(TAPS * tap_ns) A;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on WAITCONST */
/* verilator lint_on PROCASSINIT */
