// Local copy of a domain reset for one unit, asserted at once and released a cycle later.
module reset_copy (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // keep stops synthesis from merging the copies back into one register
  (* keep *)
  always_ff @(posedge clk or posedge arst)
    if (arst) rst <= 1'b1;
    else      rst <= 1'b0;

endmodule
