// Single-clock FIFO on ram_sdp whose registered RAM output always holds the head.
module link_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,       // empties the FIFO, over a write in the same cycle

  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                full,
  output logic [DEPTH_LOG2:0] level,

  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid
);

  localparam int P = DEPTH_LOG2 + 1;

  logic [P-1:0] wr_ptr, rd_ptr, rd_plus, rd_next;
  logic         push, pop;

  assign level   = wr_ptr - rd_ptr;
  assign full    = level[DEPTH_LOG2];
  assign push    = wr_en && !full;
  assign pop     = rd_en && rd_valid;
  assign rd_next = pop ? rd_plus : rd_ptr;

  // The read address looks one entry ahead on a pop. An entry is shown
  // only from the cycle after its write, so the RAM is never read at the
  // address being written.
  ram_sdp #(.WIDTH(WIDTH), .DEPTH(2 ** DEPTH_LOG2)) u_ram (
    .wr_clk  (clk),
    .wr_en   (push),
    .wr_addr (wr_ptr[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (rd_next[DEPTH_LOG2-1:0]),
    .rd_data (rd_data)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      rd_valid <= 1'b0;
    end else if (clear) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + P'(1);
      rd_ptr   <= rd_next;
      rd_valid <= rd_next != wr_ptr;
    end

  // rd_plus is used only on a pop, which needs rd_valid and so a cycle
  // after every reset or clear in which it was written.
  always_ff @(posedge clk)
    rd_plus <= rd_next + P'(1);

endmodule
