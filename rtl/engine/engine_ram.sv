// Simple dual-port block RAM whose reads never need a word written in the same cycle.
module engine_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // COLUMNS
  // A RAM deeper than 1,024 words is built of 9-bit columns, each one
  // block RAM in its 2,048 x 9 mode. Otherwise yosys banks it in depth, and
  // the fan-out of the write data and the multiplexer that joins the banks
  // crowd the routing along the block RAM row until it does not route.
  localparam int COLUMN  = (DEPTH > 1024) ? 9 : WIDTH;
  localparam int COLUMNS = (WIDTH + COLUMN - 1) / COLUMN;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int W = (c == COLUMNS - 1) ? WIDTH - COLUMN * (COLUMNS - 1) : COLUMN;

    (* no_rw_check *) logic [W-1:0] mem [DEPTH];

    always_ff @(posedge clk)
      if (wr_en) mem[wr_addr] <= wr_data[COLUMN*c +: W];

    always_ff @(posedge clk)
      if (rd_en) rd_data[COLUMN*c +: W] <= mem[rd_addr];
  end

endmodule
