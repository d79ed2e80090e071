// Two flops on one clock, the capturing flop's clock delayed through a chain of LUTs.
module hold_skew_capture (
  input  clk,
  input  d,
  output reg q
);

  wire [12:0] clk_chain;
  reg         launch;

  assign clk_chain[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : g_delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (
        .A(clk_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[i+1]));
    end
  endgenerate

  always @(posedge clk) launch <= d;
  always @(posedge clk_chain[12]) q <= launch;

endmodule
