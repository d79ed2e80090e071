// One column of event counters, swept row by row through its own LUT RAM.
module event_column #(
  parameter int                   ROWS   = 8,
  parameter int                   RW     = $clog2(ROWS),
  parameter logic [ROWS-1:0][2:0] WIDTHS = '0          // pending bits of each row, 0 for no line, at most 5
) (
  input  logic            clk,
  input  logic            rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROWS-1:0] events,                      // rows without a line are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            capture_clear,
  input  logic            capture_arm,
  input  logic [RW-1:0]   capture_row,
  output logic [31:0]     captured                     // zero unless this column took the last capture
);

  // PENDING COUNTS
  // A row counts its events freely and is never cleared. Its count is the
  // low bits of the row's total, so the RAM word alone tells how far the
  // count has moved since the last visit, and a row must see fewer than
  // 2^width events between two visits. Two-bit rows count in Gray code,
  // which needs one LUT where a binary count needs two.
  logic [ROWS-1:0][4:0] pending;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int W = int'(WIDTHS[r]);
    if (W == 0) begin : g_none
      assign pending[r] = '0;
    end else if (W == 2) begin : g_gray
      logic [1:0] count;
      always_ff @(posedge clk or posedge rst)
        if (rst)            count <= '0;
        else if (events[r]) count <= {count[0], !count[1]};
      assign pending[r] = {3'd0, count};
    end else begin : g_count
      logic [W-1:0] count;
      always_ff @(posedge clk or posedge rst)
        if (rst)            count <= '0;
        else if (events[r]) count <= count + 1'b1;
      assign pending[r] = 5'(count);
    end
  end

  // SWEEP
  // Only the counts must see an event in the first cycle after a reset.
  // The sweep runs from a copy of the reset released a cycle later, which
  // keeps it off the counts' reset net, and its first round still starts
  // from zero.
  logic [ROWS-1:0] visit;                              // one-hot copy of row
  logic [RW-1:0]   row;
  logic            clearing;                           // first round after reset
  logic            sweep_rst;

  // keep stops synthesis from merging the copy with other reset copies
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) sweep_rst <= 1'b1;
    else     sweep_rst <= 1'b0;

  always_ff @(posedge clk or posedge sweep_rst)
    if (sweep_rst) begin
      visit    <= ROWS'(1);
      row      <= '0;
      clearing <= 1'b1;
    end else begin
      visit <= {visit[ROWS-2:0], visit[ROWS-1]};
      row   <= (row == RW'(ROWS - 1)) ? '0 : row + 1'b1;
      if (row == RW'(ROWS - 1)) clearing <= 1'b0;
    end

  // READ
  // The row is read one cycle ahead of its write and never in the same
  // cycle, so the RAM needs no read-during-write logic. The first round
  // after reset takes the RAM as zero.
  function automatic logic [4:0] width_mask(logic [RW-1:0] index);
    width_mask = '0;
    for (int r = 0; r < ROWS; r++)
      if (index == RW'(r)) width_mask = 5'((6'd1 << WIDTHS[r]) - 6'd1);
  endfunction

  function automatic logic gray_row(logic [RW-1:0] index);
    gray_row = 1'b0;
    for (int r = 0; r < ROWS; r++)
      if (index == RW'(r)) gray_row = WIDTHS[r] == 3'd2;
  endfunction

  (* ram_style = "distributed", no_rw_check *)
  logic [31:0]   mem [ROWS];
  logic [31:0]   word;
  logic [4:0]    seen_now, seen, mask;
  logic [RW-1:0] row_read, row_sum;
  logic          valid_sum;

  always_comb begin
    seen_now = '0;
    for (int r = 0; r < ROWS; r++)
      seen_now |= pending[r] & {5{visit[r]}};
    if (gray_row(row)) seen_now[0] = seen_now[1] ^ seen_now[0];
  end

  assign row_read = row;

  // The write row is used only while valid_sum is set, a cycle after it is
  // first loaded, so only valid_sum takes the reset.
  always_ff @(posedge clk) begin
    word      <= clearing ? '0 : mem[row_read];
    seen      <= seen_now;
    mask      <= width_mask(row_read);
    row_sum   <= row_read;
  end

  always_ff @(posedge clk or posedge sweep_rst)
    if (sweep_rst) valid_sum <= 1'b0;
    else           valid_sum <= 1'b1;

  // ADD AND WRITE BACK
  logic [31:0] total_sum;
  logic [4:0]  delta;

  assign delta     = (seen - word[4:0]) & mask;
  assign total_sum = word + 32'(delta);

  always_ff @(posedge clk)
    if (valid_sum) mem[row_sum] <= total_sum;

  // CAPTURE FOR A REGISTER READ
  // The capture register is cleared at the start of every read, which is
  // always ahead of its first use, so it needs no reset.
  logic armed, hit;

  assign hit = armed && valid_sum && row_sum == capture_row;

  always_ff @(posedge clk or posedge sweep_rst)
    if (sweep_rst)        armed <= 1'b0;
    else if (capture_arm) armed <= 1'b1;
    else if (hit)         armed <= 1'b0;

  always_ff @(posedge clk)
    if (capture_clear) captured <= '0;
    else if (hit)      captured <= total_sum;

`ifndef SYNTHESIS
  // READ-DURING-WRITE CHECK
  always_ff @(posedge clk)
    if (valid_sum && row_sum == row)
      $error("event_column: row %0d read in the cycle it is written", row);
`endif

endmodule
