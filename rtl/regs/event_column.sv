// One column of event counters, swept row by row through its own LUT RAM.
module event_column #(
  parameter int                   ROWS   = 8,
  parameter int                   RW     = $clog2(ROWS),
  parameter logic [ROWS-1:0][2:0] WIDTHS = '0          // pending bits of each row, 0 for no line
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
  // A row counts its events freely and is never cleared. The RAM word keeps
  // the 32-bit total with the pending count seen at the last visit, and a
  // visit adds the difference, so a row must see fewer than 2^width events
  // between two visits.
  logic [ROWS-1:0][3:0] pending;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int W = int'(WIDTHS[r]);
    if (W == 0) begin : g_none
      assign pending[r] = '0;
    end else begin : g_count
      logic [W-1:0] count;
      always_ff @(posedge clk or posedge rst)
        if (rst)            count <= '0;
        else if (events[r]) count <= count + 1'b1;
      assign pending[r] = 4'(count);
    end
  end

  // SWEEP
  logic [ROWS-1:0] visit;                              // one-hot copy of row
  logic [RW-1:0]   row;
  logic            clearing;                           // first round after reset

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      visit    <= ROWS'(1);
      row      <= '0;
      clearing <= 1'b1;
    end else begin
      visit <= {visit[ROWS-2:0], visit[ROWS-1]};
      row   <= (row == RW'(ROWS - 1)) ? '0 : row + 1'b1;
      if (row == RW'(ROWS - 1)) clearing <= 1'b0;
    end

  // READ
  // A row is read two cycles ahead of its write and never in the same
  // cycle, so the RAM needs no read-during-write logic.
  (* ram_style = "distributed", no_rw_check *)
  logic [35:0] mem [ROWS];
  logic [35:0] word;
  logic [3:0]  seen_now, seen, seen_sum;
  logic [RW-1:0] row_read, row_sum;
  logic        clear_read, valid_read, valid_sum;

  always_ff @(posedge clk)
    word <= mem[row];

  always_comb begin
    seen_now = '0;
    for (int r = 0; r < ROWS; r++)
      seen_now |= pending[r] & {4{visit[r]}};
  end

  always_ff @(posedge clk)
    seen <= seen_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_read   <= '0;
      clear_read <= 1'b1;
      valid_read <= 1'b0;
    end else begin
      row_read   <= row;
      clear_read <= clearing;
      valid_read <= 1'b1;
    end

  // ADD AND WRITE BACK
  // The first round after reset takes the RAM as zero.
  logic [31:0] total, total_sum;
  logic [3:0]  last, mask, delta;

  always_ff @(posedge clk) begin
    total    <= clear_read ? '0 : word[31:0];
    last     <= clear_read ? '0 : word[35:32];
    seen_sum <= seen;
    mask     <= 4'((5'd1 << WIDTHS[row_read]) - 5'd1);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_sum   <= '0;
      valid_sum <= 1'b0;
    end else begin
      row_sum   <= row_read;
      valid_sum <= valid_read;
    end

  assign delta     = (seen_sum - last) & mask;
  assign total_sum = total + 32'(delta);

  always_ff @(posedge clk)
    if (valid_sum) mem[row_sum] <= {seen_sum, total_sum};

  // CAPTURE FOR A REGISTER READ
  // The capture register is cleared at the start of every read, which is
  // always ahead of its first use, so it needs no reset.
  logic armed, hit;

  assign hit = armed && valid_sum && row_sum == capture_row;

  always_ff @(posedge clk or posedge rst)
    if (rst)              armed <= 1'b0;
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
