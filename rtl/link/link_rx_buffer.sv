// Word buffer of one side's frames from the host, sharing its block RAM with the two ports' command queues.
module link_rx_buffer
  import link_code_pkg::command_t;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,            // crossing reset, empties the word buffer only
  input  logic                 side_up,

  // words from the receive framer
  input  logic                 word_write,
  input  logic [66:0]          word_in,
  output logic                 word_full,
  output logic [8:0]           word_level,

  // words toward the parser
  input  logic                 word_take,
  output logic [66:0]          word_out,
  output logic                 word_valid,

  // records from the parser, per port of the side
  input  logic [1:0]           command_push,
  input  command_t             command_record,
  output logic [1:0]           command_full,
  output logic                 command_busy,     // the hold still waits for the RAM

  // queue heads toward the engines
  output logic [1:0]           command_valid,
  output command_t [1:0]       command_head,
  input  logic [1:0]           command_pop,

  // places owed to the host
  output logic [1:0]           credit_valid,
  output logic [1:0][7:0]      credit_count,
  input  logic [1:0]           credit_taken
);

  localparam int QUEUE_LOG2 = 7;
  localparam int QUEUE      = 2 ** QUEUE_LOG2;
  localparam int WORD_LOG2  = 8;
  localparam int CREDIT_MIN = 16;

  // RAM
  // Words 0 to 255 are the word buffer, 256 to 383 the first port's queue
  // and 384 to 511 the second port's.
  logic        ram_wr_en;
  logic [8:0]  ram_wr_addr, ram_rd_addr;
  logic [66:0] ram_wr_data;

  ram_sdp #(.WIDTH(67), .DEPTH(512)) u_ram (
    .wr_clk  (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (ram_rd_addr),
    .rd_data (word_out)
  );

  // WORD BUFFER POINTERS
  logic [WORD_LOG2:0] wr_ptr, rd_ptr, rd_plus, rd_next;
  logic               word_push, word_pop;

  // QUEUE POINTERS AND HOLD
  logic [1:0][QUEUE_LOG2:0] queue_wr, queue_rd;
  logic [1:0][QUEUE_LOG2:0] count;
  logic                     hold_valid, hold_port, hold_write;
  command_t                 hold;
  logic [1:0]               want;
  logic                     load, load_port, loading, loading_port, last_port;

  assign word_level = wr_ptr - rd_ptr;
  assign word_full  = word_level[WORD_LOG2];
  assign word_push  = word_write && !word_full;
  assign word_pop   = word_take && word_valid;
  assign rd_next    = word_pop ? rd_plus : rd_ptr;

  // WRITE PORT
  // The framer's words cannot wait, so a record is written in a cycle
  // without one.
  assign hold_write = hold_valid && !word_push;

  always_comb begin
    ram_wr_en   = word_push || hold_write;
    ram_wr_addr = {1'b0, wr_ptr[WORD_LOG2-1:0]};
    ram_wr_data = word_in;
    if (!word_push) begin
      ram_wr_addr = {1'b1, hold_port, queue_wr[hold_port][QUEUE_LOG2-1:0]};
      ram_wr_data = 67'(hold);
    end
  end

  // READ PORT
  // A port with an empty head and a written record borrows the read port
  // for a cycle. Every term is a register, so the engine's ready never
  // reaches the RAM's address.
  always_comb begin
    for (int p = 0; p < 2; p++)
      want[p] = !command_valid[p] && !(loading && loading_port == 1'(p)) && queue_wr[p] != queue_rd[p];
    load      = |want;
    load_port = want[1] && (!want[0] || !last_port);
    ram_rd_addr = load ? {1'b1, load_port, queue_rd[load_port][QUEUE_LOG2-1:0]}
                       : {1'b0, rd_next[WORD_LOG2-1:0]};
  end

  // WORD BUFFER
  // An entry is shown only from the cycle after its write, and not in the
  // cycle after a borrowed read, when the RAM's output holds a record.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      word_valid <= 1'b0;
    end else if (clear) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      word_valid <= 1'b0;
    end else begin
      if (word_push) wr_ptr <= wr_ptr + 1'b1;
      rd_ptr     <= rd_next;
      word_valid <= rd_next != wr_ptr && !load;
    end

  // rd_plus is used only on a pop, which needs word_valid and so a cycle
  // after every reset or clear in which it was written.
  always_ff @(posedge clk)
    rd_plus <= rd_next + 1'b1;

  // QUEUES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_valid    <= 1'b0;
      queue_wr      <= '0;
      queue_rd      <= '0;
      count         <= '0;
      loading       <= 1'b0;
      last_port     <= 1'b0;
      command_valid <= '0;
    end else begin
      if (|command_push)    hold_valid <= 1'b1;
      else if (hold_write)  hold_valid <= 1'b0;
      if (hold_write) queue_wr[hold_port] <= queue_wr[hold_port] + 1'b1;

      for (int p = 0; p < 2; p++)
        count[p] <= count[p] + (QUEUE_LOG2 + 1)'(command_push[p])
                             - (QUEUE_LOG2 + 1)'(load && load_port == 1'(p));

      loading <= load;
      if (load) begin
        queue_rd[load_port] <= queue_rd[load_port] + 1'b1;
        last_port           <= load_port;
      end

      for (int p = 0; p < 2; p++)
        if (loading && loading_port == 1'(p)) command_valid[p] <= 1'b1;
        else if (command_pop[p])              command_valid[p] <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (|command_push) begin
      hold      <= command_record;
      hold_port <= command_push[1];
    end
    loading_port <= load_port;
    if (loading) command_head[loading_port] <= command_t'(word_out[$bits(command_t)-1:0]);
  end

  assign command_busy = hold_valid;

  for (genvar p = 0; p < 2; p++) begin : g_full
    assign command_full[p] = count[p][QUEUE_LOG2];
  end

  // CREDIT
  // A record that moves to the head frees its place. While the side is
  // down every free place is owed, so the first credit after it comes up
  // returns them all.
  logic [1:0][7:0] owed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owed <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        if (!side_up) owed[p] <= 8'(QUEUE) - 8'(count[p]);
        else          owed[p] <= (credit_taken[p] ? 8'd0 : owed[p]) + 8'(load && load_port == 1'(p));
    end

  for (genvar p = 0; p < 2; p++) begin : g_credit
    assign credit_valid[p] = side_up && owed[p] >= 8'(CREDIT_MIN);
    assign credit_count[p] = owed[p];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (|command_push && hold_valid && !hold_write)
      $error("link_rx_buffer: a record met a full hold");
`endif

endmodule
