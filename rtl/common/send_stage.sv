// Full-rate two-entry stream stage whose outputs and ready all come straight from flip-flops.
module send_stage #(
  parameter int WIDTH = 64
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take, move, next_spare;

  assign take = in_valid && in_ready;
  assign move = out_ready || !out_valid;

  always_comb
    if (move) next_spare = 1'b0;
    else      next_spare = spare_valid || take;

  // in_ready is a flip-flop of its own, low in reset, so the sending unit
  // sees no logic of this stage.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (move) out_valid <= spare_valid || take;
      spare_valid <= next_spare;
      in_ready    <= !next_spare;
    end

  always_ff @(posedge clk) begin
    if (move) out_data <= spare_valid ? spare_data : in_data;
    if (!move && take) spare_data <= in_data;
  end

endmodule
