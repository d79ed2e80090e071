// Asynchronous FIFO with Gray pointers that resets as one unit from either side.
module cdc_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_flushed,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid,
  output logic [DEPTH_LOG2:0]   rd_level,
  output logic                  rd_flushed
);

  localparam int P = DEPTH_LOG2 + 1;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [P-1:0] to_binary(input logic [P-1:0] g);
    logic [P-1:0] b;
    b[P-1] = g[P-1];
    for (int i = P - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // JOINT RESET
  // Either side's reset clears both sides at once, and each side leaves
  // reset on its own clock only after both inputs have dropped.
  logic       any_rst;
  logic [2:0] wr_rst_chain, rd_rst_chain;
  // Each side's reset is also data to the far side's synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic       wr_in_rst, rd_in_rst;
  /* verilator lint_on SYNCASYNCNET */

  assign any_rst = wr_rst | rd_rst;

  always_ff @(posedge wr_clk or posedge any_rst)
    if (any_rst) wr_rst_chain <= '1;
    else         wr_rst_chain <= {wr_rst_chain[1:0], 1'b0};

  always_ff @(posedge rd_clk or posedge any_rst)
    if (any_rst) rd_rst_chain <= '1;
    else         rd_rst_chain <= {rd_rst_chain[1:0], 1'b0};

  assign wr_in_rst = wr_rst_chain[2];
  assign rd_in_rst = rd_rst_chain[2];

  // far side's reset, seen on this side's clock
  logic wr_far_rst, rd_far_rst;
  logic wr_far_alive, rd_far_alive;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_rd_reset (
    .clk(wr_clk), .rst(wr_in_rst), .d(rd_in_rst), .q(wr_far_rst));
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_wr_reset (
    .clk(rd_clk), .rst(rd_in_rst), .d(wr_in_rst), .q(rd_far_rst));

  assign wr_far_alive = !wr_far_rst;
  assign rd_far_alive = !rd_far_rst;

  // STORAGE
  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

  // WRITE SIDE
  logic [P-1:0] wr_bin, wr_gray;
  logic [P-1:0] rd_bin, rd_gray;
  (* async_reg = "true" *) logic [P-1:0] rd_gray_meta, rd_gray_sync;
  logic [P-1:0] rd_bin_at_wr;
  logic         wr_push;

  logic [P-1:0] wr_bin_next;
  logic         wr_has_room;

  assign wr_level     = wr_bin - rd_bin_at_wr;
  assign wr_ready     = wr_far_alive && !wr_in_rst && wr_has_room;
  assign wr_push      = wr_en && wr_ready;
  assign wr_bin_next  = wr_bin + P'(wr_push);

  always_ff @(posedge wr_clk)
    if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_in_rst) begin
    if (wr_in_rst) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_bin_at_wr <= '0;
      wr_has_room  <= 1'b0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_bin_at_wr <= to_binary(rd_gray_sync);
      wr_has_room  <= (wr_bin_next - rd_bin_at_wr) != P'(2**DEPTH_LOG2);
      if (wr_push) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  // READ SIDE
  // The read address looks one entry ahead when a word is taken, so the
  // registered RAM output always holds the head and the first word falls through.
  logic [P-1:0] rd_next;
  (* async_reg = "true" *) logic [P-1:0] wr_gray_meta, wr_gray_sync;
  logic [P-1:0] wr_bin_at_rd;
  logic         rd_pop;

  logic [P-1:0] rd_bin_plus;
  logic         more_after_pop, more_without_pop;

  assign rd_pop       = rd_en && rd_valid;
  assign rd_next      = rd_pop ? rd_bin_plus : rd_bin;
  assign rd_level     = wr_bin_at_rd - rd_bin;

  assign more_after_pop   = rd_bin_plus != wr_bin_at_rd;
  assign more_without_pop = rd_bin != wr_bin_at_rd;

  always_ff @(posedge rd_clk)
    rd_data <= mem[rd_next[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_in_rst) begin
    if (rd_in_rst) begin
      rd_bin       <= '0;
      rd_bin_plus  <= P'(1);
      rd_gray      <= '0;
      rd_valid     <= 1'b0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_bin_at_rd <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_bin_at_rd <= to_binary(wr_gray_sync);
      rd_bin       <= rd_next;
      rd_bin_plus  <= rd_next + 1'b1;
      rd_gray      <= to_gray(rd_next);
      rd_valid     <= rd_far_alive && (rd_pop ? more_after_pop : more_without_pop);
    end
  end

  // FLUSH INDICATION
  logic wr_was_rst, rd_was_rst;

  always_ff @(posedge wr_clk or posedge wr_in_rst)
    if (wr_in_rst) begin
      wr_was_rst <= 1'b1;
      wr_flushed <= 1'b0;
    end else begin
      wr_was_rst <= 1'b0;
      wr_flushed <= wr_was_rst;
    end

  always_ff @(posedge rd_clk or posedge rd_in_rst)
    if (rd_in_rst) begin
      rd_was_rst <= 1'b1;
      rd_flushed <= 1'b0;
    end else begin
      rd_was_rst <= 1'b0;
      rd_flushed <= rd_was_rst;
    end

endmodule
