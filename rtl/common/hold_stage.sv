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
  // Ready is a flip-flop of its own, not the inverse of out_valid, so that
  // no logic sits on a net that crosses to a distant unit. It stays low in
  // reset.
  logic next_valid;

  // The first cycle out of reset has ready still low, so nothing is taken.
  always_comb
    if (out_valid) next_valid = !out_ready;
    else           next_valid = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= next_valid;
      in_ready  <= !next_valid;
    end

  // The data stays after the transfer until the next one is taken, because
  // the engine reads a request's fields for some cycles after taking it.
  always_ff @(posedge clk)
    if (in_valid && in_ready) out_data <= in_data;

endmodule
