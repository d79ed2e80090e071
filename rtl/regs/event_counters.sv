// Bank of 184 event counters of 32 bits, kept in seven LUT RAM columns.
module event_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic [183:0] events,                         // one-cycle pulses
  input  logic         read_start,
  input  logic [7:0]   read_line,                      // below 184, with read_start
  output logic [31:0]  read_data                       // settled 48 cycles after read_start
);

  // COLUMN LAYOUT
  // Line 40 n + b of port n sits in row b of column n. The receive side's
  // error and overrun lines (b = 17 and 25) can pulse on every cycle when
  // short frames drain from its crossing FIFO, so they move to column 6
  // with the link and SDRAM lines (columns 4 and 5), whose rows are visited
  // every 12 or 8 cycles. Minimum spacings on the other lines are 12 cycles
  // for the transmit control and builder (one engine event takes at least
  // 12 cycles), 8 for the frame-based receive lines (a good frame is eight
  // words) and 60 for the MAC and the slow receive lines (one minimum frame
  // on the wire). A row of 40 is visited every 40 cycles, so 3 pending bits
  // hold the 4 or 5 events a line can see in that time, and a single bit
  // the one of a slow line.
  localparam int PORT_ROWS = 40;
  localparam int FAST_ROWS = 12;

  function automatic logic [PORT_ROWS-1:0][2:0] port_widths();
    for (int b = 0; b < PORT_ROWS; b++) begin
      if (b == 17 || b == 25)               port_widths[b] = 3'd0;
      else if (b >= 26 && b < 32 || b >= 36) port_widths[b] = 3'd1;
      else                                   port_widths[b] = 3'd3;
    end
  endfunction

  localparam logic [PORT_ROWS-1:0][2:0] PORT_WIDTHS = port_widths();
  localparam logic [FAST_ROWS-1:0][2:0] FAST_WIDTHS = {FAST_ROWS{3'd4}};
  localparam logic [7:0][2:0]           RX_WIDTHS   = {8{3'd4}};

  // READ DECODE
  logic [7:0]  line, offset;
  logic [2:0]  column;
  logic [5:0]  row;
  logic [6:0]  arm;
  logic        started;

  always_comb begin
    line   = read_line;
    column = 3'd4;
    offset = line - 8'd160;
    if (line < 8'd40)       begin column = 3'd0; offset = line;          end
    else if (line < 8'd80)  begin column = 3'd1; offset = line - 8'd40;  end
    else if (line < 8'd120) begin column = 3'd2; offset = line - 8'd80;  end
    else if (line < 8'd160) begin column = 3'd3; offset = line - 8'd120; end
    else if (line >= 8'd172) begin column = 3'd5; offset = line - 8'd172; end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arm     <= '0;
      row     <= '0;
      started <= 1'b0;
    end else begin
      started <= read_start;
      arm     <= '0;
      if (read_start) begin
        row <= offset[5:0];
        if (column < 3'd4 && (offset == 8'd17 || offset == 8'd25)) begin
          arm[6] <= 1'b1;
          row    <= {3'd0, column[1:0], offset == 8'd25};
        end else begin
          arm[column] <= 1'b1;
        end
      end
    end

  // COLUMNS
  logic [6:0][31:0] captured;

  for (genvar n = 0; n < 4; n++) begin : g_port
    event_column #(.ROWS(PORT_ROWS), .WIDTHS(PORT_WIDTHS)) u_column (
      .clk           (clk),
      .rst           (rst),
      .events        (events[40*n +: 40]),
      .capture_clear (started),
      .capture_arm   (arm[n]),
      .capture_row   (row),
      .captured      (captured[n])
    );
  end

  for (genvar f = 0; f < 2; f++) begin : g_fast
    event_column #(.ROWS(FAST_ROWS), .WIDTHS(FAST_WIDTHS)) u_column (
      .clk           (clk),
      .rst           (rst),
      .events        (events[160 + FAST_ROWS*f +: FAST_ROWS]),
      .capture_clear (started),
      .capture_arm   (arm[4 + f]),
      .capture_row   (row[3:0]),
      .captured      (captured[4 + f])
    );
  end

  event_column #(.ROWS(8), .WIDTHS(RX_WIDTHS)) u_receive (
    .clk           (clk),
    .rst           (rst),
    .events        ({events[145], events[137], events[105], events[97],
                     events[65], events[57], events[25], events[17]}),
    .capture_clear (started),
    .capture_arm   (arm[6]),
    .capture_row   (row[2:0]),
    .captured      (captured[6])
  );

  // Only the column that took the capture holds a value, so an OR selects it.
  always_comb begin
    read_data = '0;
    for (int c = 0; c < 7; c++) read_data |= captured[c];
  end

endmodule
