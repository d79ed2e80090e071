// One-entry stream register with a registered ready, for handshakes between distant units.
module hold_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A transfer takes two cycles, which every user of this stage allows.
  assign in_ready = !out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= 1'b0;
    else if (out_valid)
      out_valid <= !out_ready;
    else
      out_valid <= in_valid;

  // The data stays after the transfer until the next one is taken, because
  // the engine reads a request's fields for some cycles after taking it.
  always_ff @(posedge clk)
    if (in_valid && in_ready) out_data <= in_data;

endmodule
