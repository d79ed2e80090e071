// Bank of 184 event counters of 32 bits, kept in seven LUT RAM columns.
module event_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic [183:0] events,                         // one-cycle pulses
  input  logic         read_start,
  input  logic [7:0]   read_line,                      // below 184, with read_start
  output logic [31:0]  read_data                       // settled 36 cycles after read_start
);

  // COLUMN LAYOUT
  // Lines 0 to 159 sit in five columns of 32 rows, line k in row k mod 32
  // of column k / 32, so a row is visited every 32 cycles. The receive
  // side's error and overrun lines (40 n + 17 and 40 n + 25) can pulse on
  // every cycle when short frames drain from its crossing FIFO, so they
  // move to column 6 with the SDRAM lines, and the link lines fill column
  // 5. Both have 16 rows and 5 pending bits. In 32 cycles a line sees at
  // most 3 events at the 12-cycle spacing of the transmit control and
  // builder, 4 at the 8-cycle spacing of the frame-based receive lines and
  // 1 at the 60-cycle spacing of the MAC and the slow receive lines.
  localparam int SLOW_ROWS = 32;
  localparam int FAST_ROWS = 16;

  function automatic logic [SLOW_ROWS-1:0][2:0] slow_widths(int column);
    for (int r = 0; r < SLOW_ROWS; r++) begin
      int b;
      b = (SLOW_ROWS * column + r) % 40;
      if (b == 17 || b == 25)                   slow_widths[r] = 3'd0;
      else if (b < 16 || b >= 32 && b < 36)     slow_widths[r] = 3'd2;
      else if (b < 26)                          slow_widths[r] = 3'd3;
      else                                      slow_widths[r] = 3'd1;
    end
  endfunction

  localparam logic [FAST_ROWS-1:0][2:0] FAST_WIDTHS = {FAST_ROWS{3'd5}};

  // READ DECODE
  logic [2:0] column;
  logic [4:0] offset;
  logic [4:0] row;
  logic [6:0] arm;
  logic       started;

  always_comb begin
    column = read_line[7:5];
    offset = read_line[4:0];
    case (read_line)
      8'd17:   begin column = 3'd6; offset = 5'd8;  end
      8'd25:   begin column = 3'd6; offset = 5'd9;  end
      8'd57:   begin column = 3'd6; offset = 5'd10; end
      8'd65:   begin column = 3'd6; offset = 5'd11; end
      8'd97:   begin column = 3'd6; offset = 5'd12; end
      8'd105:  begin column = 3'd6; offset = 5'd13; end
      8'd137:  begin column = 3'd6; offset = 5'd14; end
      8'd145:  begin column = 3'd6; offset = 5'd15; end
      default: if (read_line >= 8'd160) begin
                 column = read_line[4] ? 3'd6 : 3'd5;
                 offset = {1'b0, read_line[3:0]};
               end
    endcase
  end

  // The strobes need no reset. They take their first value at the first
  // edge after a reset, which every column's armed flag still spends in its
  // sweep reset, and the capture registers they clear have no reset.
  always_ff @(posedge clk) begin
    started <= read_start;
    arm     <= '0;
    if (read_start) arm[column] <= 1'b1;
    if (read_start) row <= offset;
  end

  // COLUMNS
  logic [6:0][31:0] captured;

  for (genvar c = 0; c < 5; c++) begin : g_slow
    event_column #(.ROWS(SLOW_ROWS), .WIDTHS(slow_widths(c))) u_column (
      .clk           (clk),
      .rst           (rst),
      .events        (events[SLOW_ROWS*c +: SLOW_ROWS]),
      .capture_clear (started),
      .capture_arm   (arm[c]),
      .capture_row   (row),
      .captured      (captured[c])
    );
  end

  event_column #(.ROWS(FAST_ROWS), .WIDTHS(FAST_WIDTHS)) u_link (
    .clk           (clk),
    .rst           (rst),
    .events        (events[160 +: 16]),
    .capture_clear (started),
    .capture_arm   (arm[5]),
    .capture_row   (row[3:0]),
    .captured      (captured[5])
  );

  event_column #(.ROWS(FAST_ROWS), .WIDTHS(FAST_WIDTHS)) u_fast (
    .clk           (clk),
    .rst           (rst),
    .events        ({events[145], events[137], events[105], events[97],
                     events[65], events[57], events[25], events[17], events[176 +: 8]}),
    .capture_clear (started),
    .capture_arm   (arm[6]),
    .capture_row   (row[3:0]),
    .captured      (captured[6])
  );

  // Only the column that took the capture holds a value, so an OR selects it.
  always_comb begin
    read_data = '0;
    for (int c = 0; c < 7; c++) read_data |= captured[c];
  end

endmodule
