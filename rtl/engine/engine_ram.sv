// Simple dual-port block RAM whose reads never need a word written in the same cycle.
module engine_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int BANK  = DEPTH,        // words per bank
  parameter bit ZERO  = 1'b0          // every word zero at power-up
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // BANKS
  // A wide RAM is built of 512-word banks in the 512 x 36 mode. A read
  // clears the output register of every bank that does not hold the word,
  // with the block RAM's own synchronous reset, so the banks are joined by
  // one OR gate per bit and no bank select follows the RAM.
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int BANKS  = (DEPTH + BANK - 1) / BANK;

  // ZERO gives the block RAM an initial value of zero, which is also what
  // the configuration loads without one, so that simulation starts from
  // the same words.
  if (BANKS == 1) begin : g_single
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    if (ZERO) begin : g_zero
      initial for (int i = 0; i < DEPTH; i++) mem[i] = '0;
    end

    always_ff @(posedge clk)
      if (wr_en) mem[wr_addr] <= wr_data;

    always_ff @(posedge clk)
      if (rd_en) rd_data <= mem[rd_addr];
  end else begin : g_banked
    localparam int BANK_W = $clog2(BANK);

    logic [BANKS-1:0][WIDTH-1:0] bank_data;

    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      (* no_rw_check *) logic [WIDTH-1:0] mem [BANK];

      always_ff @(posedge clk)
        if (wr_en && wr_addr[ADDR_W-1:BANK_W] == k) mem[wr_addr[BANK_W-1:0]] <= wr_data;

      always_ff @(posedge clk)
        if (rd_en && rd_addr[ADDR_W-1:BANK_W] != k) bank_data[k] <= '0;
        else if (rd_en)                           bank_data[k] <= mem[rd_addr[BANK_W-1:0]];
    end

    always_comb begin
      rd_data = '0;
      for (int k = 0; k < BANKS; k++) rd_data = rd_data | bank_data[k];
    end
  end

`ifndef SYNTHESIS
  // READ-DURING-WRITE CHECK
  // Neither form has a bypass, and the block RAM returns no defined word
  // for a read of the word being written.
  always_ff @(posedge clk)
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("engine_ram: word %0d read in the cycle it is written", rd_addr);
`endif

endmodule
