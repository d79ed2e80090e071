// Register kept as several identical copies, each driving its own share of a wide load.
module copy_reg #(
  parameter int              WIDTH  = 1,
  parameter int              COPIES = 2,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [WIDTH-1:0]              d,
  output logic [COPIES-1:0][WIDTH-1:0]  q
);

  // keep stops synthesis from merging the copies back into one register
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) q[k] <= RESET;
      else     q[k] <= d;
  end

endmodule
