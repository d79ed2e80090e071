// One-entry record holder between the frame parser and the scheduler.
module link_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  assign full = out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)                 out_valid <= 1'b0;
    else if (push && !full)  out_valid <= 1'b1;
    else if (out_ready)      out_valid <= 1'b0;

  always_ff @(posedge clk)
    if (push && !full) out_data <= push_data;

endmodule
