// Two clock domains joined by one asynchronous FIFO, a Gray count synchronized bit by bit and a flag.
module crossing_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,

  input  logic       wr_en,
  input  logic [3:0] wr_data,
  output logic       wr_ready,

  input  logic       rd_en,
  output logic [3:0] rd_data,
  output logic       rd_valid,
  output logic [2:0] count_seen,
  output logic       match_seen,
  output logic       level_seen
);

  logic rst_a, rst_b;

  reset_sync u_rst_a (.clk(clk_a), .arst(!rst_n), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(!rst_n), .rst(rst_b));

  // FIFO
  cdc_fifo #(.WIDTH(4), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(wr_en), .wr_data(wr_data), .wr_ready(wr_ready),
    .wr_level(), .wr_flushed(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(rd_en), .rd_data(rd_data), .rd_valid(rd_valid),
    .rd_level(), .rd_flushed());

  // GRAY COUNT
  logic [2:0] count, count_gray;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      count      <= '0;
      count_gray <= '0;
    end else if (wr_en && wr_ready) begin
      count      <= count + 1'b1;
      count_gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
    end

  for (genvar i = 0; i < 3; i++) begin : g_frames_sync
    sync_bit #(.STAGES(2)) u_sync (.clk(clk_b), .rst(rst_b), .d(count_gray[i]), .q(count_seen[i]));
  end

  // MATCH FLAG
  logic match;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) match <= 1'b0;
    else       match <= count == 3'd5;

  // BROKEN VARIANTS
  // With DECODED defined the synchronizer takes the decode of the count
  // instead of its register. With UNSYNCHRONIZED defined a level of clk_a
  // is taken straight into clk_b.
`ifdef DECODED
  sync_bit u_match (.clk(clk_b), .rst(rst_b), .d(count == 3'd5), .q(match_seen));
`else
  sync_bit u_match (.clk(clk_b), .rst(rst_b), .d(match), .q(match_seen));
`endif

`ifdef UNSYNCHRONIZED
  always_ff @(posedge clk_b) level_seen <= wr_ready;
`else
  assign level_seen = 1'b0;
`endif

endmodule
